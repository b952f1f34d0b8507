// ============================================================================
// txll_sched.sv  Frame, link-cycle issue and slot_ready
// ============================================================================

module txll_sched #(
  parameter int HELD_SLOTS  = 4,
  parameter int COUNT_WIDTH = $clog2(HELD_SLOTS + 4)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [1:0]                 mode,
  input  logic [3:0]                 link_enable,

  // Ports
  input  logic [3:0]                 flit_ready,
  input  logic                       slot_valid,
  input  logic [1:0]                 slot_link,
  input  logic [3:0]                 slot_mask,
  output logic [3:0]                 slot_ready,
  output logic [1:0]                 slot_next_link,

  // Frame
  output logic [3:0]                 link_present,
  output logic                       same_link,

  // IN stage
  output logic [1:0]                 in_link,
  output logic                       in_flit_ready,
  input  logic                       in_hazard,
  input  logic                       in_hazard_event,

  // CX stage
  output logic [1:0]                 cx_link,
  output logic                       cx_flit_ready,
  output logic                       cx_accept,
  output logic [3:0]                 cx_mask,
  input  logic [COUNT_WIDTH:0]       cx_slots_total,
  input  logic                       cx_take_full,
  input  logic                       cx_take_partial,
  input  logic [4*COUNT_WIDTH-1:0]   occupancy
);

  // ==========================================================================
  // Frame table
  // ==========================================================================
  function automatic logic [1:0] frame_link(input logic [1:0] frame_mode, input logic [1:0] position);
    case (frame_mode)
      2'd0:    return 2'd0;
      2'd1:    return position[0] ? 2'd2 : 2'd0;
      2'd2:    return position[0] ? {1'b1, position[1]} : 2'd0;
      default: return position;
    endcase
  endfunction

  always_comb begin
    case (mode)
      2'd0:    link_present = 4'b0001;
      2'd1:    link_present = 4'b0101;
      2'd2:    link_present = 4'b1101;
      default: link_present = 4'b1111;
    endcase
  end

  // Only in x16 does a link own two consecutive link-cycles
  assign same_link = mode == 2'd0;

  // ==========================================================================
  // Frame position and link-cycle issue
  // ==========================================================================
  logic [1:0] position;

  always_ff @(posedge clk) begin
    if (rst) begin
      position       <= 2'd0;
      in_link        <= 2'd0;
      slot_next_link <= frame_link(mode, 2'd1);
    end else begin
      position       <= position + 2'd1;
      in_link        <= frame_link(mode, position + 2'd1);
      slot_next_link <= frame_link(mode, position + 2'd2);
    end
  end

  // flit_ready of the last reset cycle belongs to the first link-cycle, which
  // is always of link 0
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flit_ready <= flit_ready[0];
    end else begin
      in_flit_ready <= flit_ready[slot_next_link];
    end
  end

  // ==========================================================================
  // CX stage registers
  // ==========================================================================
  logic       cx_valid;
  logic [1:0] cx_slot_link;
  logic [3:0] cx_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cx_link       <= 2'd0;
      cx_flit_ready <= 1'b0;
      cx_valid      <= 1'b0;
      cx_slot_link  <= 2'd0;
      cx_mask       <= 4'd0;
      cx_ready      <= 4'd0;
    end else begin
      cx_link       <= in_link;
      cx_flit_ready <= in_flit_ready;
      cx_valid      <= slot_valid;
      cx_slot_link  <= slot_link;
      cx_mask       <= slot_mask;
      cx_ready      <= slot_ready;
    end
  end

  assign cx_accept = cx_valid && cx_ready[cx_slot_link];

  // ==========================================================================
  // slot_ready
  // ==========================================================================
  // The slot count of the next cycle's link is projected exactly to the start
  // of that link-cycle. In 2 x8 its previous link-cycle is in CX and its count
  // is taken from the CX result. In x16 the IN link-cycle is also its own, with
  // a beat that is on the pins now, and the hazards say whether that link-cycle
  // could end without a protocol flit. A beat is granted only while the count
  // leaves room for one more whole beat that a retry request could strand.
  // The outcome is formed from internal signals for every beat the pins can
  // bring and for both hazard values. The pins only select among them, and
  // the keep attribute stops synthesis from folding the pins back into the
  // deep logic, so the port paths stay short.
  localparam int LIMIT = HELD_SLOTS - 1;

  // Room for a whole beat after the IN link-cycle, from the count at its start
  function automatic logic room_after(input logic [COUNT_WIDTH:0] start, input logic hazard,
                                      input logic accepted, input logic [2:0] beat);
    logic [COUNT_WIDTH+1:0] with_beat;
    logic [COUNT_WIDTH+1:0] projected;
    with_beat = {1'b0, start} + (COUNT_WIDTH+2)'(beat);
    if (!hazard && (with_beat >= (COUNT_WIDTH+2)'(4))) begin
      projected = with_beat - (COUNT_WIDTH+2)'(4);
    end else if (!hazard && !accepted && (start != '0) && (start < (COUNT_WIDTH+1)'(4))) begin
      projected = '0;
    end else begin
      projected = with_beat;
    end
    return projected <= (COUNT_WIDTH+2)'(LIMIT);
  endfunction

  logic [1:0]           target;
  logic                 follows_cx;
  logic                 follows_in;
  logic [COUNT_WIDTH:0] start_stalled;
  logic [COUNT_WIDTH:0] start_full;

  assign target        = slot_next_link;
  assign follows_cx    = cx_link == target;
  assign follows_in    = in_link == target;
  assign start_stalled = cx_slots_total;
  assign start_full    = cx_slots_total - (COUNT_WIDTH+1)'(4);

  // Beat cases: 0 no beat accepted, 1 to 5 a beat of 0 to 4 slots
  (* keep *) logic [5:0] room_quiet;
  (* keep *) logic [5:0] room_stalled;
  (* keep *) logic       room_other;
  (* keep *) logic       link_open;

  for (genvar c = 0; c < 6; c++) begin : gen_beat_case
    localparam logic       ACCEPTED = c != 0;
    localparam logic [2:0] BEAT     = (c == 0) ? 3'd0 : 3'(c - 1);
    logic clear;
    logic hazard;

    assign clear  = cx_take_full    ? room_after(start_full, 1'b0, ACCEPTED, BEAT)
                  : cx_take_partial ? room_after('0, 1'b0, ACCEPTED, BEAT)
                  :                   room_after(start_stalled, 1'b0, ACCEPTED, BEAT);
    assign hazard = cx_take_full    ? room_after(start_full, 1'b1, ACCEPTED, BEAT)
                  : cx_take_partial ? room_after('0, 1'b1, ACCEPTED, BEAT)
                  :                   room_after(start_stalled, 1'b1, ACCEPTED, BEAT);

    assign room_quiet[c]   = in_hazard ? hazard : clear;
    assign room_stalled[c] = hazard;
  end

  assign room_other = follows_cx ? (cx_take_full ? (start_full <= (COUNT_WIDTH+1)'(LIMIT))
                                                 : cx_take_partial || (start_stalled <= (COUNT_WIDTH+1)'(LIMIT)))
                                 : (occupancy[COUNT_WIDTH*target +: COUNT_WIDTH] <= COUNT_WIDTH'(LIMIT));
  assign link_open  = link_present[target] && link_enable[target];

  // Pins: the beat of this cycle and flit_ready of the next
  logic       accepted_now;
  logic [2:0] beat_now;
  logic [5:0] beat_case;
  logic       room_x16;
  logic       ready_next;

  assign accepted_now = slot_valid && slot_ready[slot_link];
  assign beat_now     = 3'({2'b00, slot_mask[0]} + {2'b00, slot_mask[1]} + {2'b00, slot_mask[2]} + {2'b00, slot_mask[3]});
  assign beat_case    = accepted_now ? (6'b000010 << beat_now) : 6'b000001;
  assign room_x16     = (beat_case & (in_hazard_event ? room_stalled : room_quiet)) != 6'b000000;
  assign ready_next   = link_open && flit_ready[target] && (follows_in ? room_x16 : room_other);

  logic [3:0] ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 4'b0000;
    end else begin
      ready_q <= ready_next ? (4'b0001 << target) : 4'b0000;
    end
  end

  // The register keeps its value into the first cycle of a core reset, where
  // the synchronized reset masks it, so that no beat is taken as the reset clears.
  assign slot_ready = rst ? 4'b0000 : ready_q;

endmodule
