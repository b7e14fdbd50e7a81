// Splat bank macro model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in
);

  logic [63:0] memory [128];

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && (^waddr_in === 1'bx)) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end else if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // A read of the word being written in the same cycle returns X. The check
  // looks at the write pins at the read edge, which is exact while both ports
  // share one clock, as they do in every wrapper of this design.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in !== 1'b0 && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
