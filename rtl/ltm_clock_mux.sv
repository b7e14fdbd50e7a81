// Clock multiplexer wrapper

module ltm_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build from fixed kit cells so that synthesis keeps the clock pin by name
  INVx2_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
