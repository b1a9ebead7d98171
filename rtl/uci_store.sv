module uci_store
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // classified REs of configured users, in arrival order
  input  logic                    fe_valid,
  output logic                    fe_ready,
  input  logic [LOCAL_BITS-1:0]   fe_user,
  input  logic                    fe_first,
  input  logic [SLOT_BITS-1:0]    fe_slot,
  input  logic                    fe_last,
  input  logic                    fe_bad,
  input  logic                    fe_write,
  input  logic [WORD_BITS-1:0]    fe_data,
  input  logic [USERS_PER_SLICE-1:0] fe_opening,
  input  logic [USERS_PER_SLICE-1:0] fe_opening_more,

  // active configuration of every local user
  input  placement_t [USERS_PER_SLICE-1:0] active_place,
  input  logic [4*USERS_PER_SLICE-1:0]     active_qm,
  input  logic [RANKS*USERS_PER_SLICE-1:0] active_csi2_one,
  input  logic [RANKS*USERS_PER_SLICE-1:0] active_csi2_two,
  input  placement_t [USERS_PER_SLICE-1:0] previous_place,
  input  logic [4*USERS_PER_SLICE-1:0]     previous_qm,
  input  logic [RANKS*USERS_PER_SLICE-1:0] previous_csi2_one,
  input  logic [RANKS*USERS_PER_SLICE-1:0] previous_csi2_two,

  // part-2 jobs
  input  logic                    job_valid,
  input  logic [LOCAL_BITS-1:0]   job_user,
  input  logic [1:0]              job_rank,
  input  logic [SLOT_BITS-1:0]    job_slot,
  input  logic                    job_urgent,
  input  logic                    job_fail,
  input  logic [USERS_PER_SLICE-1:0] job_claimed,
  output logic                    job_done,
  output logic [USERS_PER_SLICE-1:0]           job_held,
  output logic [USERS_PER_SLICE-1:0]           job_complete,
  output logic [SLOT_BITS*USERS_PER_SLICE-1:0] job_slot_held,

  // held words
  output logic                    ro_valid,
  input  logic                    ro_ready,
  output logic                    ro_csi2,
  output logic [WORD_BITS-1:0]    ro_data,
  output logic [LOCAL_BITS-1:0]   ro_user,
  output logic [SYMBOL_BITS-1:0]  ro_symbol,
  output logic [SC_BITS-1:0]      ro_ordinal,
  output logic [SLOT_BITS-1:0]    ro_slot,
  output logic                    ro_urgent,
  output logic                    ro_end,

  // status and events for the registers
  output logic [INDEX_BITS*USERS_PER_SLICE-1:0] held_count,
  output logic                    discard_event,
  output logic                    job_drop_event,
  output logic                    write_waits
);

  // write queue
  logic [USERS_PER_SLICE-1:0]           reading;
  logic [USERS_PER_SLICE-1:0]           holding;
  logic [USERS_PER_SLICE-1:0]           behind;
  logic                                 second_pass;
  logic [INDEX_BITS-1:0]                read_index;
  logic [RING_BITS-1:0]                 read_base;
  logic [INDEX_BITS-1:0]                read_count;
  logic [BANKS-1:0]                     first_request;
  logic [BANK_ADDR_BITS-1:0]            first_address;
  logic [WORD_BITS-1:0]                 first_data;
  logic                                 first_grant;
  logic [BANKS-1:0]                     second_request;
  logic [BANK_ADDR_BITS-1:0]            second_address;
  logic [WORD_BITS-1:0]                 second_data;
  logic                                 second_grant;
  logic                                 head_pop;
  logic [LOCAL_BITS-1:0]                head_user;
  logic                                 head_first;
  logic [SLOT_BITS-1:0]                 head_slot;
  logic [RING_BITS-1:0]                 head_position;
  logic [RING_BITS*USERS_PER_SLICE-1:0] held_base;
  logic                                 head_last;
  logic                                 head_bad;
  logic                                 head_write;
  logic                                 second_pop;
  logic [LOCAL_BITS-1:0]                second_user;
  logic [USERS_PER_SLICE-1:0]           pending_first;
  logic [USERS_PER_SLICE-1:0]           pending_second;

  // configuration of each region
  logic [USERS_PER_SLICE-1:0]           region_older;
  placement_t [USERS_PER_SLICE-1:0]     region_place;
  logic [4*USERS_PER_SLICE-1:0]         region_qm;
  logic [RANKS*USERS_PER_SLICE-1:0]     region_csi2_one;
  logic [RANKS*USERS_PER_SLICE-1:0]     region_csi2_two;

  // readout
  logic                                 job_start;
  logic                                 job_end;
  logic [LOCAL_BITS-1:0]                job_owner;
  logic                                 read_valid;
  logic [BANKS-1:0]                     read_bank;
  logic [BANK_ADDR_BITS-1:0]            read_address;
  logic                                 read_grant;

  // banks
  logic [BANKS-1:0]                     bank_enable;
  logic [BANKS-1:0]                     bank_write;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_write_data;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_read_data;

  uci_write_queue u_write_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .fe_valid       (fe_valid),
    .fe_ready       (fe_ready),
    .fe_user        (fe_user),
    .fe_first       (fe_first),
    .fe_slot        (fe_slot),
    .fe_last        (fe_last),
    .fe_bad         (fe_bad),
    .fe_write       (fe_write),
    .fe_data        (fe_data),
    .reading        (reading),
    .holding        (holding),
    .behind         (behind),
    .held_base      (held_base),
    .held_count     (held_count),
    .second_pass    (second_pass),
    .read_index     (read_index),
    .read_base      (read_base),
    .read_count     (read_count),
    .first_request  (first_request),
    .first_address  (first_address),
    .first_data     (first_data),
    .first_grant    (first_grant),
    .second_request (second_request),
    .second_address (second_address),
    .second_data    (second_data),
    .second_grant   (second_grant),
    .head_pop       (head_pop),
    .head_user      (head_user),
    .head_first     (head_first),
    .head_slot      (head_slot),
    .head_position  (head_position),
    .head_last      (head_last),
    .head_bad       (head_bad),
    .head_write     (head_write),
    .second_pop     (second_pop),
    .second_user    (second_user),
    .pending_first  (pending_first),
    .pending_second (pending_second),
    .head_waits     (write_waits)
  );

  uci_region_state u_region_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_pop      (head_pop),
    .head_user     (head_user),
    .head_first    (head_first),
    .head_slot     (head_slot),
    .head_position (head_position),
    .head_last     (head_last),
    .head_bad      (head_bad),
    .head_write    (head_write),
    .second_pop    (second_pop),
    .second_user   (second_user),
    .pending_first (pending_first | fe_opening),
    .pending_more  (pending_second | (pending_first & fe_opening) | fe_opening_more),
    .claimed       (job_claimed),
    .job_start     (job_start),
    .job_end       (job_end),
    .job_user      (job_owner),
    .reading       (reading),
    .holding       (holding),
    .older         (region_older),
    .behind        (behind),
    .job_held      (job_held),
    .job_complete  (job_complete),
    .job_slot_held (job_slot_held),
    .held_count    (held_count),
    .held_base     (held_base),
    .discard_event (discard_event)
  );

  // a complete region behind a later slot start is read with the configuration before it
  for (genvar u = 0; u < USERS_PER_SLICE; u++) begin : g_region
    assign region_place[u] = region_older[u] ? previous_place[u] : active_place[u];
    assign region_qm[4*u +: 4] = region_older[u] ? previous_qm[4*u +: 4] : active_qm[4*u +: 4];
    assign region_csi2_one[RANKS*u +: RANKS] = region_older[u] ? previous_csi2_one[RANKS*u +: RANKS]
                                                               : active_csi2_one[RANKS*u +: RANKS];
    assign region_csi2_two[RANKS*u +: RANKS] = region_older[u] ? previous_csi2_two[RANKS*u +: RANKS]
                                                               : active_csi2_two[RANKS*u +: RANKS];
  end

  uci_readout u_readout (
    .clk             (clk),
    .rst_n           (rst_n),
    .active_place    (region_place),
    .active_qm       (region_qm),
    .active_csi2_one (region_csi2_one),
    .active_csi2_two (region_csi2_two),
    .job_valid       (job_valid),
    .job_user        (job_user),
    .job_rank        (job_rank),
    .job_slot        (job_slot),
    .job_urgent      (job_urgent),
    .job_fail        (job_fail),
    .job_done        (job_done),
    .job_drop_event  (job_drop_event),
    .region_complete (job_complete),
    .region_slot     (job_slot_held),
    .region_count    (held_count),
    .region_base     (held_base),
    .region_later    (job_held & reading),
    .job_start       (job_start),
    .job_end         (job_end),
    .job_owner       (job_owner),
    .second_pass     (second_pass),
    .read_index      (read_index),
    .read_base       (read_base),
    .read_count      (read_count),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_grant      (read_grant),
    .read_data       (bank_read_data),
    .ro_valid        (ro_valid),
    .ro_ready        (ro_ready),
    .ro_csi2         (ro_csi2),
    .ro_data         (ro_data),
    .ro_user         (ro_user),
    .ro_symbol       (ro_symbol),
    .ro_ordinal      (ro_ordinal),
    .ro_slot         (ro_slot),
    .ro_urgent       (ro_urgent),
    .ro_end          (ro_end)
  );

  uci_bank_arbiter u_bank_arbiter (
    .first_request   (first_request),
    .first_address   (first_address),
    .first_data      (first_data),
    .second_request  (second_request),
    .second_address  (second_address),
    .second_data     (second_data),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .first_grant     (first_grant),
    .second_grant    (second_grant),
    .read_grant      (read_grant),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data)
  );

  // ring word w of local user u is held in bank w mod 8

  uci_bank u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  uci_bank u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  uci_bank u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  uci_bank u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  uci_bank u_bank_4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  uci_bank u_bank_5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  uci_bank u_bank_6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  uci_bank u_bank_7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

endmodule
