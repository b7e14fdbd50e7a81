// Gain bank macro model

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && (^{we_in, addr_in} === 1'bx)) begin
      // Corrupt the whole array on an unknown address or write enable
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
