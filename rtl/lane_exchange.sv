// Lane exchange ports

module lane_exchange
  import ltm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       xchg_w_in_valid,
  input  logic [XCHG_TAG_BITS-1:0]   xchg_w_in_tag,
  input  logic [XCHG_DATA_BITS-1:0]  xchg_w_in_data,
  output logic                       xchg_w_out_valid,
  output logic [XCHG_TAG_BITS-1:0]   xchg_w_out_tag,
  output logic [XCHG_DATA_BITS-1:0]  xchg_w_out_data,
  input  logic                       xchg_e_in_valid,
  input  logic [XCHG_TAG_BITS-1:0]   xchg_e_in_tag,
  input  logic [XCHG_DATA_BITS-1:0]  xchg_e_in_data,
  output logic                       xchg_e_out_valid,
  output logic [XCHG_TAG_BITS-1:0]   xchg_e_out_tag,
  output logic [XCHG_DATA_BITS-1:0]  xchg_e_out_data,

  output logic                       rx_w_valid,
  output logic [XCHG_TAG_BITS-1:0]   rx_w_tag,
  output logic [XCHG_DATA_BITS-1:0]  rx_w_data,
  output logic                       rx_e_valid,
  output logic [XCHG_TAG_BITS-1:0]   rx_e_tag,
  output logic [XCHG_DATA_BITS-1:0]  rx_e_data,

  input  logic                       fin_tx_w_valid,
  input  logic [XCHG_TAG_BITS-1:0]   fin_tx_w_tag,
  input  logic [XCHG_DATA_BITS-1:0]  fin_tx_w_data,
  input  logic                       fin_tx_e_valid,
  input  logic [XCHG_TAG_BITS-1:0]   fin_tx_e_tag,
  input  logic [XCHG_DATA_BITS-1:0]  fin_tx_e_data,

  input  logic                       sl_tx_w_valid,
  input  logic [XCHG_TAG_BITS-1:0]   sl_tx_w_tag,
  input  logic [XCHG_DATA_BITS-1:0]  sl_tx_w_data,
  output logic                       sl_tx_w_ready,
  input  logic                       sl_tx_e_valid,
  input  logic [XCHG_TAG_BITS-1:0]   sl_tx_e_tag,
  input  logic [XCHG_DATA_BITS-1:0]  sl_tx_e_data,
  output logic                       sl_tx_e_ready
);

  // input port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_w_valid <= 1'b0;
      rx_e_valid <= 1'b0;
    end else begin
      rx_w_valid <= xchg_w_in_valid;
      rx_e_valid <= xchg_e_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_w_tag <= xchg_w_in_tag;
    rx_w_data <= xchg_w_in_data;
    rx_e_tag <= xchg_e_in_tag;
    rx_e_data <= xchg_e_in_data;
  end

  // The finisher never waits, so the slicer takes the cycles it leaves.
  assign sl_tx_w_ready = !fin_tx_w_valid;
  assign sl_tx_e_ready = !fin_tx_e_valid;

  // output port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xchg_w_out_valid <= 1'b0;
      xchg_w_out_tag <= '0;
      xchg_e_out_valid <= 1'b0;
      xchg_e_out_tag <= '0;
    end else begin
      xchg_w_out_valid <= fin_tx_w_valid | sl_tx_w_valid;
      xchg_w_out_tag <= fin_tx_w_valid ? fin_tx_w_tag : sl_tx_w_valid ? sl_tx_w_tag : '0;
      xchg_e_out_valid <= fin_tx_e_valid | sl_tx_e_valid;
      xchg_e_out_tag <= fin_tx_e_valid ? fin_tx_e_tag : sl_tx_e_valid ? sl_tx_e_tag : '0;
    end
  end

  always_ff @(posedge clk) begin
    xchg_w_out_data <= fin_tx_w_valid ? fin_tx_w_data : sl_tx_w_data;
    xchg_e_out_data <= fin_tx_e_valid ? fin_tx_e_data : sl_tx_e_data;
  end

endmodule
