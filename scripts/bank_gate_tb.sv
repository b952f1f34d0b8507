// ============================================================================
// bank_gate_tb.sv  Retry buffer clock gates against accesses and data
// ============================================================================
`timescale 1ps/1ps

module bank_gate_tb;

  localparam int CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         pk_store = 1'b0;
  logic         pk_load = 1'b0;
  logic [8:0]   pk_entry = '0;
  logic [511:0] write_data = '0;
  logic [511:0] read_data;

  txll_rbuf u_rbuf (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .pk_store   (pk_store),
    .pk_load    (pk_load),
    .pk_entry   (pk_entry),
    .write_data (write_data),
    .read_data  (read_data)
  );

  always #470 clk = ~clk;

  // ==========================================================================
  // Reference
  // ==========================================================================
  // A store in PK writes its RB data at the end of RB. A load in PK returns
  // its entry in SL, two cycles later.
  logic [511:0] memory [512];
  logic [511:0] written [512];
  logic [2:0]   load_valid;
  logic [8:0]   load_entry [3];
  logic [511:0] expected [3];
  bit           expected_known [3];
  bit           checking = 1'b0;
  logic         store_rb;
  logic [8:0]   store_entry_rb;
  int           errors = 0;
  int           edges [2][4];
  int           accesses [2];
  int           shift_only [2];
  int           reads_checked = 0;
  bit           access_cycle [2];

  function automatic logic [511:0] random_flit();
    logic [511:0] flit;
    for (int word = 0; word < 16; word++) begin
      flit[32*word +: 32] = $urandom;
    end
    return flit;
  endfunction

  // ==========================================================================
  // Gate checks, just after each rising edge
  // ==========================================================================
  // A macro's clock must rise exactly in the cycles in which its bank is
  // accessed, and in every cycle of scan shift.
  always @(posedge clk) begin
    bit expected_read;
    for (int bank = 0; bank < 2; bank++) begin
      access_cycle[bank] = u_rbuf.command_enable[bank];
    end
    expected_read = u_rbuf.bank_select[0] || u_rbuf.bank_select[1] || rst || scan_en;
    #20;
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic macro_clk;
        case ({bank[0], slot[1:0]})
          3'b000: macro_clk = u_rbuf.gen_bank[0].gen_slot[0].macro_clk;
          3'b001: macro_clk = u_rbuf.gen_bank[0].gen_slot[1].macro_clk;
          3'b010: macro_clk = u_rbuf.gen_bank[0].gen_slot[2].macro_clk;
          3'b011: macro_clk = u_rbuf.gen_bank[0].gen_slot[3].macro_clk;
          3'b100: macro_clk = u_rbuf.gen_bank[1].gen_slot[0].macro_clk;
          3'b101: macro_clk = u_rbuf.gen_bank[1].gen_slot[1].macro_clk;
          3'b110: macro_clk = u_rbuf.gen_bank[1].gen_slot[2].macro_clk;
          default: macro_clk = u_rbuf.gen_bank[1].gen_slot[3].macro_clk;
        endcase
        if (checking && macro_clk !== (access_cycle[bank] || scan_en)) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR %0t: macro %0d of bank %0d clock %b, access %b, scan_en %b",
                     $time, slot, bank, macro_clk, access_cycle[bank], scan_en);
          end
        end
        if (checking && macro_clk === 1'b1) begin
          edges[bank][slot]++;
        end
      end
      if (checking && scan_en && !access_cycle[bank]) begin
        shift_only[bank]++;
      end
    end
    if (checking && u_rbuf.read_clk !== expected_read) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR %0t: read register clock %b, expected %b", $time, u_rbuf.read_clk, expected_read);
      end
    end
  end

  // ==========================================================================
  // Stimulus and data checks
  // ==========================================================================
  initial begin
    for (int entry = 0; entry < 512; entry++) begin
      written[entry] = 1'b0;
    end
    load_valid = '0;
    accesses = '{0, 0};
    shift_only = '{0, 0};
    edges = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
    store_rb = 1'b0;

    @(negedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (2) @(negedge clk);
    if (read_data !== '0) begin
      errors++;
      $display("ERROR %0t: read data %h in reset, expected zero", $time, read_data[31:0]);
    end
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int choice;
      @(negedge clk);

      // SL check of the load issued two cycles ago
      if (load_valid[2]) begin
        reads_checked++;
        if (expected_known[2] && read_data !== expected[2]) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR %0t: entry %0d read %h, expected %h", $time, load_entry[2],
                     read_data[31:0], expected[2][31:0]);
          end
        end
      end

      // RB data of the store issued last cycle
      if (store_rb) begin
        write_data = random_flit();
        memory[store_entry_rb] = write_data;
        written[store_entry_rb] = 1'b1;
      end else begin
        write_data = random_flit();
      end

      // The macro reads a load's entry in this cycle, its RB
      expected[2]       = expected[1];
      expected_known[2] = expected_known[1];
      expected[1]       = memory[load_entry[0]];
      expected_known[1] = written[load_entry[0]];

      // Scan shift for a stretch in the middle
      scan_en = (cycle >= CYCLES / 2) && (cycle < CYCLES / 2 + 200);

      // PK command
      choice = $urandom_range(0, 9);
      pk_store = (choice < 4) && !scan_en;
      pk_load  = (choice >= 4) && (choice < 7) && !scan_en;
      pk_entry = $urandom_range(0, 511);
      if (pk_store || pk_load) begin
        accesses[pk_entry[8]]++;
      end

      store_rb       = pk_store;
      store_entry_rb = pk_entry;
      load_valid     = {load_valid[1:0], pk_load};
      load_entry[2]  = load_entry[1];
      load_entry[1]  = load_entry[0];
      load_entry[0]  = pk_entry;
    end

    @(negedge clk);
    pk_store = 1'b0;
    pk_load  = 1'b0;
    repeat (4) @(negedge clk);

    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (edges[bank][slot] != accesses[bank] + shift_only[bank]) begin
          errors++;
          $display("ERROR macro %0d of bank %0d got %0d clock edges for %0d accesses and %0d other shift cycles",
                   slot, bank, edges[bank][slot], accesses[bank], shift_only[bank]);
        end
      end
    end
    $display("BANK_GATE accesses %0d and %0d, macro edges %0d and %0d, reads checked %0d, cycles %0d",
             accesses[0], accesses[1], edges[0][0], edges[1][0], reads_checked, CYCLES);
    if (errors == 0) begin
      $display("BANK_GATE PASS");
    end else begin
      $display("BANK_GATE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
