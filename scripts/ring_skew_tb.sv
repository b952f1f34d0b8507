// ============================================================================
// ring_skew_tb.sv  Write taken as the ring reset starts, with skew
// ============================================================================
`timescale 1ps/1ps

// Placed by scripts/ring_skew.sh in front of a core-side synchronizer of
// txll_ring. The change of d reaches q after delay_ps (transport), and with
// late set the first stage takes it one core_clk edge later.
module ring_skew_wire (
  input  logic clk,
  input  logic d,
  output logic q
);

  int   delay_ps = 0;
  bit   late     = 1'b0;
  logic arrived;
  logic held;

  always @(d) begin
    arrived <= #(delay_ps) d;
  end

  always @(posedge clk) begin
    held <= arrived;
  end

  assign q = late ? held : arrived;

endmodule

module ring_skew_tb;

  localparam longint CORE_PS       = 941;
  localparam longint CORE_HIGH_PS  = 470;
  localparam longint CORE_LOW_PS   = 400;
  localparam longint RING_PS       = 5000;
  localparam longint PHASE_STEP_PS = 10;
  localparam longint FALL_PS       = 1000;
  localparam int     RESET_EDGES   = 6;
  localparam int     ANSWER_EDGES  = 40;

  localparam logic [7:0]  ADDRESS_THRESHOLD = 8'h03;
  localparam logic [31:0] THRESHOLD_RESET   = 32'h0010_0010;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = 48'h0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [3:0]   slot_ready;
  logic [1:0]   slot_next_link;
  logic         flit_valid;
  logic [1:0]   flit_link;
  logic [527:0] flit_data;
  logic [7:0]   scan_out;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // ring_clk rises at every multiple of RING_PS
  always begin
    #(RING_PS / 2) ring_clk = 1'b1;
    #(RING_PS / 2) ring_clk = 1'b0;
  end

  // core_clk rises on the grid core_anchor + k * CORE_PS. A new anchor is
  // reached by stretching one low phase, which zero-delay simulation allows.
  longint core_anchor = 0;

  function automatic longint next_core_rise(input longint earliest);
    longint distance;
    distance = earliest - core_anchor;
    if (distance <= 0)
      return core_anchor - ((-distance) / CORE_PS) * CORE_PS;
    return core_anchor + ((distance + CORE_PS - 1) / CORE_PS) * CORE_PS;
  endfunction

  initial begin
    longint rise;
    forever begin
      rise = next_core_rise($time + CORE_LOW_PS);
      #(rise - $time);
      core_clk = 1'b1;
      #(CORE_HIGH_PS);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Block
  // ==========================================================================
  cxl_txll dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .slot_valid     (1'b0),
    .slot_link      (2'b00),
    .slot_mask      (4'h0),
    .slot_data      (512'b0),
    .slot_ready     (slot_ready),
    .slot_next_link (slot_next_link),
    .flit_valid     (flit_valid),
    .flit_link      (flit_link),
    .flit_data      (flit_data),
    .flit_ready     (4'hf),
    .rx_event       (24'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int          writes_executed = 0;
  int          writes_answered = 0;
  int          reads_answered  = 0;
  logic [47:0] read_response;

  always @(posedge core_clk) begin
    if (dut.access_valid === 1'b1 && dut.access_write === 1'b1 && dut.access_address === ADDRESS_THRESHOLD)
      writes_executed++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[43] === 1'b1) begin
      if (ring_out_data[42])
        writes_answered++;
      else begin
        reads_answered++;
        read_response = ring_out_data;
      end
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================
  function automatic logic [47:0] request_beat(input bit write, input logic [31:0] data);
    return {4'd0, 1'b0, write, 1'b0, 1'b0, ADDRESS_THRESHOLD, data};
  endfunction

  // Drives the beat at a falling edge, so that the node samples it at the next rising edge
  task automatic send_beat(input logic [47:0] beat);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = beat;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 48'h0;
  endtask

  task automatic read_threshold(output bit answered, output logic [47:0] response);
    int reads_before;
    reads_before = reads_answered;
    send_beat(request_beat(1'b0, 32'h0));
    repeat (ANSWER_EDGES) begin
      @(posedge ring_clk);
      if (reads_answered != reads_before)
        break;
    end
    #1;
    answered = reads_answered != reads_before;
    response = read_response;
  endtask

  // ==========================================================================
  // One point of the sweep
  // ==========================================================================
  int          points   = 0;
  int          failures = 0;
  logic [31:0] threshold;

  function automatic logic [31:0] point_value(input int point);
    logic [31:0] value;
    value = {6'b0, 10'(point >> 10), 6'b0, 10'(point)};
    if (value == threshold)
      value = value ^ 32'h0200_0000;
    return value;
  endfunction

  task automatic report(input string label, input string problems);
    failures++;
    $display("ERROR %s: %s", label, problems.substr(2, problems.len() - 1));
  endtask

  // ring_rst_n falls between edges E0 and E1, the write is taken at edge
  // E<take>, and core_clk rises phase_ps after E2.
  task automatic run_point(input int take, input longint phase_ps, input string case_label);
    longint      edge0;
    logic [31:0] value;
    int          executed_before;
    int          answered_before;
    bit          answered;
    logic [47:0] response;
    string       label;
    string       problems;

    label = $sformatf("take E%0d, %s phase %0d ps", take, case_label, phase_ps);
    value = point_value(points + 1);
    points++;

    @(posedge ring_clk);
    edge0       = $time + 2 * RING_PS;
    core_anchor = edge0 + 2 * RING_PS + phase_ps;
    executed_before = writes_executed;
    answered_before = writes_answered;

    fork
      begin
        #(edge0 + FALL_PS - $time);
        ring_rst_n = 1'b0;
        #(RESET_EDGES * RING_PS);
        ring_rst_n = 1'b1;
      end
      begin
        #(edge0 + (take - 1) * RING_PS - $time);
        send_beat(request_beat(1'b1, value));
      end
    join

    // Node takes beats from the third edge after the rise
    repeat (4) @(posedge ring_clk);
    read_threshold(answered, response);

    problems = "";
    if (writes_executed != executed_before)
      problems = {problems, $sformatf(", write of %h executed", value)};
    if (writes_answered != answered_before)
      problems = {problems, ", write answered"};
    if (!answered)
      problems = {problems, ", read back gets no response"};
    else if (response[41])
      problems = {problems, ", read back answered with an error"};
    else if (response[31:0] !== threshold) begin
      problems = {problems, $sformatf(", THRESHOLD reads %h, expected %h", response[31:0], threshold)};
      threshold = response[31:0];
    end
    if (problems != "")
      report(label, problems);
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // Wire delays into the core-side synchronizers, in ps
  localparam int WIRES = 11;

  int    request_delays[WIRES] = '{0,  0,   0,   0,   0,   0, 30, 300, 600, 900, 940};
  int    reset_delays[WIRES]   = '{0, 30, 300, 600, 900, 940,  0,   0,   0,   0,   0};
  string late_labels[4]        = '{"none", "request", "reset", "both"};

  initial begin
    int          take;
    int          late_first;
    int          late_last;
    int          phases;
    int          expected_points;
    bit          answered;
    logic [47:0] response;
    int          executed_before;
    string       case_label;

    // Each run takes one edge and a range of the late variants
    take       = 0;
    late_first = 0;
    late_last  = 3;
    void'($value$plusargs("take=%d", take));
    void'($value$plusargs("late_first=%d", late_first));
    void'($value$plusargs("late_last=%d", late_last));
    if ((take != 1 && take != 2) || late_first < 0 || late_last > 3 || late_first > late_last) begin
      $display("RING_SKEW FAIL bad arguments take %0d late %0d to %0d", take, late_first, late_last);
      $finish;
    end
    phases          = int'((CORE_PS + PHASE_STEP_PS - 1) / PHASE_STEP_PS);
    expected_points = WIRES * (late_last - late_first + 1) * phases;
    threshold       = THRESHOLD_RESET;

    // Both resets at their minimum length
    #(RESET_EDGES * RING_PS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // A write outside any reset must be executed and answered, which shows
    // that the monitors see both
    executed_before = writes_executed;
    send_beat(request_beat(1'b1, 32'h0001_0001));
    repeat (ANSWER_EDGES) @(posedge ring_clk);
    read_threshold(answered, response);
    if (writes_executed != executed_before + 1 || writes_answered != 1 || !answered || response[31:0] !== 32'h0001_0001)
      report("control", ", write outside a ring reset not executed, answered and read back");
    else
      threshold = 32'h0001_0001;

    for (int pair = 0; pair < WIRES; pair++) begin
      for (int late = late_first; late <= late_last; late++) begin
        dut.u_ring.u_request_wire.delay_ps    = request_delays[pair];
        dut.u_ring.u_ring_reset_wire.delay_ps = reset_delays[pair];
        dut.u_ring.u_request_wire.late        = late[0];
        dut.u_ring.u_ring_reset_wire.late     = late[1];
        case_label = $sformatf("request wire %0d ps, reset wire %0d ps, late %s,",
                               request_delays[pair], reset_delays[pair], late_labels[late]);
        for (longint phase = 0; phase < CORE_PS; phase += PHASE_STEP_PS)
          run_point(take, phase, case_label);
      end
    end

    $display("RING_SKEW take E%0d late %0d to %0d: %0d points, %0d failures",
             take, late_first, late_last, points, failures);
    if (points != expected_points)
      $display("RING_SKEW FAIL %0d points run, %0d planned", points, expected_points);
    else if (failures != 0)
      $display("RING_SKEW FAIL");
    else
      $display("RING_SKEW PASS");
    $finish;
  end

endmodule
