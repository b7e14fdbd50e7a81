// Trilinear gain interpolation

module lane_interp
  import ltm_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       step,

  input  logic [511:0]               left_column,
  input  logic [511:0]               right_column,
  input  logic [BIN_COORD_BITS-1:0]  bin_coord,
  input  logic [7:0]                 weight_x,
  input  logic [7:0]                 weight_y,

  output logic [GAIN_BITS-1:0]       gain0,
  output logic [GAIN_BITS-1:0]       gain1
);

  // Every register here holds pixel data, so the whole pipeline runs on a
  // clock that only ticks on a step.
  logic pipe_clk;

  ltm_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .clk_gated   (pipe_clk)
  );

  // bin select
  logic [3:0] bin_low;
  logic [3:0] bin_high;
  logic [7:0] weight_bin;

  assign bin_low = bin_coord[11:8];
  assign bin_high = bin_low >= 4'(BINS - 1) ? 4'(BINS - 1) : bin_low + 4'd1;
  assign weight_bin = bin_coord[7:0];

  // Corner c = {column, row half, gain}: column 0 is the left one, row half
  // 0 the upper row of the pair.
  logic [7:0][GAIN_BITS-1:0] corner_low;
  logic [7:0][GAIN_BITS-1:0] corner_high;

  for (genvar c = 0; c < 8; c++) begin : g_select
    localparam int HALF = (c >> 1) & 1;
    localparam int GAIN = c & 1;
    logic [255:0] half_column;
    logic [BINS-1:0][GAIN_BITS-1:0] by_bin;

    assign half_column = (c >> 2) == 0 ? left_column[256*HALF +: 256] : right_column[256*HALF +: 256];

    for (genvar b = 0; b < BINS; b++) begin : g_bin
      assign by_bin[b] = half_column[64*(b/2) + 32*(b%2) + 16*GAIN +: 16];
    end

    assign corner_low[c] = by_bin[bin_low];
    assign corner_high[c] = by_bin[bin_high];
  end

  // stage 1, difference along the bins
  logic [7:0][GAIN_BITS-1:0] start1;
  logic [7:0][GAIN_BITS:0]   delta1;
  logic [7:0]                weight_bin1;
  logic [7:0]                weight_x1;
  logic [7:0]                weight_y1;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 8; c++) begin
      start1[c] <= corner_low[c];
      delta1[c] <= {1'b0, corner_high[c]} - {1'b0, corner_low[c]};
    end
    weight_bin1 <= weight_bin;
    weight_x1 <= weight_x;
    weight_y1 <= weight_y;
  end

  // stage 2, bin interpolation
  logic [7:0][GAIN_BITS-1:0] point2;
  logic [7:0]                weight_x2;
  logic [7:0]                weight_y2;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 8; c++) begin
      point2[c] <= lerp_end(start1[c], signed'(delta1[c]) * signed'({1'b0, weight_bin1}));
    end
    weight_x2 <= weight_x1;
    weight_y2 <= weight_y1;
  end

  // stage 3, difference along x and its two partial products
  logic [3:0][GAIN_BITS-1:0] start3;
  logic [3:0][21:0]          low3;
  logic [3:0][21:0]          high3;
  logic [7:0]                weight_y3;

  for (genvar r = 0; r < 4; r++) begin : g_x
    logic signed [GAIN_BITS:0] delta;

    assign delta = signed'({1'b0, point2[4 + r]}) - signed'({1'b0, point2[r]});

    always_ff @(posedge pipe_clk) begin
      start3[r] <= point2[r];
      low3[r] <= 22'(delta * signed'({1'b0, weight_x2[3:0]}));
      high3[r] <= 22'(delta * signed'({1'b0, weight_x2[7:4]}));
    end
  end

  always_ff @(posedge pipe_clk) begin
    weight_y3 <= weight_y2;
  end

  // stage 4, x interpolation and difference along y
  logic [1:0][GAIN_BITS-1:0] start4;
  logic [1:0][GAIN_BITS:0]   delta4;
  logic [7:0]                weight_y4;

  for (genvar g = 0; g < 2; g++) begin : g_y
    logic [GAIN_BITS-1:0] upper;
    logic [GAIN_BITS-1:0] lower;

    assign upper = lerp_end(start3[g], 25'(signed'(high3[g]) * 25'sd16 + signed'(low3[g])));
    assign lower = lerp_end(start3[2 + g], 25'(signed'(high3[2 + g]) * 25'sd16 + signed'(low3[2 + g])));

    always_ff @(posedge pipe_clk) begin
      start4[g] <= upper;
      delta4[g] <= {1'b0, lower} - {1'b0, upper};
    end
  end

  always_ff @(posedge pipe_clk) begin
    weight_y4 <= weight_y3;
  end

  // stage 5, partial products along y
  logic [1:0][GAIN_BITS-1:0] start5;
  logic [1:0][21:0]          low5;
  logic [1:0][21:0]          high5;

  always_ff @(posedge pipe_clk) begin
    for (int g = 0; g < 2; g++) begin
      start5[g] <= start4[g];
      low5[g] <= 22'(signed'(delta4[g]) * signed'({1'b0, weight_y4[3:0]}));
      high5[g] <= 22'(signed'(delta4[g]) * signed'({1'b0, weight_y4[7:4]}));
    end
  end

  // stage 6, y interpolation
  always_ff @(posedge pipe_clk) begin
    gain0 <= lerp_end(start5[0], 25'(signed'(high5[0]) * 25'sd16 + signed'(low5[0])));
    gain1 <= lerp_end(start5[1], 25'(signed'(high5[1]) * 25'sd16 + signed'(low5[1])));
  end

  // Form a + ((product + 128) >> 8), where product = (b - a) * w, as one
  // sum with a placed above the rounding bits, so that a single carry chain
  // remains. The result lies between a and b.
  function automatic logic [GAIN_BITS-1:0] lerp_end(input logic [GAIN_BITS-1:0] start, input logic signed [24:0] product);
    logic signed [25:0] total;
    total = signed'({2'd0, start, 8'd128}) + 26'(product);
    return total[GAIN_BITS+7:8];
  endfunction

endmodule
