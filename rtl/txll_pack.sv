// ============================================================================
// txll_pack.sv  Slot compaction, packer crossbar and flit formation
// ============================================================================

module txll_pack #(
  parameter int HELD_SLOTS  = 4,
  parameter int POSITIONS   = HELD_SLOTS + 3,
  parameter int COUNT_WIDTH = $clog2(HELD_SLOTS + 4)
) (
  input  logic                     clk,
  input  logic                     rst,

  // Slot input
  input  logic [511:0]             slot_data,

  // CX stage
  input  logic [1:0]               cx_link,
  input  logic                     cx_flit_ready,
  input  logic                     cx_accept,
  input  logic [3:0]               cx_mask,
  input  logic                     same_link,
  input  logic [1:0]               in_link,
  input  logic [4*COUNT_WIDTH-1:0] occupancy,
  output logic [COUNT_WIDTH-1:0]   cx_occupancy_next,
  output logic [COUNT_WIDTH:0]     cx_slots_total,
  output logic                     cx_take_full,
  output logic                     cx_take_partial,
  input  logic                     cx_replay_now,
  input  logic                     cx_replay_read,
  input  logic                     cx_replay_mark,
  input  logic [8:0]               cx_read_entry,
  input  logic                     cx_retry_request,
  input  logic [9:0]               cx_retry_sequence,
  input  logic                     cx_credit_due,
  input  logic                     cx_credit_pending,
  input  logic [9:0]               cx_credit_acks,
  input  logic [9:0]               cx_credit_count,
  input  logic                     cx_room,
  input  logic [8:0]               cx_write_entry,
  output logic                     cx_take_replay,
  output logic                     cx_take_retry_request,
  output logic                     cx_take_credit,
  output logic                     cx_take_numbered,

  // PK stage
  output logic [3:0]               pk_link_select,
  input  logic [POSITIONS*128-1:0] pk_held,
  output logic [POSITIONS*128-1:0] pk_write_back,
  output logic                     pk_store,
  output logic                     pk_load,
  output logic [8:0]               pk_entry,
  output logic                     pk_busy,

  // RB stage
  output logic                     rb_valid,
  output logic [1:0]               rb_link,
  output logic                     rb_from_buffer,
  output logic                     rb_mark,
  output logic [511:0]             rb_flit
);

  localparam logic [7:0] HEADER_CREDIT       = 8'h01;
  localparam logic [7:0] HEADER_RETRY        = 8'h05;
  localparam logic [7:0] HEADER_REPLAY_START = 8'h09;

  // ==========================================================================
  // CX: beat compaction
  // ==========================================================================
  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  logic [511:0] cx_slots;
  logic [2:0]   beat_count;
  logic [15:0]  compact_select;
  logic [511:0] compact;

  always_ff @(posedge clk) begin
    cx_slots <= slot_data;
  end

  assign beat_count = cx_accept ? count_ones(cx_mask) : 3'd0;

  // Compact slot k is the k-th valid slot of the beat
  for (genvar i = 0; i < 4; i++) begin : gen_rank
    logic [2:0] rank;
    assign rank = count_ones(cx_mask & 4'((1 << i) - 1));
    for (genvar k = 0; k < 4; k++) begin : gen_select
      assign compact_select[4*k + i] = cx_mask[i] && (rank == 3'(k));
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_compact
    assign compact[128*k +: 128] = ({128{compact_select[4*k + 0]}} & cx_slots[127:0])
                                 | ({128{compact_select[4*k + 1]}} & cx_slots[255:128])
                                 | ({128{compact_select[4*k + 2]}} & cx_slots[383:256])
                                 | ({128{compact_select[4*k + 3]}} & cx_slots[511:384]);
  end

  // ==========================================================================
  // IN: slot count of the next CX link
  // ==========================================================================
  // In x16 the CX result is taken straight back, otherwise the link's count
  logic [COUNT_WIDTH-1:0] cx_occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      cx_occupancy <= '0;
    end else if (same_link) begin
      cx_occupancy <= cx_occupancy_next;
    end else begin
      cx_occupancy <= occupancy[COUNT_WIDTH*in_link +: COUNT_WIDTH];
    end
  end

  // ==========================================================================
  // CX: flit kind, by rule order
  // ==========================================================================
  logic [COUNT_WIDTH:0] slots_total;
  logic                 full_ready;
  logic                 partial_ready;
  logic                 below_start;
  logic                 below_retry;
  logic                 below_replay;
  logic                 below_credit;
  logic                 credit_high;
  logic                 credit_low;
  logic                 take_full;
  logic                 take_partial;
  logic                 take_protocol;
  logic                 take_any;
  logic                 start_only;

  assign slots_total   = {1'b0, cx_occupancy} + (COUNT_WIDTH+1)'(beat_count);
  assign full_ready    = (slots_total >= (COUNT_WIDTH+1)'(4)) && cx_room;
  assign partial_ready = !cx_accept && (cx_occupancy != '0) && (cx_occupancy < COUNT_WIDTH'(4)) && cx_room;

  // A retry request to send waits only for the first flit of a replay, so that
  // replays restarted by the peer cannot hold it back.
  // cx_replay_now includes the mark, so below_replay skips a level
  assign below_start  = cx_flit_ready && !cx_replay_mark;
  assign below_retry  = below_start && !cx_retry_request;
  assign below_replay = cx_flit_ready && !cx_retry_request && !cx_replay_now;
  assign below_credit = below_replay && !cx_credit_due;

  assign cx_take_retry_request = below_start && cx_retry_request;
  assign cx_take_replay        = (cx_flit_ready && cx_replay_mark) || (below_retry && cx_replay_now);
  assign credit_high           = below_replay && cx_credit_due;
  assign take_full             = below_credit && full_ready;
  assign take_partial          = below_credit && !full_ready && partial_ready;
  assign credit_low            = below_credit && !full_ready && !partial_ready && cx_credit_pending;

  assign cx_take_credit   = credit_high || credit_low;
  assign take_protocol    = take_full || take_partial;
  assign cx_take_numbered = cx_take_credit || take_protocol;
  assign take_any         = cx_take_replay || cx_take_retry_request || cx_take_numbered;
  assign start_only       = cx_take_replay && !cx_replay_read;

  assign cx_slots_total  = slots_total;
  assign cx_take_full    = take_full;
  assign cx_take_partial = take_partial;

  // ==========================================================================
  // CX: slot count and crossbar selects
  // ==========================================================================
  logic [COUNT_WIDTH-1:0] slots_after_full;

  assign slots_after_full = COUNT_WIDTH'(slots_total - (COUNT_WIDTH+1)'(4));

  assign cx_occupancy_next = take_full    ? slots_after_full
                           : take_partial ? COUNT_WIDTH'(0)
                           :                slots_total[COUNT_WIDTH-1:0];

  // Position i keeps its slot, takes the slot four places up after a full flit,
  // or takes compact beat slot k. Flit slot j takes held slot j or beat slot k.
  logic [POSITIONS-1:0]   keep_select;
  logic [POSITIONS-5:0]   up_select;
  logic [4*POSITIONS-1:0] beat_select;
  logic [3:0]             flit_held_select;
  logic [15:0]            flit_beat_select;

  for (genvar i = 0; i < POSITIONS; i++) begin : gen_position_select
    for (genvar k = 0; k < 4; k++) begin : gen_beat
      assign beat_select[4*i + k] = (k < int'(beat_count))
                                    && (take_full ? (int'(cx_occupancy) + k == i + 4) : (int'(cx_occupancy) + k == i));
    end
    if (i + 4 < POSITIONS) begin : gen_up
      assign up_select[i]   = take_full && (int'(cx_occupancy) > i + 4);
      assign keep_select[i] = !up_select[i] && (beat_select[4*i +: 4] == 4'b0000);
    end else begin : gen_top
      assign keep_select[i] = beat_select[4*i +: 4] == 4'b0000;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : gen_flit_select
    assign flit_held_select[j] = take_protocol && (int'(cx_occupancy) > j);
    for (genvar k = 0; k < 4; k++) begin : gen_beat
      assign flit_beat_select[4*j + k] = take_protocol && (k < int'(beat_count)) && (int'(cx_occupancy) + k == j);
    end
  end

  // ==========================================================================
  // CX: header and control payload
  // ==========================================================================
  logic [7:0]  header;
  logic [19:0] payload;
  logic        control;
  logic [1:0]  empty_slots;

  assign empty_slots = take_partial ? 2'(3'd4 - 3'(cx_occupancy)) : 2'd0;
  assign control     = cx_take_credit || cx_take_retry_request || start_only;

  always_comb begin
    header  = {2'b00, empty_slots, 4'b0000};
    payload = '0;
    if (cx_take_credit) begin
      header  = HEADER_CREDIT;
      payload = {cx_credit_count, cx_credit_acks};
    end else if (cx_take_retry_request) begin
      header  = HEADER_RETRY;
      payload = {10'd0, cx_retry_sequence};
    end else if (start_only) begin
      header  = HEADER_REPLAY_START;
    end
  end

  // ==========================================================================
  // PK stage registers
  // ==========================================================================
  logic                      pk_valid;
  logic [1:0]                pk_link;
  logic                      pk_from_buffer;
  logic                      pk_mark;
  logic                      pk_control;
  logic [7:0]                pk_header;
  logic [19:0]               pk_payload;
  logic [POSITIONS-1:0]      pk_keep;
  logic [POSITIONS-5:0]      pk_up;
  logic [4*POSITIONS-1:0]    pk_beat_select;
  logic [3:0]                pk_flit_held;
  logic [15:0]               pk_flit_beat;
  logic [511:0]              pk_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_valid       <= 1'b0;
      pk_link        <= 2'd0;
      pk_link_select <= 4'b0000;
      pk_from_buffer <= 1'b0;
      pk_mark        <= 1'b0;
      pk_control     <= 1'b0;
      pk_store       <= 1'b0;
      pk_load        <= 1'b0;
      pk_entry       <= 9'd0;
      pk_keep        <= '0;
      pk_up          <= '0;
      pk_beat_select <= '0;
      pk_flit_held   <= '0;
      pk_flit_beat   <= '0;
    end else begin
      pk_valid       <= take_any;
      pk_link        <= cx_link;
      pk_link_select <= 4'b0001 << cx_link;
      pk_from_buffer <= cx_take_replay && cx_replay_read;
      pk_mark        <= cx_take_replay && cx_replay_mark;
      pk_control     <= control;
      pk_store       <= cx_take_numbered;
      pk_load        <= cx_take_replay && cx_replay_read;
      pk_entry       <= cx_take_replay ? cx_read_entry : cx_write_entry;
      pk_keep        <= keep_select;
      pk_up          <= up_select;
      pk_beat_select <= beat_select;
      pk_flit_held   <= flit_held_select;
      pk_flit_beat   <= flit_beat_select;
    end
  end

  always_ff @(posedge clk) begin
    pk_header  <= header;
    pk_payload <= payload;
    pk_beat    <= compact;
  end

  assign pk_busy = pk_valid;

  // ==========================================================================
  // PK: write-back of the held slots
  // ==========================================================================
  for (genvar i = 0; i < POSITIONS; i++) begin : gen_write_back
    logic [127:0] from_up;

    if (i + 4 < POSITIONS) begin : gen_up
      assign from_up = {128{pk_up[i]}} & pk_held[128*(i + 4) +: 128];
    end else begin : gen_no_up
      assign from_up = 128'd0;
    end

    assign pk_write_back[128*i +: 128] = ({128{pk_keep[i]}} & pk_held[128*i +: 128])
                                       | from_up
                                       | ({128{pk_beat_select[4*i + 0]}} & pk_beat[127:0])
                                       | ({128{pk_beat_select[4*i + 1]}} & pk_beat[255:128])
                                       | ({128{pk_beat_select[4*i + 2]}} & pk_beat[383:256])
                                       | ({128{pk_beat_select[4*i + 3]}} & pk_beat[511:384]);
  end

  // ==========================================================================
  // PK: flit with its header
  // ==========================================================================
  logic [511:0] flit_slots;
  logic [511:0] flit;

  for (genvar j = 0; j < 4; j++) begin : gen_flit_slot
    assign flit_slots[128*j +: 128] = ({128{pk_flit_held[j]}} & pk_held[128*j +: 128])
                                    | ({128{pk_flit_beat[4*j + 0]}} & pk_beat[127:0])
                                    | ({128{pk_flit_beat[4*j + 1]}} & pk_beat[255:128])
                                    | ({128{pk_flit_beat[4*j + 2]}} & pk_beat[383:256])
                                    | ({128{pk_flit_beat[4*j + 3]}} & pk_beat[511:384]);
  end

  // The low byte of the header slot is replaced, the rest passes as given
  assign flit[511:28] = flit_slots[511:28];
  assign flit[27:8]   = pk_control ? pk_payload : flit_slots[27:8];
  assign flit[7:0]    = pk_header;

  // ==========================================================================
  // RB stage registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid       <= 1'b0;
      rb_link        <= 2'd0;
      rb_from_buffer <= 1'b0;
      rb_mark        <= 1'b0;
    end else begin
      rb_valid       <= pk_valid;
      rb_link        <= pk_link;
      rb_from_buffer <= pk_from_buffer;
      rb_mark        <= pk_mark;
    end
  end

  always_ff @(posedge clk) begin
    rb_flit <= flit;
  end

endmodule
