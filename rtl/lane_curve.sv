// Piecewise-linear remap curve

module lane_curve
  import ltm_pkg::*;
#(
  parameter int KNOT_BITS = 9,
  parameter int LIMIT = (1 << KNOT_BITS) - 1
) (
  input  logic                       clk,
  input  logic                       step,
  input  logic [PIXEL_BITS-1:0]      value,
  input  logic [KNOTS*KNOT_BITS-1:0] knots,
  output logic [KNOT_BITS-1:0]       result
);

  localparam int FRAC_BITS = 12;
  localparam int DIFF_BITS = KNOT_BITS + 1;
  localparam int PROD_BITS = DIFF_BITS + FRAC_BITS + 1;
  localparam int TOTAL_BITS = KNOT_BITS + 2;

  // segment and knots
  logic [3:0]                  segment;
  logic [KNOT_BITS-1:0]        knot_low;
  logic [KNOT_BITS-1:0]        knot_high;
  logic [KNOT_BITS-1:0]        base_1;
  logic signed [DIFF_BITS-1:0] slope_1;
  logic [FRAC_BITS-1:0]        frac_1;

  assign segment = value[PIXEL_BITS-1 -: 4];
  assign knot_low = knots[segment*KNOT_BITS +: KNOT_BITS];
  assign knot_high = knots[segment*KNOT_BITS + KNOT_BITS +: KNOT_BITS];

  always_ff @(posedge clk) begin
    if (step) begin
      base_1 <= knot_low;
      slope_1 <= $signed({1'b0, knot_high}) - $signed({1'b0, knot_low});
      frac_1 <= value[FRAC_BITS-1:0];
    end
  end

  // slope times fraction
  logic [KNOT_BITS-1:0]        base_2;
  logic signed [PROD_BITS-1:0] product_2;

  always_ff @(posedge clk) begin
    if (step) begin
      base_2 <= base_1;
      product_2 <= slope_1 * $signed({1'b0, frac_1});
    end
  end

  // round, add and limit
  logic signed [TOTAL_BITS-1:0] offset;
  logic signed [TOTAL_BITS-1:0] sum;

  assign offset = $signed(product_2[PROD_BITS-1:FRAC_BITS]) + $signed(TOTAL_BITS'(product_2[FRAC_BITS-1]));
  assign sum = $signed({2'b00, base_2}) + offset;

  always_ff @(posedge clk) begin
    if (step) begin
      if (sum > $signed(TOTAL_BITS'(LIMIT))) begin
        result <= KNOT_BITS'(LIMIT);
      end else begin
        result <= sum[KNOT_BITS-1:0];
      end
    end
  end

endmodule
