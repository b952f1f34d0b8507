// ============================================================================
// cxl_txll.sv  Transmit link layer of one bifurcated x16 port
// ============================================================================

module cxl_txll #(
  parameter int HELD_SLOTS = 6
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // Slot input
  input  logic         slot_valid,
  input  logic [1:0]   slot_link,
  input  logic [3:0]   slot_mask,
  input  logic [511:0] slot_data,
  output logic [3:0]   slot_ready,
  output logic [1:0]   slot_next_link,

  // Flit output
  output logic         flit_valid,
  output logic [1:0]   flit_link,
  output logic [527:0] flit_data,
  input  logic [3:0]   flit_ready,

  // Receive events
  input  logic [23:0]  rx_event,

  // Ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int POSITIONS   = HELD_SLOTS + 3;
  localparam int COUNT_WIDTH = $clog2(HELD_SLOTS + 4);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_rst;
  logic ring_rst;

  txll_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  txll_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign ring_rst = !ring_rst_n_sync;

  // Chains are stitched after synthesis
  assign scan_out = 8'h00;

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  logic [1:0]                   mode;
  logic [3:0]                   link_enable;
  logic [9:0]                   ack_threshold;
  logic [9:0]                   credit_threshold;
  logic                         mode_clear;
  logic [3:0]                   link_present;
  logic                         same_link;

  logic [1:0]                   in_link;
  logic                         in_flit_ready;
  logic                         in_hazard;
  logic                         in_hazard_event;

  logic [1:0]                   cx_link;
  logic                         cx_flit_ready;
  logic                         cx_accept;
  logic [3:0]                   cx_mask;
  logic [COUNT_WIDTH-1:0]       cx_occupancy_next;
  logic [COUNT_WIDTH:0]         cx_slots_total;
  logic                         cx_take_full;
  logic                         cx_take_partial;
  logic [4*COUNT_WIDTH-1:0]     occupancy;
  logic                         cx_replay_now;
  logic                         cx_replay_read;
  logic                         cx_replay_mark;
  logic [8:0]                   cx_read_entry;
  logic                         cx_retry_request;
  logic [9:0]                   cx_retry_sequence;
  logic                         cx_credit_due;
  logic                         cx_credit_pending;
  logic [9:0]                   cx_credit_acks;
  logic [9:0]                   cx_credit_count;
  logic                         cx_room;
  logic [8:0]                   cx_write_entry;
  logic                         cx_take_replay;
  logic                         cx_take_retry_request;
  logic                         cx_take_credit;
  logic                         cx_take_numbered;

  logic [3:0]                   pk_link_select;
  logic [POSITIONS*128-1:0]     pk_held;
  logic [POSITIONS*128-1:0]     pk_write_back;
  logic                         pk_store;
  logic                         pk_load;
  logic [8:0]                   pk_entry;
  logic                         pk_busy;

  logic                         rb_valid;
  logic [1:0]                   rb_link;
  logic                         rb_from_buffer;
  logic                         rb_mark;
  logic [511:0]                 rb_flit;

  logic [511:0]                 read_data;
  logic [511:0]                 sl_data;
  logic [15:0]                  sl_crc;
  logic                         out_busy;

  logic [3:0]                   region_empty;
  logic [3:0]                   replay_active;
  logic                         links_quiet;
  logic                         ack_discarded;
  logic                         retry_discarded;
  logic                         event_dropped;
  logic [3:0]                   replay_started;
  logic                         pipeline_idle;

  logic                         access_valid;
  logic                         access_write;
  logic [7:0]                   access_address;
  logic [31:0]                  access_write_data;
  logic                         access_done;
  logic                         access_error;
  logic [31:0]                  access_read_data;

  // ==========================================================================
  // Core pipeline
  // ==========================================================================
  txll_sched #(
    .HELD_SLOTS  (HELD_SLOTS),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_sched (
    .clk               (core_clk),
    .rst               (core_rst),
    .mode              (mode),
    .link_enable       (link_enable),
    .flit_ready        (flit_ready),
    .slot_valid        (slot_valid),
    .slot_link         (slot_link),
    .slot_mask         (slot_mask),
    .slot_ready        (slot_ready),
    .slot_next_link    (slot_next_link),
    .link_present      (link_present),
    .same_link         (same_link),
    .in_link           (in_link),
    .in_flit_ready     (in_flit_ready),
    .in_hazard         (in_hazard),
    .in_hazard_event   (in_hazard_event),
    .cx_link           (cx_link),
    .cx_flit_ready     (cx_flit_ready),
    .cx_accept         (cx_accept),
    .cx_mask           (cx_mask),
    .cx_slots_total    (cx_slots_total),
    .cx_take_full      (cx_take_full),
    .cx_take_partial   (cx_take_partial),
    .occupancy         (occupancy)
  );

  txll_ctx #(
    .HELD_SLOTS  (HELD_SLOTS),
    .POSITIONS   (POSITIONS),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_ctx (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .mode_clear        (mode_clear),
    .cx_link           (cx_link),
    .cx_occupancy_next (cx_occupancy_next),
    .occupancy         (occupancy),
    .pk_link_select    (pk_link_select),
    .write_data        (pk_write_back),
    .read_data         (pk_held)
  );

  txll_pack #(
    .HELD_SLOTS  (HELD_SLOTS),
    .POSITIONS   (POSITIONS),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_pack (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .slot_data             (slot_data),
    .cx_link               (cx_link),
    .cx_flit_ready         (cx_flit_ready),
    .cx_accept             (cx_accept),
    .cx_mask               (cx_mask),
    .same_link             (same_link),
    .in_link               (in_link),
    .occupancy             (occupancy),
    .cx_occupancy_next     (cx_occupancy_next),
    .cx_slots_total        (cx_slots_total),
    .cx_take_full          (cx_take_full),
    .cx_take_partial       (cx_take_partial),
    .cx_replay_now         (cx_replay_now),
    .cx_replay_read        (cx_replay_read),
    .cx_replay_mark        (cx_replay_mark),
    .cx_read_entry         (cx_read_entry),
    .cx_retry_request      (cx_retry_request),
    .cx_retry_sequence     (cx_retry_sequence),
    .cx_credit_due         (cx_credit_due),
    .cx_credit_pending     (cx_credit_pending),
    .cx_credit_acks        (cx_credit_acks),
    .cx_credit_count       (cx_credit_count),
    .cx_room               (cx_room),
    .cx_write_entry        (cx_write_entry),
    .cx_take_replay        (cx_take_replay),
    .cx_take_retry_request (cx_take_retry_request),
    .cx_take_credit        (cx_take_credit),
    .cx_take_numbered      (cx_take_numbered),
    .pk_link_select        (pk_link_select),
    .pk_held               (pk_held),
    .pk_write_back         (pk_write_back),
    .pk_store              (pk_store),
    .pk_load               (pk_load),
    .pk_entry              (pk_entry),
    .pk_busy               (pk_busy),
    .rb_valid              (rb_valid),
    .rb_link               (rb_link),
    .rb_from_buffer        (rb_from_buffer),
    .rb_mark               (rb_mark),
    .rb_flit               (rb_flit)
  );

  txll_retry u_retry (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .mode_clear            (mode_clear),
    .mode                  (mode),
    .link_enable           (link_enable),
    .link_present          (link_present),
    .ack_threshold         (ack_threshold),
    .credit_threshold      (credit_threshold),
    .rx_event              (rx_event),
    .same_link             (same_link),
    .in_link               (in_link),
    .in_flit_ready         (in_flit_ready),
    .in_hazard             (in_hazard),
    .in_hazard_event       (in_hazard_event),
    .cx_link               (cx_link),
    .cx_flit_ready         (cx_flit_ready),
    .cx_replay_now         (cx_replay_now),
    .cx_replay_read        (cx_replay_read),
    .cx_replay_mark        (cx_replay_mark),
    .cx_read_entry         (cx_read_entry),
    .cx_retry_request      (cx_retry_request),
    .cx_retry_sequence     (cx_retry_sequence),
    .cx_credit_due         (cx_credit_due),
    .cx_credit_pending     (cx_credit_pending),
    .cx_credit_acks        (cx_credit_acks),
    .cx_credit_count       (cx_credit_count),
    .cx_room               (cx_room),
    .cx_write_entry        (cx_write_entry),
    .cx_take_replay        (cx_take_replay),
    .cx_take_retry_request (cx_take_retry_request),
    .cx_take_credit        (cx_take_credit),
    .cx_take_numbered      (cx_take_numbered),
    .region_empty          (region_empty),
    .replay_active         (replay_active),
    .links_quiet           (links_quiet),
    .ack_discarded         (ack_discarded),
    .retry_discarded       (retry_discarded),
    .event_dropped         (event_dropped),
    .replay_started        (replay_started)
  );

  txll_rbuf u_rbuf (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .pk_store   (pk_store),
    .pk_load    (pk_load),
    .pk_entry   (pk_entry),
    .write_data (rb_flit),
    .read_data  (read_data)
  );

  txll_crc u_crc (
    .data (sl_data),
    .crc  (sl_crc)
  );

  txll_out u_out (
    .clk            (core_clk),
    .rst            (core_rst),
    .rb_valid       (rb_valid),
    .rb_link        (rb_link),
    .rb_from_buffer (rb_from_buffer),
    .rb_mark        (rb_mark),
    .rb_flit        (rb_flit),
    .read_data      (read_data),
    .sl_data        (sl_data),
    .sl_crc         (sl_crc),
    .flit_valid     (flit_valid),
    .flit_link      (flit_link),
    .flit_data      (flit_data),
    .busy           (out_busy)
  );

  // Nothing in flight, nothing held and nothing waiting to be sent
  assign pipeline_idle = !cx_accept && !pk_busy && !rb_valid && !out_busy && (occupancy == '0) && links_quiet;

  // ==========================================================================
  // Registers and ring
  // ==========================================================================
  txll_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  txll_csr u_csr (
    .clk               (core_clk),
    .rst               (core_rst),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .mode              (mode),
    .link_enable       (link_enable),
    .ack_threshold     (ack_threshold),
    .credit_threshold  (credit_threshold),
    .mode_clear        (mode_clear),
    .pipeline_idle     (pipeline_idle),
    .region_empty      (region_empty),
    .replay_active     (replay_active),
    .ack_discarded     (ack_discarded),
    .retry_discarded   (retry_discarded),
    .event_dropped     (event_dropped),
    .replay_started    (replay_started)
  );

endmodule
