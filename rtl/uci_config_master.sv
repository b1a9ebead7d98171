module uci_config_master
  import uci_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  // resets of the stages beside each slice, released in the same cycle as rst_n
  input  logic [SLICES-1:0]            slice_rst_n,

  // request from the apb domain, address and data held while it is up
  input  logic                         apb_request,
  input  logic [13:0]                  apb_address,
  input  logic [31:0]                  apb_wdata,
  input  logic                         apb_write,
  output logic                         core_ack,
  output logic [31:0]                  core_rdata,
  output logic                         core_closed,

  // core registers
  output logic                         local_access,
  output logic                         local_write,
  output logic [2:0]                   local_index,
  output logic [31:0]                  local_wdata,
  input  logic [31:0]                  local_rdata,

  // configuration bus at the slices
  output logic [SLICES-1:0]            cfg_valid,
  output logic [SLICES-1:0]            cfg_write,
  output logic [SLICES*CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [SLICES*32-1:0]         cfg_wdata,
  input  logic [SLICES-1:0]            cfg_ack,
  input  logic [SLICES*32-1:0]         cfg_rdata
);

  localparam int PAIRS = SLICES / 2;
  localparam int HALVES = 2;
  localparam int BUS_BITS = 1 + CFG_ADDR_BITS + 32;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT,
    ACK
  } state_t;

  state_t state;
  logic   request;
  logic   fresh;
  logic   abandoned;
  logic   finish;
  logic   returned;
  logic [31:0] returned_data;

  uci_sync u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request)
  );

  // held apb fields, taken once the synchronized request is seen
  logic [13:0] address;
  logic [31:0] wdata;
  logic        write;

  always_ff @(posedge clk) begin
    if ((state == IDLE) & request & !fresh) begin
      address <= apb_address;
      wdata <= apb_wdata;
      write <= apb_write;
    end
  end

  // address decode
  // the decode has a cycle of its own (DECODE), and the access is made in ISSUE
  logic                      decode_local;
  logic [SLICE_BITS-1:0]     decode_target;
  logic [CFG_ADDR_BITS-1:0]  decode_address;
  logic                      is_local;
  logic [SLICES-1:0]         target;
  logic [CFG_ADDR_BITS-1:0]  slice_address;

  assign decode_local = address[13:3] == 11'h008;

  always_comb begin
    if (address[13:9] == 5'h02) begin
      decode_target = address[4 +: SLICE_BITS];
      decode_address = {4'(address[8:4] >> SLICE_BITS), address[3:0]};
    end else begin
      decode_target = address[3 +: SLICE_BITS];
      decode_address = {4'hF, 1'b0, address[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    is_local <= decode_local;
    target <= SLICES'(1) << decode_target;
    slice_address <= decode_address;
  end

  assign local_access = (state == ISSUE) & is_local;
  assign local_write = write;
  assign local_index = address[2:0];
  assign local_wdata = wdata;

  // after a core reset a request still up belongs to an access that has been failed on the apb side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (!request) begin
      fresh <= 1'b0;
    end
  end

  assign core_closed = fresh;

  // an apb reset drops the request mid-access: finish the slice access, then stay silent
  assign finish = ((state == ISSUE) & is_local) | ((state == WAIT) & returned);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request & !fresh) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          abandoned <= abandoned | !request;
          state <= ISSUE;
        end
        ISSUE, WAIT: begin
          abandoned <= abandoned | !request;
          if (finish) begin
            if (abandoned | !request) begin
              state <= IDLE;
            end else begin
              state <= ACK;
              core_ack <= 1'b1;
            end
          end else if (state == ISSUE) begin
            state <= WAIT;
          end
        end
        ACK: begin
          if (!request) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // no reset: the apb side can still take the data on its synchronized acknowledge after a core
  // reset has cleared core_ack
  always_ff @(posedge clk) begin
    if (local_access) begin
      core_rdata <= write ? '0 : local_rdata;
    end else if ((state == WAIT) & returned) begin
      core_rdata <= write ? '0 : returned_data;
    end
  end

  // bus registers, held for the whole access
  logic [SLICES-1:0]   start;
  logic [BUS_BITS-1:0] bus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else if ((state == ISSUE) & !is_local) begin
      start <= target;
    end else begin
      start <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUE) begin
      bus <= {write, slice_address, wdata};
    end
  end

  // three stages out: one shared first stage, one for each half of the row and one register a
  // pair of slices after it; the answers come back through one register beside each pair and
  // one for each half, so that no link is longer than about 300 um
  logic [SLICES-1:0]                start_near;
  logic [SLICES-1:0]                start_mid;
  logic [BUS_BITS-1:0]              bus_near;
  logic [HALVES-1:0][BUS_BITS-1:0]  bus_mid;
  logic [PAIRS-1:0][BUS_BITS-1:0]   bus_far;
  logic [PAIRS-1:0]                 ack_near;
  logic [PAIRS-1:0][31:0]           rdata_near;
  logic [HALVES-1:0]                ack_mid;
  logic [HALVES-1:0][31:0]          rdata_mid;
  logic [31:0]                      rdata_joined;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_near <= '0;
      start_mid <= '0;
    end else begin
      start_near <= start;
      start_mid <= start_near;
    end
  end

  always_ff @(posedge clk) begin
    bus_near <= bus;
  end

  for (genvar h = 0; h < HALVES; h++) begin : half
    always_ff @(posedge clk) begin
      bus_mid[h] <= bus_near;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_mid[h] <= 1'b0;
      end else begin
        ack_mid[h] <= ack_near[2*h] | ack_near[2*h+1];
      end
    end

    always_ff @(posedge clk) begin
      rdata_mid[h] <= rdata_near[2*h] | rdata_near[2*h+1];
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : pair
    always_ff @(posedge clk) begin
      bus_far[p] <= bus_mid[p*HALVES/PAIRS];
    end

    // answers are 0 unless acknowledged, so an or joins them
    always_ff @(posedge clk) begin
      if (!slice_rst_n[2*p]) begin
        ack_near[p] <= 1'b0;
      end else begin
        ack_near[p] <= cfg_ack[2*p] | cfg_ack[2*p+1];
      end
    end

    always_ff @(posedge clk) begin
      rdata_near[p] <= cfg_rdata[64*p +: 32] | cfg_rdata[64*p+32 +: 32];
    end
  end

  // valid at the slice is held from the start until the slice acknowledges
  for (genvar s = 0; s < SLICES; s++) begin : slice
    always_ff @(posedge clk) begin
      if (!slice_rst_n[s]) begin
        cfg_valid[s] <= 1'b0;
      end else if (start_mid[s]) begin
        cfg_valid[s] <= 1'b1;
      end else if (cfg_ack[s]) begin
        cfg_valid[s] <= 1'b0;
      end
    end

    assign cfg_write[s] = bus_far[s/2][BUS_BITS-1];
    assign cfg_addr[s*CFG_ADDR_BITS +: CFG_ADDR_BITS] = bus_far[s/2][32 +: CFG_ADDR_BITS];
    assign cfg_wdata[s*32 +: 32] = bus_far[s/2][31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= |ack_mid;
    end
  end

  always_comb begin
    rdata_joined = '0;
    for (int h = 0; h < HALVES; h++) begin
      rdata_joined = rdata_joined | rdata_mid[h];
    end
  end

  always_ff @(posedge clk) begin
    returned_data <= rdata_joined;
  end

endmodule
