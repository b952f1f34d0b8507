// ============================================================================
// ring_miter.sv  Miter of txll_ring against one of its mutants
// ============================================================================

module ring_miter (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  logic        gold_ring_out_valid,     gate_ring_out_valid;
  logic [47:0] gold_ring_out_data,      gate_ring_out_data;
  logic        gold_access_valid,       gate_access_valid;
  logic        gold_access_write,       gate_access_write;
  logic [7:0]  gold_access_address,     gate_access_address;
  logic [31:0] gold_access_write_data,  gate_access_write_data;

  txll_ring u_gold (
    .ring_clk, .ring_rst, .core_clk, .core_rst, .ring_in_valid, .ring_in_data,
    .ring_out_valid    (gold_ring_out_valid),
    .ring_out_data     (gold_ring_out_data),
    .access_valid      (gold_access_valid),
    .access_write      (gold_access_write),
    .access_address    (gold_access_address),
    .access_write_data (gold_access_write_data),
    .access_done, .access_error, .access_read_data
  );

  txll_ring_mutant u_gate (
    .ring_clk, .ring_rst, .core_clk, .core_rst, .ring_in_valid, .ring_in_data,
    .ring_out_valid    (gate_ring_out_valid),
    .ring_out_data     (gate_ring_out_data),
    .access_valid      (gate_access_valid),
    .access_write      (gate_access_write),
    .access_address    (gate_access_address),
    .access_write_data (gate_access_write_data),
    .access_done, .access_error, .access_read_data
  );

`ifndef FREE_CLOCKS
// Environment, from the interface specification (sections 2, 8.1 and 8.2), in
// steps of the solver's global clock:
// - core_clk toggles every step: one core_clk period (941 ps) is two steps;
// - ring_clk is asynchronous: each of its half periods lasts HALF_MIN to
//   HALF_MAX steps (5 to 6: a period of 4.7 to 5.6 ns, around the 5 ns of the
//   specification), with any phase and drift against core_clk;
// - core_rst (the synchronized core reset) changes only on a rising core_clk
//   and stays high for at least CORE_RESET_MIN steps (25 ns);
// - ring_rst (the synchronized ring reset) changes only on a rising ring_clk
//   and stays high for at least five rising ring_clk edges;
// - ring_in_valid and ring_in_data change only on a rising ring_clk, and
//   access_done, access_error and access_read_data only on a rising core_clk,
//   with any value.
  localparam int HALF_MIN       = 5;
  localparam int HALF_MAX       = 6;
  localparam int CORE_RESET_MIN = 54;

  logic        started = 1'b0;
  logic [3:0]  ring_half = 4'd0;         // steps since ring_clk last changed
  logic [6:0]  core_reset_len = 7'd0;    // steps core_rst has been high, saturating
  logic [2:0]  ring_reset_edges = 3'd0;  // rising ring_clk edges while ring_rst is high
  logic        core_clk_q, ring_clk_q, core_rst_q, ring_rst_q;
  logic        ring_in_valid_q, access_done_q, access_error_q;
  logic [47:0] ring_in_data_q;
  logic [31:0] access_read_data_q;

  wire core_rise = core_clk && !core_clk_q;
  wire ring_rise = ring_clk && !ring_clk_q;

  always @($global_clock) begin
    started            <= 1'b1;
    core_clk_q         <= core_clk;
    ring_clk_q         <= ring_clk;
    core_rst_q         <= core_rst;
    ring_rst_q         <= ring_rst;
    ring_in_valid_q    <= ring_in_valid;
    ring_in_data_q     <= ring_in_data;
    access_done_q      <= access_done;
    access_error_q     <= access_error;
    access_read_data_q <= access_read_data;
    ring_half          <= (ring_clk != ring_clk_q) ? 4'd1
                        : (ring_half == 4'd15 ? 4'd15 : ring_half + 4'd1);
    core_reset_len     <= !core_rst ? 7'd0
                        : (core_reset_len == 7'd127 ? 7'd127 : core_reset_len + 7'd1);
    if (!ring_rst)
      ring_reset_edges <= 3'd0;
    else if (ring_rise && ring_reset_edges != 3'd7)
      ring_reset_edges <= ring_reset_edges + 3'd1;
  end

  // The counters hold the values up to the previous step, so a change in this
  // step is judged against them.
  always_comb begin
    if (started) begin
      assume (core_clk != core_clk_q);
      if (ring_clk != ring_clk_q)
        assume (ring_half >= HALF_MIN);
      else
        assume (ring_half < HALF_MAX);
      if (core_rst != core_rst_q)
        assume (core_rise);
      if (!core_rst && core_rst_q)
        assume (core_reset_len >= CORE_RESET_MIN);
      if (ring_rst != ring_rst_q)
        assume (ring_rise);
      if (!ring_rst && ring_rst_q)
        assume (ring_reset_edges >= 3'd5);
      if (!ring_rise)
        assume (ring_in_valid == ring_in_valid_q && ring_in_data == ring_in_data_q);
      if (!core_rise)
        assume (access_done == access_done_q && access_error == access_error_q
                && access_read_data == access_read_data_q);
    end
  end
`endif

`ifdef CSR_DONE
// access_done as txll_csr drives it: the access_valid of the previous core_clk
// cycle, cleared by the core reset. Both copies see the same access_done, so it
// follows the gold copy, which is exact until the first difference.
  logic core_clk_d, core_rst_d, access_valid_d;

  always @($global_clock) begin
    core_clk_d     <= core_clk;
    core_rst_d     <= core_rst;
    access_valid_d <= gold_access_valid;
  end

  always_comb begin
    if (core_clk && !core_clk_d)
      assume (access_done == (!core_rst_d && access_valid_d));
  end
`endif

`ifdef CSR_DATA
// access_error and access_read_data as txll_csr drives them: loaded at a rising
// core_clk only when access_valid was high before it, held otherwise.
  logic core_clk_e, access_valid_e, access_error_e;
  logic [31:0] access_read_data_e;

  always @($global_clock) begin
    core_clk_e         <= core_clk;
    access_valid_e     <= gold_access_valid;
    access_error_e     <= access_error;
    access_read_data_e <= access_read_data;
  end

  always_comb begin
    if (core_clk && !core_clk_e && !access_valid_e)
      assume (access_error == access_error_e && access_read_data == access_read_data_e);
  end
`endif

  always_comb begin
    assert (gold_ring_out_valid == gate_ring_out_valid);
    assert (gold_ring_out_data == gate_ring_out_data);
    assert (gold_access_valid == gate_access_valid);
    assert (gold_access_write == gate_access_write);
    assert (gold_access_address == gate_access_address);
    assert (gold_access_write_data == gate_access_write_data);
  end

endmodule
