// Edge-column exchange routing

module ltm_xchg
  import ltm_pkg::*;
(
  input  logic                          clk,

  // lane outputs
  input  logic [3:0]                    west_out_valid,
  input  logic [3:0][XCHG_TAG_BITS-1:0] west_out_tag,
  input  logic [3:0][XCHG_DATA_BITS-1:0] west_out_data,
  input  logic [3:0]                    east_out_valid,
  input  logic [3:0][XCHG_TAG_BITS-1:0] east_out_tag,
  input  logic [3:0][XCHG_DATA_BITS-1:0] east_out_data,

  // lane inputs
  output logic [3:0]                    west_in_valid,
  output logic [3:0][XCHG_TAG_BITS-1:0] west_in_tag,
  output logic [3:0][XCHG_DATA_BITS-1:0] west_in_data,
  output logic [3:0]                    east_in_valid,
  output logic [3:0][XCHG_TAG_BITS-1:0] east_in_tag,
  output logic [3:0][XCHG_DATA_BITS-1:0] east_in_data
);

  // Loop the outer lanes back on themselves so that they replicate their own
  // edge column. A lane does not know its position in the frame.
  always_ff @(posedge clk) begin
    west_in_valid[0] <= west_out_valid[0];
    west_in_tag[0] <= west_out_tag[0];
    west_in_data[0] <= west_out_data[0];
    east_in_valid[3] <= east_out_valid[3];
    east_in_tag[3] <= east_out_tag[3];
    east_in_data[3] <= east_out_data[3];
  end

  // Join neighbours
  for (genvar lane = 1; lane < 4; lane++) begin : g_link
    always_ff @(posedge clk) begin
      west_in_valid[lane] <= east_out_valid[lane-1];
      west_in_tag[lane] <= east_out_tag[lane-1];
      west_in_data[lane] <= east_out_data[lane-1];
      east_in_valid[lane-1] <= west_out_valid[lane];
      east_in_tag[lane-1] <= west_out_tag[lane];
      east_in_data[lane-1] <= west_out_data[lane];
    end
  end

endmodule
