// Spine register slice

module ltm_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Carry no reset. A core reset of the minimum length flushes every station
  // with the reset values of the logic on both ends.
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
