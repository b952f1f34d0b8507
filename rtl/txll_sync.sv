// ============================================================================
// txll_sync.sv  Flop synchronizer
// ============================================================================

module txll_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  // Stages past the second only delay the synchronized value
  if (STAGES > 2) begin : gen_delay
    logic [STAGES-3:0][WIDTH-1:0] delay;

    always_ff @(posedge clk) begin
      if (rst) begin
        delay <= {(STAGES-2){RESET_VALUE}};
      end else begin
        delay[0] <= stage2;
        for (int i = 1; i < STAGES - 2; i++) begin
          delay[i] <= delay[i-1];
        end
      end
    end

    assign q = delay[STAGES-3];
  end else begin : gen_direct
    assign q = stage2;
  end

endmodule
