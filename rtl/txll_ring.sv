// ============================================================================
// txll_ring.sv  Ring node and register access crossing
// ============================================================================

module txll_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  // Handshake between the domains
  logic        request;
  logic        acknowledge;
  logic        core_response_error;
  logic [31:0] core_response_data;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // The synchronizers of the crossing have no reset, so that each view keeps
  // following the other domain through a reset of its own domain.
  logic core_reset_seen;
  logic acknowledge_seen;

  txll_sync #(.WIDTH(1)) u_core_reset_view (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_reset_seen)
  );

  txll_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Beat decode
  logic [3:0]  in_hop;
  logic        in_response;
  logic        in_write;
  logic [7:0]  in_address;
  logic [43:0] in_fields;
  logic        in_here;
  logic        holding;
  logic        response_ready;
  logic        consume;
  logic        send;

  assign in_hop      = ring_in_data[47:44];
  assign in_response = ring_in_data[43];
  assign in_write    = ring_in_data[42];
  assign in_address  = ring_in_data[39:32];
  assign in_fields   = ring_in_data[43:0];
  assign in_here     = ring_in_valid & ~in_response & (in_hop == 4'd0);
  assign consume     = in_here & ~holding & ~ring_rst;
  assign send        = ~ring_in_valid & holding & response_ready;

  // Held request and its response
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        response_error;
  logic        abort;
  logic        capture;

  assign abort   = holding & core_reset_seen & ~send;
  assign capture = holding & ~response_ready & request & acknowledge_seen & ~core_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      holding        <= 1'b0;
      response_ready <= 1'b0;
      request        <= 1'b0;
    end else begin
      holding        <= consume | (holding & ~send);
      response_ready <= holding & ~send & (response_ready | abort | capture);
      request        <= holding & ~response_ready & ~core_reset_seen & ~acknowledge_seen;
    end
  end

  // held_data carries the write data to the core, then the response data back
  always_ff @(posedge ring_clk) begin
    if (consume) begin
      held_write   <= in_write;
      held_address <= in_address;
      held_data    <= ring_in_data[31:0];
    end else if (abort) begin
      held_data      <= 32'h0000_0000;
      response_error <= 1'b1;
    end else if (capture) begin
      held_data      <= core_response_data;
      response_error <= core_response_error;
    end
  end

  // Outgoing beat
  logic        out_valid_next;
  logic [47:0] out_data_next;

  always_comb begin
    out_valid_next = 1'b0;
    out_data_next  = 48'h0;
    if (ring_in_valid) begin
      if (in_response) begin
        out_valid_next = 1'b1;
        out_data_next  = {(in_hop == 4'd15) ? 4'd15 : in_hop + 4'd1, in_fields};
      end else if (in_hop != 4'd0) begin
        out_valid_next = 1'b1;
        out_data_next  = {in_hop - 4'd1, in_fields};
      end else if (holding) begin
        out_valid_next = 1'b1;
        out_data_next  = {4'd0, 1'b1, in_write, 1'b1, 1'b0, in_address, 32'h0000_0000};
      end
    end else if (send) begin
      out_valid_next = 1'b1;
      out_data_next  = {4'd0, 1'b1, held_write, response_error, 1'b0, held_address, held_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 48'h0;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_data  <= out_data_next;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_seen;
  logic ring_reset_seen;

  // The request takes two stages more than the ring reset view. Both can rise
  // at one ring_clk edge, and the core side must see the reset no later than
  // the request (wire skew under one core_clk period, and one edge more in
  // either synchronizer).
  txll_sync #(.WIDTH(1), .STAGES(4)) u_request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  txll_sync #(.WIDTH(1)) u_ring_reset_view (
    .clk (core_clk),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_reset_seen)
  );

  // Request state
  logic request_taken;
  logic waiting;
  logic issue;
  logic answer;

  assign issue  = request_seen & ~request_taken & ~ring_reset_seen;
  assign answer = access_done & waiting & request_seen;

  // Either reset marks the request as taken, so only a request raised after
  // both resets is executed. A request raised before a core reset is answered
  // with an error by the ring side once it sees the reset.
  always_ff @(posedge core_clk) begin
    if (core_rst | ring_reset_seen) begin
      access_valid  <= 1'b0;
      request_taken <= 1'b1;
      waiting       <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      access_valid  <= issue;
      request_taken <= issue | (request_taken & request_seen);
      waiting       <= issue | (waiting & ~access_done);
      acknowledge   <= answer | (acknowledge & request_seen);
    end
  end

  // Held request fields are stable while request is high
  always_ff @(posedge core_clk) begin
    if (issue) begin
      access_write      <= held_write;
      access_address    <= held_address;
      access_write_data <= held_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (answer) begin
      core_response_error <= access_error;
      core_response_data  <= access_read_data;
    end
  end

endmodule
