// Band gains and collapse

module lane_collapse
  import ltm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        step,
  input  logic                        pt_valid,
  input  logic                        pt_first,
  input  logic                        pt_eol,
  input  logic                        pt_last,
  input  logic signed [BAND_BITS-1:0] pt_detail,
  input  logic signed [BAND_BITS-1:0] pt_mid,
  input  logic [PIXEL_BITS-1:0]       pt_base,
  input  logic [GAIN_BITS-1:0]        sl_g0,
  input  logic [GAIN_BITS-1:0]        sl_g1,
  output logic                        co_valid,
  output logic                        co_first,
  output logic                        co_eol,
  output logic                        co_last,
  output logic [PIXEL_BITS-1:0]       co_data
);

  localparam int D = SLICER_LATENCY;
  localparam int PROD_BITS = BAND_BITS + GAIN_BITS;
  localparam int TERM_BITS = PROD_BITS - 12;
  localparam int TOTAL_BITS = TERM_BITS + 2;

  // Delay the bands by the slicer latency, so that the last stage meets sl_g0 and sl_g1.
  logic                        valid_delay [D];
  logic                        first_delay [D];
  logic                        eol_delay [D];
  logic                        last_delay [D];
  logic signed [BAND_BITS-1:0] detail_delay [D];
  logic signed [BAND_BITS-1:0] mid_delay [D];
  logic [PIXEL_BITS-1:0]       base_delay [D];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < D; i++) begin
        valid_delay[i] <= 1'b0;
      end
    end else if (step) begin
      valid_delay[0] <= pt_valid;
      for (int i = 1; i < D; i++) begin
        valid_delay[i] <= valid_delay[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      first_delay[0] <= pt_first;
      eol_delay[0] <= pt_eol;
      last_delay[0] <= pt_last;
      detail_delay[0] <= pt_detail;
      mid_delay[0] <= pt_mid;
      base_delay[0] <= pt_base;
      for (int i = 1; i < D; i++) begin
        first_delay[i] <= first_delay[i-1];
        eol_delay[i] <= eol_delay[i-1];
        last_delay[i] <= last_delay[i-1];
        detail_delay[i] <= detail_delay[i-1];
        mid_delay[i] <= mid_delay[i-1];
        base_delay[i] <= base_delay[i-1];
      end
    end
  end

  // band times each byte of its gain
  localparam int HALF_BITS = BAND_BITS + 9;

  logic                        product_valid;
  logic                        product_first;
  logic                        product_eol;
  logic                        product_last;
  logic signed [HALF_BITS-1:0] detail_low;
  logic signed [HALF_BITS-1:0] detail_high;
  logic signed [HALF_BITS-1:0] mid_low;
  logic signed [HALF_BITS-1:0] mid_high;
  logic [PIXEL_BITS-1:0]       product_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (step) begin
      product_valid <= valid_delay[D-1];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      product_first <= first_delay[D-1];
      product_eol <= eol_delay[D-1];
      product_last <= last_delay[D-1];
      detail_low <= HALF_BITS'(detail_delay[D-1] * $signed({1'b0, sl_g0[7:0]}));
      detail_high <= HALF_BITS'(detail_delay[D-1] * $signed({1'b0, sl_g0[15:8]}));
      mid_low <= HALF_BITS'(mid_delay[D-1] * $signed({1'b0, sl_g1[7:0]}));
      mid_high <= HALF_BITS'(mid_delay[D-1] * $signed({1'b0, sl_g1[15:8]}));
      product_base <= base_delay[D-1];
    end
  end

  // Join the halves and keep the bits from the rounding bit up.
  logic signed [PROD_BITS-1:0] detail_product;
  logic signed [PROD_BITS-1:0] mid_product;
  logic                        term_valid;
  logic                        term_first;
  logic                        term_eol;
  logic                        term_last;
  logic signed [TERM_BITS:0]   detail_term;
  logic signed [TERM_BITS:0]   mid_term;
  logic [PIXEL_BITS-1:0]       term_base;

  assign detail_product = {detail_high, 8'd0} + PROD_BITS'(detail_low);
  assign mid_product = {mid_high, 8'd0} + PROD_BITS'(mid_low);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else if (step) begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      term_first <= product_first;
      term_eol <= product_eol;
      term_last <= product_last;
      detail_term <= detail_product[PROD_BITS-1:11];
      mid_term <= mid_product[PROD_BITS-1:11];
      term_base <= product_base;
    end
  end

  // Round both terms with their bit 11, add to the base and clamp.
  logic signed [TOTAL_BITS-1:0] total;

  assign total = $signed({{(TOTAL_BITS-PIXEL_BITS){1'b0}}, term_base})
               + $signed(detail_term[TERM_BITS:1])
               + $signed(mid_term[TERM_BITS:1])
               + $signed(TOTAL_BITS'(detail_term[0]))
               + $signed(TOTAL_BITS'(mid_term[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      co_valid <= 1'b0;
    end else if (step) begin
      co_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      co_first <= term_first;
      co_eol <= term_eol;
      co_last <= term_last;
      if (total[TOTAL_BITS-1]) begin
        co_data <= '0;
      end else if (total[TOTAL_BITS-2:PIXEL_BITS] != '0) begin
        co_data <= '1;
      end else begin
        co_data <= total[PIXEL_BITS-1:0];
      end
    end
  end

endmodule
