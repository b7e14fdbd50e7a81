// Stream distribution

module ltm_stripe
  import ltm_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int IN_FLIGHT = 7
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,

  // pixel input
  input  logic [63:0]                s_axis_tdata,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic                       s_axis_tlast,
  input  logic                       s_axis_tuser,

  // pixel output
  output logic [63:0]                m_axis_tdata,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic                       m_axis_tlast,
  output logic                       m_axis_tuser,

  // towards the lanes, before the foot station
  output logic                       lane_in_valid,
  output logic [3:0][PIXEL_BITS-1:0] lane_in_data,
  output logic                       lane_in_sof,
  output logic                       lane_in_eol,
  input  logic [3:0]                 lane_in_ready,

  // from the lanes, after the foot station
  input  logic [3:0]                 lane_out_valid,
  input  logic [3:0][PIXEL_BITS-1:0] lane_out_data,
  input  logic                       lane_out_sof,
  input  logic                       lane_out_eol,
  output logic [3:0]                 lane_out_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [3:0][PIXEL_BITS-1:0]            fifo_head;
  logic [1:0]                            fifo_marks [DEPTH];
  logic [3:0][POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]               read_pointer;
  logic [3:0][POINTER_BITS:0]            occupancy;
  logic [3:0]                            fifo_empty;
  logic                                  beat_ready;
  logic                                  output_load;
  logic                                  output_valid;

  // Accept a beat only when every lane has room
  assign s_axis_tready = port_rst_n && &lane_in_ready;
  assign lane_in_valid = s_axis_tvalid && s_axis_tready;
  assign lane_in_sof = s_axis_tuser;
  assign lane_in_eol = s_axis_tlast;

  for (genvar lane = 0; lane < 4; lane++) begin : g_split
    assign lane_in_data[lane] = s_axis_tdata[PIXEL_BITS*lane+:PIXEL_BITS];
  end

  // Join pixels into beats
  // All four FIFOs are read together, so one read pointer serves them.
  assign beat_ready = fifo_empty == '0;
  assign output_load = !output_valid || m_axis_tready;

  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo
    assign fifo_empty[lane] = occupancy[lane] == '0;

    logic [PIXEL_BITS-1:0] fifo_data [DEPTH];

    // Store the pixels of this lane
    always_ff @(posedge clk) begin
      if (lane_out_valid[lane]) begin
        fifo_data[write_pointer[lane]] <= lane_out_data[lane];
      end
    end

    assign fifo_head[lane] = fifo_data[read_pointer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[lane] <= '0;
        occupancy[lane] <= '0;
      end else begin
        if (lane_out_valid[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 1'b1;
        end
        occupancy[lane] <= occupancy[lane] + (POINTER_BITS + 1)'(lane_out_valid[lane])
                           - (POINTER_BITS + 1)'(output_load && beat_ready);
      end
    end

    // Grant the lane a credit while the FIFO has room for every pixel in flight
    assign lane_out_ready[lane] = occupancy[lane] <= (POINTER_BITS + 1)'(DEPTH - IN_FLIGHT);
  end

  // Keep the frame marks of lane 0 only
  always_ff @(posedge clk) begin
    if (lane_out_valid[0]) begin
      fifo_marks[write_pointer[0]] <= {lane_out_sof, lane_out_eol};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (output_load && beat_ready) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= beat_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= fifo_head;
      m_axis_tuser <= fifo_marks[read_pointer][1];
      m_axis_tlast <= fifo_marks[read_pointer][0];
    end
  end

  assign m_axis_tvalid = port_rst_n && output_valid;

endmodule
