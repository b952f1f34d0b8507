// ============================================================================
// txll_rbuf.sv  Retry buffer of two banks of four SRAMs
// ============================================================================

module txll_rbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // PK stage command
  input  logic         pk_store,
  input  logic         pk_load,
  input  logic [8:0]   pk_entry,

  // RB stage write data
  input  logic [511:0] write_data,

  // SL stage read data
  output logic [511:0] read_data
);

  // ==========================================================================
  // Command register, sampled by the macros at the end of RB
  // ==========================================================================
  logic [1:0] command_enable;
  logic       command_write;
  logic [7:0] command_address;
  logic [1:0] bank_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_enable  <= 2'b00;
      command_write   <= 1'b0;
      command_address <= 8'd0;
      bank_select     <= 2'b00;
    end else begin
      command_enable  <= (pk_store || pk_load) ? (pk_entry[8] ? 2'b10 : 2'b01) : 2'b00;
      command_write   <= pk_store;
      command_address <= pk_entry[7:0];
      bank_select     <= command_write ? 2'b00 : command_enable;
    end
  end

  // ==========================================================================
  // Macros: bank b holds entries 256b to 256b+255, macro j holds slot j
  // ==========================================================================
  logic [1:0][511:0] bank_data;

  // Each macro has a clock gate of its own at its clock pin, opened in the
  // cycle before the edge on which its bank is accessed. The macro draws its
  // clock-pin energy on every edge, chip enable or not.
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar j = 0; j < 4; j++) begin : gen_slot
      logic macro_clk;

      txll_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (command_enable[b]),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
      );

      txll_sram u_sram (
        .clk          (macro_clk),
        .chip_enable  (command_enable[b]),
        .write_enable (command_write),
        .address      (command_address),
        .write_data   (write_data[128*j +: 128]),
        .read_data    (bank_data[b][128*j +: 128])
      );
    end
  end

  // ==========================================================================
  // RD: bank mux into the read register
  // ==========================================================================
  logic         read_enable;
  logic         read_clk;
  logic [511:0] read_q;

  // Loaded only on a buffer read, and in reset so that it leaves reset at zero.
  // The SL select masks it in every other cycle.
  assign read_enable = bank_select[0] || bank_select[1] || rst;

  txll_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= ({512{bank_select[0]}} & bank_data[0]) | ({512{bank_select[1]}} & bank_data[1]);
  end

  assign read_data = read_q;

endmodule
