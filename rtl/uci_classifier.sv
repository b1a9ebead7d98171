module uci_classifier
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // buffer head
  input  logic                   head_valid,
  input  logic [LOCAL_BITS-1:0]  head_user,
  input  logic [SYMBOL_BITS-1:0] head_symbol,
  input  logic [SC_BITS-1:0]     head_subcarrier,
  input  logic                   head_last,
  input  logic                   room,
  output logic                   pop,

  // configuration of every local user
  input  placement_t [USERS_PER_SLICE-1:0]             active_place,
  input  logic [SC_BITS*USERS_PER_SLICE-1:0]           active_last_subcarrier,
  input  logic [USERS_PER_SLICE-1:0]                   active_configured,
  input  placement_t [USERS_PER_SLICE-1:0]             next_place,
  input  logic [SC_BITS*USERS_PER_SLICE-1:0]           next_last_subcarrier,
  input  logic [USERS_PER_SLICE-1:0]                   next_configured,
  output logic [USERS_PER_SLICE-1:0]                   slot_start,
  output logic [USERS_PER_SLICE-1:0]                   slot_opened,

  // sizes of one- and two-bit CSI, copied like the sizer's results
  input  logic                                         sized,
  input  logic [LOCAL_BITS-1:0]                        sized_user,
  input  logic [1:0]                                   sized_csi1_size,
  input  logic [PAYLOAD_BITS*RANKS-1:0]                sized_payload,
  output logic [RANKS*USERS_PER_SLICE-1:0]             active_csi2_one,
  output logic [RANKS*USERS_PER_SLICE-1:0]             active_csi2_two,
  output logic [RANKS*USERS_PER_SLICE-1:0]             previous_csi2_one,
  output logic [RANKS*USERS_PER_SLICE-1:0]             previous_csi2_two,

  // descrambler control, in the cycle of the pop
  output logic [USERS_PER_SLICE-1:0] user_open,
  output logic [USERS_PER_SLICE-1:0] user_step,
  output logic                       placeholder_one,
  output logic                       placeholder_two,

  // classified word, one cycle after the pop
  output logic                    s1_valid,
  output logic [LOCAL_BITS-1:0]   s1_user,
  output logic [SYMBOL_BITS-1:0]  s1_symbol,
  output logic [SC_BITS-1:0]      s1_subcarrier,
  output logic                    s1_last,
  output logic                    s1_region_last,
  output logic                    s1_first,
  output logic [SLOT_BITS-1:0]    s1_slot,
  output logic                    s1_bad,
  output logic                    s1_to_uci,
  output logic                    s1_csi1,
  output logic                    s1_to_data,
  output logic                    s1_write,
  output logic                    s1_erase,

  // events
  output logic                    tag_error,
  output logic                    unconfigured_drop,
  output logic                    overflow_event,
  output logic [LOCAL_BITS-1:0]   overflow_user
);

  logic [USERS_PER_SLICE-1:0]  take;
  logic [USERS_PER_SLICE-1:0]  configured_u;
  logic [USERS_PER_SLICE-1:0]  tag_ok_u;
  logic [SLOT_BITS-1:0]        slot_u      [USERS_PER_SLICE];
  logic [USERS_PER_SLICE-1:0]  bad_u;
  logic [USERS_PER_SLICE-1:0]  region_last_u;
  logic [USERS_PER_SLICE-1:0]  ack_u;
  logic [USERS_PER_SLICE-1:0]  csi1_u;
  logic [USERS_PER_SLICE-1:0]  candidate_u;
  logic [USERS_PER_SLICE-1:0]  overflow_u;
  ack_mode_t                   ack_mode_u  [USERS_PER_SLICE];
  logic [USERS_PER_SLICE-1:0]  csi1_one_u;
  logic [USERS_PER_SLICE-1:0]  csi1_two_u;

  logic                   known_user;
  logic                   configured;
  logic                   tag_ok;
  logic                   first;
  logic [SLOT_BITS-1:0]   slot;
  logic                   bad;
  logic                   region_last;
  logic                   harq_ack;
  logic                   csi1;
  logic                   candidate;
  logic                   overflow;
  ack_mode_t              ack_mode;
  logic                   csi1_one;
  logic                   csi1_two;

  assign pop = head_valid && room;

  // one tracker a local user, so back-to-back words of one user close in a cycle
  for (genvar u = 0; u < USERS_PER_SLICE; u++) begin : g_user
    assign take[u] = pop && (head_user == LOCAL_BITS'(u));

    uci_user_tracker u_tracker (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .active_place           (active_place[u]),
      .active_last_subcarrier (active_last_subcarrier[SC_BITS*u +: SC_BITS]),
      .active_configured      (active_configured[u]),
      .next_place             (next_place[u]),
      .next_last_subcarrier   (next_last_subcarrier[SC_BITS*u +: SC_BITS]),
      .next_configured        (next_configured[u]),
      .take                   (take[u]),
      .word_symbol            (head_symbol),
      .word_subcarrier        (head_subcarrier),
      .word_last              (head_last),
      .open                   (user_open[u]),
      .configured             (configured_u[u]),
      .tag_ok                 (tag_ok_u[u]),
      .slot                   (slot_u[u]),
      .bad                    (bad_u[u]),
      .region_last            (region_last_u[u]),
      .harq_ack               (ack_u[u]),
      .csi1                   (csi1_u[u]),
      .candidate              (candidate_u[u]),
      .overflow               (overflow_u[u]),
      .ack_mode               (ack_mode_u[u])
    );

    assign slot_start[u] = take[u] && !user_open[u];
    assign slot_opened[u] = slot_start[u] && configured_u[u];
    assign user_step[u]  = take[u] && configured_u[u] && tag_ok_u[u];

    // small CSI sizes, next and active
    logic             next_one;
    logic             next_two;
    logic [RANKS-1:0] next_entry_one;
    logic [RANKS-1:0] next_entry_two;
    logic             active_one;
    logic             active_two;
    logic [RANKS-1:0] active_entry_one;
    logic [RANKS-1:0] active_entry_two;
    logic [RANKS-1:0] previous_entry_one;
    logic [RANKS-1:0] previous_entry_two;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_one <= 1'b0;
        next_two <= 1'b0;
        next_entry_one <= '0;
        next_entry_two <= '0;
      end else if (sized && sized_user == LOCAL_BITS'(u)) begin
        next_one <= sized_csi1_size == 2'd1;
        next_two <= sized_csi1_size == 2'd2;
        for (int r = 0; r < RANKS; r++) begin
          next_entry_one[r] <= sized_payload[PAYLOAD_BITS*r +: PAYLOAD_BITS] == PAYLOAD_BITS'(1);
          next_entry_two[r] <= sized_payload[PAYLOAD_BITS*r +: PAYLOAD_BITS] == PAYLOAD_BITS'(2);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_one <= 1'b0;
        active_two <= 1'b0;
        active_entry_one <= '0;
        active_entry_two <= '0;
        previous_entry_one <= '0;
        previous_entry_two <= '0;
      end else if (slot_opened[u]) begin
        active_one <= next_one;
        active_two <= next_two;
        active_entry_one <= next_entry_one;
        active_entry_two <= next_entry_two;
        previous_entry_one <= active_entry_one;
        previous_entry_two <= active_entry_two;
      end
    end

    assign csi1_one_u[u] = user_open[u] ? active_one : next_one;
    assign csi1_two_u[u] = user_open[u] ? active_two : next_two;
    assign active_csi2_one[RANKS*u +: RANKS] = active_entry_one;
    assign active_csi2_two[RANKS*u +: RANKS] = active_entry_two;
    assign previous_csi2_one[RANKS*u +: RANKS] = previous_entry_one;
    assign previous_csi2_two[RANKS*u +: RANKS] = previous_entry_two;
  end

  // outcome of the head user
  always_comb begin
    known_user = 1'b0;
    configured = 1'b0;
    tag_ok = 1'b0;
    first = 1'b0;
    slot = '0;
    bad = 1'b0;
    region_last = 1'b0;
    harq_ack = 1'b0;
    csi1 = 1'b0;
    candidate = 1'b0;
    overflow = 1'b0;
    ack_mode = ACK_NONE;
    csi1_one = 1'b0;
    csi1_two = 1'b0;
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      if (head_user == LOCAL_BITS'(u)) begin
        known_user = 1'b1;
        configured = configured_u[u];
        tag_ok = tag_ok_u[u];
        first = !user_open[u];
        slot = slot_u[u];
        bad = bad_u[u];
        region_last = region_last_u[u];
        harq_ack = ack_u[u];
        csi1 = csi1_u[u];
        candidate = candidate_u[u];
        overflow = overflow_u[u];
        ack_mode = ack_mode_u[u];
        csi1_one = csi1_one_u[u];
        csi1_two = csi1_two_u[u];
      end
    end
  end

  assign placeholder_one = (harq_ack && (ack_mode == ACK_ONE)) || (csi1 && csi1_one);
  assign placeholder_two = (harq_ack && (ack_mode == ACK_TWO)) || (csi1 && csi1_two);

  // classified word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pop && known_user && configured;
    end
  end

  always_ff @(posedge clk) begin
    s1_user       <= head_user;
    s1_symbol     <= head_symbol;
    s1_subcarrier <= head_subcarrier;
    s1_last       <= head_last;
    s1_region_last <= region_last;
    s1_first      <= first;
    s1_slot       <= slot;
    s1_bad        <= bad;
    s1_to_uci     <= tag_ok && (harq_ack || csi1);
    s1_csi1       <= csi1;
    s1_to_data    <= tag_ok && !harq_ack && !csi1 && (!candidate || overflow);
    s1_write      <= tag_ok && candidate && !overflow;
    s1_erase      <= harq_ack && candidate;
  end

  // events, registered here because the status registers are placed away from the classifier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
      unconfigured_drop <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      tag_error <= pop && known_user && configured && !tag_ok;
      unconfigured_drop <= pop && !(known_user && configured);
      overflow_event <= pop && known_user && configured && tag_ok && overflow;
    end
  end

  always_ff @(posedge clk) begin
    overflow_user <= head_user;
  end

endmodule
