// ============================================================================
// txll_retry.sv  Acknowledgment, retry and replay controller
// ============================================================================

module txll_retry (
  input  logic        clk,
  input  logic        rst,
  input  logic        mode_clear,
  input  logic [1:0]  mode,
  input  logic [3:0]  link_enable,
  input  logic [3:0]  link_present,
  input  logic [9:0]  ack_threshold,
  input  logic [9:0]  credit_threshold,

  // Receive events
  input  logic [23:0] rx_event,

  // IN stage
  input  logic        same_link,
  input  logic [1:0]  in_link,
  input  logic        in_flit_ready,
  output logic        in_hazard,
  output logic        in_hazard_event,

  // CX stage
  input  logic [1:0]  cx_link,
  input  logic        cx_flit_ready,
  output logic        cx_replay_now,
  output logic        cx_replay_read,
  output logic        cx_replay_mark,
  output logic [8:0]  cx_read_entry,
  output logic        cx_retry_request,
  output logic [9:0]  cx_retry_sequence,
  output logic        cx_credit_due,
  output logic        cx_credit_pending,
  output logic [9:0]  cx_credit_acks,
  output logic [9:0]  cx_credit_count,
  output logic        cx_room,
  output logic [8:0]  cx_write_entry,
  input  logic        cx_take_replay,
  input  logic        cx_take_retry_request,
  input  logic        cx_take_credit,
  input  logic        cx_take_numbered,

  // Status
  output logic [3:0]  region_empty,
  output logic [3:0]  replay_active,
  output logic        links_quiet,
  output logic        ack_discarded,
  output logic        retry_discarded,
  output logic        event_dropped,
  output logic [3:0]  replay_started
);

  localparam logic [2:0] KIND_ACK      = 3'd1;
  localparam logic [2:0] KIND_RETRY_RX = 3'd2;
  localparam logic [2:0] KIND_RETRY_TX = 3'd3;
  localparam logic [2:0] KIND_CREDIT   = 3'd4;

  // ==========================================================================
  // Regions
  // ==========================================================================
  function automatic logic [9:0] region_size(input logic [1:0] region_mode, input logic [1:0] link);
    case (region_mode)
      2'd0:    return 10'd512;
      2'd1:    return 10'd256;
      2'd2:    return (link == 2'd0) ? 10'd256 : 10'd128;
      default: return 10'd128;
    endcase
  endfunction

  // Region base plus the sequence number modulo the region size
  function automatic logic [8:0] region_entry(input logic [1:0] region_mode, input logic [1:0] link,
                                              input logic [8:0] number);
    logic [8:0] index_mask;
    index_mask = 9'(region_size(region_mode, link) - 10'd1);
    return ({link, 7'd0} & ~index_mask) | (number & index_mask);
  endfunction

  function automatic logic [9:0] saturate(input logic [10:0] value);
    return value[10] ? 10'h3FF : value[9:0];
  endfunction

  // ==========================================================================
  // Per-link state
  // ==========================================================================
  logic [3:0][9:0] write_sequence;
  logic [3:0][9:0] ack_sequence;
  logic [3:0][9:0] outstanding;
  logic [3:0]      replay_on;
  logic [3:0][9:0] replay_sequence;
  logic [3:0]      send_valid;
  logic [3:0][9:0] send_sequence;
  logic [3:0][9:0] pending_acks;
  logic [3:0][9:0] pending_credits;
  logic [3:0][9:0] received_acks;
  logic [3:0]      received_retry;
  logic [3:0][9:0] received_sequence;
  logic [3:0]      region_idle;

  // ==========================================================================
  // IN: event register and drop rules
  // ==========================================================================
  // The drop rules, and whether the event is for the link that enters CX next,
  // are decided from the pins and registered with the event, which keeps them
  // off the CX paths. The state they read is the one the next edge will hold.
  logic [23:0] event_q;
  logic        event_drop;
  logic        ack_event;
  logic        retry_event;
  logic        send_event;
  logic        credit_event;
  logic        pin_take;
  logic [2:0]  pin_kind;
  logic [1:0]  pin_link;
  logic        pin_known;
  logic        pin_drop;
  logic [3:0]  region_idle_next;

  assign pin_kind  = rx_event[23:21];
  assign pin_link  = rx_event[20:19];
  assign pin_known = (pin_kind != 3'd0) && (pin_kind <= KIND_CREDIT);
  assign pin_drop  = (pin_kind != 3'd0)
                     && (!pin_known || !link_present[pin_link]
                         || (!link_enable[pin_link] && ((pin_kind >= KIND_RETRY_TX) || region_idle_next[pin_link])));

  assign pin_take = pin_known && !pin_drop && (pin_link == in_link);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q      <= '0;
      event_drop   <= 1'b0;
      ack_event    <= 1'b0;
      retry_event  <= 1'b0;
      send_event   <= 1'b0;
      credit_event <= 1'b0;
    end else begin
      event_q      <= rx_event;
      event_drop   <= pin_drop;
      ack_event    <= pin_take && (pin_kind == KIND_ACK);
      retry_event  <= pin_take && (pin_kind == KIND_RETRY_RX);
      send_event   <= pin_take && (pin_kind == KIND_RETRY_TX);
      credit_event <= pin_take && (pin_kind == KIND_CREDIT);
    end
  end

  logic [2:0] event_kind;
  logic [1:0] event_link;
  logic [9:0] event_number;
  logic [8:0] event_acks;
  logic [8:0] event_credits;
  logic       event_known;
  logic       event_take;
  logic       take_ack;
  logic       take_retry_rx;
  logic       take_retry_tx;
  logic       take_credit;

  assign event_kind    = event_q[23:21];
  assign event_link    = event_q[20:19];
  assign event_number  = event_q[9:0];
  assign event_acks    = event_q[8:0];
  assign event_credits = event_q[17:9];

  assign event_known = (event_kind != 3'd0) && (event_kind <= KIND_CREDIT);
  assign event_take  = event_known && !event_drop;

  assign take_ack      = event_take && (event_kind == KIND_ACK);
  assign take_retry_rx = event_take && (event_kind == KIND_RETRY_RX);
  assign take_retry_tx = event_take && (event_kind == KIND_RETRY_TX);
  assign take_credit   = event_take && (event_kind == KIND_CREDIT);

  // ==========================================================================
  // Event accumulated into the state of its link
  // ==========================================================================
  logic [9:0] gathered_acks;
  logic [9:0] gathered_pending_acks;
  logic [9:0] gathered_pending_credits;

  assign gathered_acks            = saturate({1'b0, received_acks[event_link]} + {1'b0, event_number});
  assign gathered_pending_acks    = saturate({1'b0, pending_acks[event_link]} + {2'b00, event_acks});
  assign gathered_pending_credits = saturate({1'b0, pending_credits[event_link]} + {2'b00, event_credits});

  // ==========================================================================
  // IN: state of the next CX link, read into a register
  // ==========================================================================
  // In x16 the next link-cycle is of the same link, so the CX result is taken
  // straight back; otherwise the link's store, with this cycle's event added.
  logic              view_event;
  logic [9:0]        view_outstanding;
  logic [9:0]        view_received_acks;
  logic              view_received_retry;
  logic [9:0]        view_received_sequence;
  logic              view_send_valid;
  logic [9:0]        view_send_sequence;
  logic [9:0]        view_pending_acks;
  logic [9:0]        view_pending_credits;

  assign view_event             = event_take && (event_link == in_link);
  assign view_outstanding       = outstanding[in_link];
  assign view_received_acks     = (view_event && take_ack) ? gathered_acks : received_acks[in_link];
  assign view_received_retry    = (view_event && take_retry_rx) || received_retry[in_link];
  assign view_received_sequence = (view_event && take_retry_rx) ? event_number : received_sequence[in_link];
  assign view_send_valid        = (view_event && take_retry_tx) || send_valid[in_link];
  assign view_send_sequence     = (view_event && take_retry_tx) ? event_number : send_sequence[in_link];
  assign view_pending_acks      = (view_event && take_credit) ? gathered_pending_acks : pending_acks[in_link];
  assign view_pending_credits   = (view_event && take_credit) ? gathered_pending_credits : pending_credits[in_link];

  logic [9:0]  now_write;
  logic [9:0]  now_ack;
  logic [9:0]  now_outstanding;
  logic [11:0] now_headroom;
  logic        now_replay_on;
  logic [9:0]  now_replay_sequence;
  logic        now_send_valid;
  logic [9:0]  now_send_sequence;
  logic [9:0]  now_pending_acks;
  logic [9:0]  now_pending_credits;
  logic [9:0]  now_received_acks;
  logic        now_received_retry;
  logic [9:0]  now_received_sequence;

  logic [9:0]  next_write;
  logic [9:0]  next_ack;
  logic [9:0]  next_outstanding;
  logic [11:0] next_headroom;
  logic        next_replay_on;
  logic [9:0]  next_replay_sequence;
  logic        next_send_valid;
  logic [9:0]  next_send_sequence;
  logic [9:0]  next_pending_acks;
  logic [9:0]  next_pending_credits;
  logic [9:0]  next_received_acks;
  logic        next_received_retry;
  logic [9:0]  next_received_sequence;

  always_ff @(posedge clk) begin
    if (rst || mode_clear) begin
      now_write             <= '0;
      now_ack               <= '0;
      now_outstanding       <= '0;
      now_headroom          <= '0;
      now_replay_on         <= 1'b0;
      now_replay_sequence   <= '0;
      now_send_valid        <= 1'b0;
      now_send_sequence     <= '0;
      now_pending_acks      <= '0;
      now_pending_credits   <= '0;
      now_received_acks     <= '0;
      now_received_retry    <= 1'b0;
      now_received_sequence <= '0;
    end else if (same_link) begin
      now_write             <= next_write;
      now_ack               <= next_ack;
      now_outstanding       <= next_outstanding;
      now_headroom          <= next_headroom;
      now_replay_on         <= next_replay_on;
      now_replay_sequence   <= next_replay_sequence;
      now_send_valid        <= next_send_valid;
      now_send_sequence     <= next_send_sequence;
      now_pending_acks      <= next_pending_acks;
      now_pending_credits   <= next_pending_credits;
      now_received_acks     <= next_received_acks;
      now_received_retry    <= next_received_retry;
      now_received_sequence <= next_received_sequence;
    end else begin
      now_write             <= write_sequence[in_link];
      now_ack               <= ack_sequence[in_link];
      now_outstanding       <= view_outstanding;
      now_headroom          <= {2'b00, view_outstanding} - {2'b00, view_received_acks};
      now_replay_on         <= replay_on[in_link];
      now_replay_sequence   <= replay_sequence[in_link];
      now_send_valid        <= view_send_valid;
      now_send_sequence     <= view_send_sequence;
      now_pending_acks      <= view_pending_acks;
      now_pending_credits   <= view_pending_credits;
      now_received_acks     <= view_received_acks;
      now_received_retry    <= view_received_retry;
      now_received_sequence <= view_received_sequence;
    end
  end

  // ==========================================================================
  // CX: this cycle's event for the CX link
  // ==========================================================================
  logic       apply;
  logic [9:0] size_now;

  // A link-cycle that flit_ready stalled applies no event, the events wait
  assign apply    = cx_flit_ready;
  assign size_now = region_size(mode, cx_link);

  // ==========================================================================
  // CX: acknowledgments received
  // ==========================================================================
  // The headroom is the outstanding count less the acks already gathered, so a
  // fresh ack needs one subtraction to tell whether the total fits. The sums
  // use the raw payload, and whether the event counts is selected last.
  logic [11:0] headroom_taken;
  logic [10:0] ack_total_taken;
  logic [11:0] headroom_left;
  logic        ack_fits;
  logic [10:0] ack_total;
  logic        ack_any;
  logic [9:0]  outstanding_acked;
  logic [9:0]  ack_moved;

  assign headroom_taken  = now_headroom - {2'b00, event_number};
  assign ack_total_taken = {1'b0, now_received_acks} + {1'b0, event_number};

  // A negative headroom is kept as it is. Further acks while the link is stalled
  // would otherwise wrap it past -2048 and make an excess total look as if it fits.
  assign headroom_left = (ack_event && !now_headroom[11]) ? headroom_taken : now_headroom;
  assign ack_fits      = !headroom_left[11];
  assign ack_total     = ack_event ? ack_total_taken : {1'b0, now_received_acks};
  assign ack_any       = ack_total != 11'd0;

  assign outstanding_acked = ack_fits ? headroom_left[9:0] : now_outstanding;
  assign ack_moved         = ack_fits ? (now_ack + ack_total[9:0]) : now_ack;

  // ==========================================================================
  // CX: retry request received, checked against the window after the acks
  // ==========================================================================
  logic       retry_valid;
  logic [9:0] retry_number;
  logic [9:0] retry_distance;
  logic       retry_good;
  logic       retry_at_write;

  assign retry_valid    = retry_event || now_received_retry;
  assign retry_number   = retry_event ? event_number : now_received_sequence;
  assign retry_distance = retry_number - now_ack;
  assign retry_good     = retry_valid && (retry_distance <= now_outstanding)
                          && (!ack_fits || ({1'b0, retry_distance} >= ack_total));
  assign retry_at_write = retry_number == now_write;

  // ==========================================================================
  // CX: replay
  // ==========================================================================
  logic [9:0] retry_after;
  logic [9:0] replay_after;
  logic       replay_continues;

  assign cx_replay_now  = retry_good || now_replay_on;
  assign cx_replay_read = retry_good ? !retry_at_write : now_replay_on;
  assign cx_replay_mark = retry_good;
  assign cx_read_entry  = region_entry(mode, cx_link, retry_good ? retry_number[8:0] : now_replay_sequence[8:0]);

  assign retry_after      = retry_number + 10'd1;
  assign replay_after     = now_replay_sequence + 10'd1;
  assign replay_continues = retry_good ? (retry_after != now_write) : (replay_after != now_write);

  // ==========================================================================
  // CX: retry request to send
  // ==========================================================================
  logic send_now;

  assign send_now          = send_event || now_send_valid;
  assign cx_retry_sequence = send_event ? event_number : now_send_sequence;
  assign cx_retry_request  = send_now && link_enable[cx_link];

  // ==========================================================================
  // CX: credits and acknowledgments to return
  // ==========================================================================
  logic [9:0]  next_ack_limit;
  logic [9:0]  next_credit_limit;
  logic [9:0]  ack_limit;
  logic [9:0]  credit_limit;
  logic [10:0] acks_sum_taken;
  logic [10:0] credits_sum_taken;
  logic [10:0] acks_sum;
  logic [10:0] credits_sum;
  logic        acks_due;
  logic        credits_due;
  logic        acks_nonzero;
  logic        credits_nonzero;

  // A threshold of zero acts as one, so a zero count is never due
  assign next_ack_limit    = (ack_threshold == 10'd0) ? 10'd1 : ack_threshold;
  assign next_credit_limit = (credit_threshold == 10'd0) ? 10'd1 : credit_threshold;

  // CX decides with the limits of the cycle before, the ones that the slot_ready
  // projection of that cycle used for this link-cycle. A THRESHOLD write between
  // the two would otherwise turn a projected protocol flit into a credit flit.
  // The reset value is that of THRESHOLD.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_limit    <= 10'h010;
      credit_limit <= 10'h010;
    end else begin
      ack_limit    <= next_ack_limit;
      credit_limit <= next_credit_limit;
    end
  end

  assign acks_sum_taken    = {1'b0, now_pending_acks} + {2'b00, event_acks};
  assign credits_sum_taken = {1'b0, now_pending_credits} + {2'b00, event_credits};
  assign acks_sum          = credit_event ? acks_sum_taken : {1'b0, now_pending_acks};
  assign credits_sum       = credit_event ? credits_sum_taken : {1'b0, now_pending_credits};

  assign acks_due        = acks_sum >= {1'b0, ack_limit};
  assign credits_due     = credits_sum >= {1'b0, credit_limit};
  assign acks_nonzero    = acks_sum != 11'd0;
  assign credits_nonzero = credits_sum != 11'd0;

  assign cx_credit_acks  = saturate(acks_sum);
  assign cx_credit_count = saturate(credits_sum);

  // ==========================================================================
  // CX: room in the region after the acks
  // ==========================================================================
  logic room_plain;
  logic room_protocol;
  logic room_last;
  logic credit_room;

  // Acks only add room, so the count before them decides in most cycles and
  // the subtraction result is needed only near a full region
  assign room_plain    = now_outstanding <= size_now - 10'd2;
  assign room_protocol = room_plain || (ack_fits && (headroom_left[9:0] <= size_now - 10'd2));
  assign room_last     = (now_outstanding <= size_now - 10'd1) || (ack_fits && (headroom_left[9:0] <= size_now - 10'd1));
  assign credit_room   = acks_nonzero ? room_last : room_protocol;

  assign cx_room           = room_protocol;
  assign cx_credit_due     = link_enable[cx_link] && credit_room && (acks_due || credits_due);
  assign cx_credit_pending = link_enable[cx_link] && credit_room && (acks_nonzero || credits_nonzero);
  assign cx_write_entry    = region_entry(mode, cx_link, now_write[8:0]);

  // ==========================================================================
  // CX: next state of the link-cycle's link
  // ==========================================================================
  // Each value is formed for both outcomes of the late flit decision and
  // selected at the end.
  logic [9:0] write_after;
  logic [9:0] outstanding_plus;
  logic [9:0] acks_gathered;

  // A replay in progress stays on over a link-cycle that sends a retry request.
  // The late retry_good selects last, as in the replay start itself.
  logic replay_kept;

  assign replay_kept      = now_replay_on && (cx_retry_request || (replay_after != now_write));
  assign write_after      = now_write + 10'd1;
  assign outstanding_plus = outstanding_acked + 10'd1;
  assign acks_gathered    = saturate(ack_total);

  always_comb begin
    next_write             = now_write;
    next_ack               = now_ack;
    next_outstanding       = now_outstanding;
    next_replay_on         = now_replay_on;
    next_replay_sequence   = now_replay_sequence;
    next_received_acks     = acks_gathered;
    next_received_retry    = retry_valid;
    next_received_sequence = retry_number;
    next_headroom          = headroom_left;
    if (apply) begin
      next_write             = cx_take_numbered ? write_after : now_write;
      next_ack               = ack_moved;
      next_outstanding       = cx_take_numbered ? outstanding_plus : outstanding_acked;
      next_replay_on         = retry_good ? (!retry_at_write && replay_continues) : replay_kept;
      next_received_acks     = 10'd0;
      next_received_retry    = 1'b0;
      next_headroom          = {2'b00, next_outstanding};
      if (cx_take_replay && cx_replay_read) begin
        next_replay_sequence = retry_good ? retry_after : replay_after;
      end
    end
  end

  // Region empty with no replay pending, kept as a flag so that the drop rules
  // of the next event need no compare
  logic next_region_idle;

  assign next_region_idle = (apply ? (!cx_take_numbered && (outstanding_acked == 10'd0)) : (now_outstanding == 10'd0))
                            && !next_replay_on && !next_received_retry;

  assign next_send_valid      = send_now && !cx_take_retry_request;
  assign next_send_sequence   = cx_retry_sequence;
  assign next_pending_acks    = cx_take_credit ? 10'd0 : cx_credit_acks;
  assign next_pending_credits = cx_take_credit ? 10'd0 : cx_credit_count;

  // ==========================================================================
  // Store update
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst || mode_clear) begin
      write_sequence    <= '0;
      ack_sequence      <= '0;
      outstanding       <= '0;
      replay_on         <= '0;
      replay_sequence   <= '0;
      send_valid        <= '0;
      send_sequence     <= '0;
      pending_acks      <= '0;
      pending_credits   <= '0;
      received_acks     <= '0;
      received_retry    <= '0;
      received_sequence <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (2'(link) == cx_link) begin
          write_sequence[link]    <= next_write;
          ack_sequence[link]      <= next_ack;
          outstanding[link]       <= next_outstanding;
          replay_on[link]         <= next_replay_on;
          replay_sequence[link]   <= next_replay_sequence;
          send_valid[link]        <= next_send_valid;
          send_sequence[link]     <= next_send_sequence;
          pending_acks[link]      <= next_pending_acks;
          pending_credits[link]   <= next_pending_credits;
          received_acks[link]     <= next_received_acks;
          received_retry[link]    <= next_received_retry;
          received_sequence[link] <= next_received_sequence;
        end else if (event_take && (2'(link) == event_link)) begin
          if (take_ack) begin
            received_acks[link] <= gathered_acks;
          end
          if (take_retry_rx) begin
            received_retry[link]    <= 1'b1;
            received_sequence[link] <= event_number;
          end
          if (take_retry_tx) begin
            send_valid[link]    <= 1'b1;
            send_sequence[link] <= event_number;
          end
          if (take_credit) begin
            pending_acks[link]    <= gathered_pending_acks;
            pending_credits[link] <= gathered_pending_credits;
          end
        end
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      if (2'(link) == cx_link) begin
        region_idle_next[link] = next_region_idle;
      end else if (take_retry_rx && (2'(link) == event_link)) begin
        region_idle_next[link] = 1'b0;
      end else begin
        region_idle_next[link] = region_idle[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || mode_clear) begin
      region_idle <= 4'b1111;
    end else begin
      region_idle <= region_idle_next;
    end
  end

  // ==========================================================================
  // IN: hazard of the next link-cycle of the CX link
  // ==========================================================================
  // Used in x16, where the IN link-cycle follows the CX one on the same link.
  // The IN link-cycle may end without a protocol flit if flit_ready stalled it,
  // if the state after the CX link-cycle holds a replay, a retry request or a
  // due credit flit, if the region lacks room, or if this cycle's event asks
  // for a retry or makes a credit flit due.
  logic        pin_here;
  logic        pin_retry;
  logic        pin_ack;
  logic [8:0]  pin_acks;
  logic [8:0]  pin_credits;
  logic        pin_credit;
  logic [11:0] acks_need;
  logic [11:0] credits_need;

  assign pin_here    = pin_link == in_link;
  assign pin_retry   = pin_here && ((pin_kind == KIND_RETRY_RX) || (pin_kind == KIND_RETRY_TX));
  assign pin_ack     = pin_here && (pin_kind == KIND_ACK);
  assign pin_credit  = pin_here && (pin_kind == KIND_CREDIT);
  assign pin_acks    = rx_event[8:0];
  assign pin_credits = rx_event[17:9];

  // Margins to the thresholds are formed from registers; only a compare follows the pins
  assign acks_need    = {2'b00, next_ack_limit} - {1'b0, acks_sum};
  assign credits_need = {2'b00, next_credit_limit} - {1'b0, credits_sum};

  // The part that follows the pins is kept apart, so that it meets the rest
  // only in the last select of slot_ready, and the pins meet only a compare.
  // A margin at or below zero makes the count due already, which the state
  // part covers.
  logic                   acks_due_next;
  logic                   credits_due_next;
  (* keep *) logic [10:0] acks_left;
  (* keep *) logic [10:0] credits_left;
  logic                   acks_reach;
  logic                   credits_reach;
  logic retry_held;
  logic room_next;

  assign acks_due_next    = !cx_take_credit && (acks_need[11] || (acks_need[10:0] == 11'd0));
  assign credits_due_next = !cx_take_credit && (credits_need[11] || (credits_need[10:0] == 11'd0));
  assign acks_left        = cx_take_credit ? {1'b0, next_ack_limit} : acks_need[10:0];
  assign credits_left     = cx_take_credit ? {1'b0, next_credit_limit} : credits_need[10:0];
  assign acks_reach       = {2'b00, pin_acks} >= acks_left;
  assign credits_reach    = {2'b00, pin_credits} >= credits_left;

  // A retry request held over a stalled link-cycle meets the same window next
  // time. An ack arriving now can change that either way, because an ack total
  // above the outstanding count is discarded and then leaves the window as it was.
  assign retry_held = !apply && retry_good;

  logic room_after_numbered;

  assign room_after_numbered = (now_outstanding <= size_now - 10'd3) || (ack_fits && (headroom_left[9:0] <= size_now - 10'd3));
  assign room_next           = cx_take_numbered ? room_after_numbered : room_protocol;

  assign in_hazard = !in_flit_ready || next_replay_on || retry_held || next_send_valid
                     || acks_due_next || credits_due_next || !room_next;

  // Over a stalled link-cycle an ack on the pins can push the gathered total past
  // the outstanding count, which discards the acks that the room relied on.
  assign in_hazard_event = pin_retry || (pin_ack && !apply && (retry_valid || !room_plain))
                           || (pin_credit && (acks_reach || credits_reach));

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_discarded   <= 1'b0;
      retry_discarded <= 1'b0;
      event_dropped   <= 1'b0;
      replay_started  <= 4'b0000;
    end else begin
      ack_discarded   <= apply && ack_any && !ack_fits;
      retry_discarded <= apply && retry_valid && !retry_good;
      event_dropped   <= event_drop;
      replay_started  <= (apply && retry_good && !retry_at_write) ? (4'b0001 << cx_link) : 4'b0000;
    end
  end

  always_comb begin
    links_quiet = 1'b1;
    for (int link = 0; link < 4; link++) begin
      region_empty[link]  = outstanding[link] == 10'd0;
      replay_active[link] = replay_on[link] || received_retry[link];
      if (send_valid[link] || replay_active[link] || (received_acks[link] != 10'd0)
          || (pending_acks[link] != 10'd0) || (pending_credits[link] != 10'd0)) begin
        links_quiet = 1'b0;
      end
    end
  end

endmodule
