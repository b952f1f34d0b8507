// ============================================================================
// sched_core.sv  Scheduler inside the core pipeline, for held-slot proofs
// ============================================================================

module sched_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         slot_valid,
  input  logic [1:0]   slot_link,
  input  logic [3:0]   slot_mask,
  input  logic [3:0]   flit_ready,
  input  logic [23:0]  rx_event,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_write_data
);

  localparam int HELD_SLOTS  = 6;
  localparam int POSITIONS   = HELD_SLOTS + 3;
  localparam int COUNT_WIDTH = $clog2(HELD_SLOTS + 4);
  localparam int LIMIT       = HELD_SLOTS - 1;

  // ==========================================================================
  // Core pipeline as in cxl_txll, without the ring and the retry buffer
  // ==========================================================================
  logic [3:0]               slot_ready;
  logic [1:0]               slot_next_link;
  logic [1:0]               mode;
  logic [3:0]               link_enable;
  logic [9:0]               ack_threshold;
  logic [9:0]               credit_threshold;
  logic                     mode_clear;
  logic [3:0]               link_present;
  logic                     same_link;
  logic [1:0]               in_link;
  logic                     in_flit_ready;
  logic                     in_hazard;
  logic                     in_hazard_event;
  logic [1:0]               cx_link;
  logic                     cx_flit_ready;
  logic                     cx_accept;
  logic [3:0]               cx_mask;
  logic [COUNT_WIDTH-1:0]   cx_occupancy_next;
  logic [COUNT_WIDTH:0]     cx_slots_total;
  logic                     cx_take_full;
  logic                     cx_take_partial;
  logic [4*COUNT_WIDTH-1:0] occupancy;
  logic                     cx_replay_now;
  logic                     cx_replay_read;
  logic                     cx_replay_mark;
  logic [8:0]               cx_read_entry;
  logic                     cx_retry_request;
  logic [9:0]               cx_retry_sequence;
  logic                     cx_credit_due;
  logic                     cx_credit_pending;
  logic [9:0]               cx_credit_acks;
  logic [9:0]               cx_credit_count;
  logic                     cx_room;
  logic [8:0]               cx_write_entry;
  logic                     cx_take_replay;
  logic                     cx_take_retry_request;
  logic                     cx_take_credit;
  logic                     cx_take_numbered;
  logic [3:0]               pk_link_select;
  logic [POSITIONS*128-1:0] pk_held;
  logic [POSITIONS*128-1:0] pk_write_back;
  logic                     pk_store;
  logic                     pk_load;
  logic [8:0]               pk_entry;
  logic                     pk_busy;
  logic                     rb_valid;
  logic [1:0]               rb_link;
  logic                     rb_from_buffer;
  logic                     rb_mark;
  logic [511:0]             rb_flit;
  logic [511:0]             sl_data;
  logic                     out_busy;
  logic                     flit_valid;
  logic [1:0]               flit_link;
  logic [527:0]             flit_data;
  logic [3:0]               region_empty;
  logic [3:0]               replay_active;
  logic                     links_quiet;
  logic                     ack_discarded;
  logic                     retry_discarded;
  logic                     event_dropped;
  logic [3:0]               replay_started;
  logic                     pipeline_idle;
  logic                     access_done;
  logic                     access_error;
  logic [31:0]              access_read_data;

  txll_sched #(
    .HELD_SLOTS  (HELD_SLOTS),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_sched (
    .clk, .rst, .mode, .link_enable, .flit_ready, .slot_valid, .slot_link, .slot_mask, .slot_ready,
    .slot_next_link, .link_present, .same_link, .in_link, .in_flit_ready, .in_hazard, .in_hazard_event,
    .cx_link, .cx_flit_ready, .cx_accept, .cx_mask, .cx_slots_total, .cx_take_full, .cx_take_partial,
    .occupancy
  );

  txll_ctx #(
    .HELD_SLOTS  (HELD_SLOTS),
    .POSITIONS   (POSITIONS),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_ctx (
    .clk, .rst, .scan_en (1'b0), .mode_clear, .cx_link, .cx_occupancy_next, .occupancy, .pk_link_select,
    .write_data (pk_write_back),
    .read_data  (pk_held)
  );

  txll_pack #(
    .HELD_SLOTS  (HELD_SLOTS),
    .POSITIONS   (POSITIONS),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_pack (
    .clk, .rst,
    .slot_data (512'd0),
    .cx_link, .cx_flit_ready, .cx_accept, .cx_mask, .same_link, .in_link, .occupancy, .cx_occupancy_next,
    .cx_slots_total, .cx_take_full, .cx_take_partial, .cx_replay_now, .cx_replay_read, .cx_replay_mark,
    .cx_read_entry, .cx_retry_request, .cx_retry_sequence, .cx_credit_due, .cx_credit_pending,
    .cx_credit_acks, .cx_credit_count, .cx_room, .cx_write_entry, .cx_take_replay, .cx_take_retry_request,
    .cx_take_credit, .cx_take_numbered, .pk_link_select, .pk_held, .pk_write_back, .pk_store, .pk_load,
    .pk_entry, .pk_busy, .rb_valid, .rb_link, .rb_from_buffer, .rb_mark, .rb_flit
  );

  txll_retry u_retry (
    .clk, .rst, .mode_clear, .mode, .link_enable, .link_present, .ack_threshold, .credit_threshold,
    .rx_event, .same_link, .in_link, .in_flit_ready, .in_hazard, .in_hazard_event, .cx_link,
    .cx_flit_ready, .cx_replay_now, .cx_replay_read, .cx_replay_mark, .cx_read_entry, .cx_retry_request,
    .cx_retry_sequence, .cx_credit_due, .cx_credit_pending, .cx_credit_acks, .cx_credit_count, .cx_room,
    .cx_write_entry, .cx_take_replay, .cx_take_retry_request, .cx_take_credit, .cx_take_numbered,
    .region_empty, .replay_active, .links_quiet, .ack_discarded, .retry_discarded, .event_dropped,
    .replay_started
  );

  // Only its busy flag matters here, for the idle condition of a MODE write
  txll_out u_out (
    .clk, .rst, .rb_valid, .rb_link, .rb_from_buffer, .rb_mark, .rb_flit,
    .read_data (512'd0),
    .sl_data,
    .sl_crc    (16'h0000),
    .flit_valid, .flit_link, .flit_data,
    .busy      (out_busy)
  );

  assign pipeline_idle = !cx_accept && !pk_busy && !rb_valid && !out_busy && (occupancy == '0) && links_quiet;

  txll_csr u_csr (
    .clk, .rst, .access_valid, .access_write, .access_address, .access_write_data, .access_done,
    .access_error, .access_read_data, .mode, .link_enable, .ack_threshold, .credit_threshold, .mode_clear,
    .pipeline_idle, .region_empty, .replay_active, .ack_discarded, .retry_discarded, .event_dropped,
    .replay_started
  );

  // ==========================================================================
  // Environment
  // ==========================================================================
  // Every input is free after the first cycle, which is a core reset. Register
  // accesses stand in for txll_ring and are only spaced out.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (rst);
  end

  // txll_ring raises access_valid for one cycle per request, and requests are
  // about eight ring_clk cycles (over 40 core cycles) apart. Fifteen idle
  // cycles between accesses stay well inside that.
  localparam int ACCESS_GAP = 16;

  logic [4:0] since_access = '0;

  always_ff @(posedge clk) begin
    if (access_valid)
      since_access <= 5'd1;
    else if (since_access != '0 && since_access != 5'(ACCESS_GAP))
      since_access <= since_access + 5'd1;
  end

  always_comb begin
    if (access_valid && since_access != '0)
      assume (since_access == 5'(ACCESS_GAP));
  end

  // Neither of the two rules below is stated by the interface specification,
  // and the design needs neither. Each closes one route of the partner runs,
  // whose copy of txll_retry has the other part of the fix undone. Without the
  // limits registered, lowering a threshold turns a link-cycle that was
  // projected to send a full flit into a credit flit. Without the negative
  // headroom held, acknowledgments beyond 2,048 over stalled link-cycles wrap
  // it and corrupt the outstanding count.
`ifdef THRESHOLD_IDLE
  // THRESHOLD is written only while STATUS.idle is set
  always_comb begin
    if (access_valid && access_write && access_address == 8'h03)
      assume (pipeline_idle);
  end
`endif

`ifdef ACKS_SENT
  // In x16 an acknowledgment never exceeds the flits sent and not yet
  // acknowledged. The bound is the headroom that the retry controller keeps
  // for the link-cycle that will apply the event, which already counts a flit
  // formed in this cycle, so it admits slightly more than a real receiver can send.
  always_comb begin
    if (same_link && rx_event[23:21] == 3'd1 && rx_event[20:19] == 2'd0)
      assume (!u_retry.next_headroom[11] && {2'b00, rx_event[9:0]} <= u_retry.next_headroom);
  end
`endif

  // ==========================================================================
  // Case that txll_sched.sv line 183 decides for a four-slot beat
  // ==========================================================================
  // room_quiet[5] selects clear, which differs from one only when the count at
  // the start of the IN link-cycle exceeds LIMIT.
  logic [COUNT_WIDTH:0] start;
  logic                 clear_case;

  assign start      = cx_take_full    ? cx_slots_total - (COUNT_WIDTH+1)'(4)
                    : cx_take_partial ? '0
                    :                   cx_slots_total;
  assign clear_case = !rst && same_link && slot_valid && slot_ready[slot_link] && (slot_mask == 4'hF)
                      && !in_hazard && !in_hazard_event && link_enable[0] && flit_ready[0]
                      && (start > (COUNT_WIDTH+1)'(LIMIT));

`ifdef SLOT_OVERFLOW
  // Without a full flit every slot held and accepted must fit the positions
  always_comb begin
    if (!rst && cx_accept && !cx_take_full)
      assert (cx_slots_total <= (COUNT_WIDTH+1)'(POSITIONS));
  end
`else
  always_comb begin
    assert (!clear_case);
  end
`endif

endmodule
