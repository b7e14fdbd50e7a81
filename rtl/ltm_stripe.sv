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

  // configuration words as broadcast, and lane status after the foot station
  input  logic                       cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]   cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]   cfg_data,
  input  logic [3:0]                 lane_busy,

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

  // Track the frame geometry that the lanes run
  // The lanes take a set only from a complete copy, so the top does the same.
  logic [WIDTH_BITS-1:0]  copy_width;
  logic [HEIGHT_BITS-1:0] copy_height;
  logic [WIDTH_BITS-1:0]  frame_width;
  logic [HEIGHT_BITS-1:0] frame_height;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_width <= WIDTH_BITS'(1024);
      copy_height <= HEIGHT_BITS'(2560);
      frame_width <= WIDTH_BITS'(1024);
      frame_height <= HEIGHT_BITS'(2560);
    end else if (cfg_valid) begin
      if (cfg_addr == CFG_ADDR_BITS'(CFG_WIDTH)) copy_width <= cfg_data[WIDTH_BITS-1:0];
      if (cfg_addr == CFG_ADDR_BITS'(CFG_HEIGHT)) copy_height <= cfg_data[HEIGHT_BITS-1:0];
      if (cfg_addr == CFG_ADDR_BITS'(CFG_WORDS - 1)) begin
        frame_width <= copy_width;
        frame_height <= copy_height;
      end
    end
  end

  // Count the beats of a frame as the lanes do
  // After the last beat of a frame the input stays closed until every lane has
  // flushed and finished, so that no beat of the next frame waits inside.
  typedef enum logic [1:0] {
    GATE_IDLE,
    GATE_FRAME,
    GATE_WAIT
  } gate_t;

  gate_t                  gate;
  logic [X_BITS-1:0]      beat_x;
  logic [Y_BITS-1:0]      beat_y;
  logic                   beat_taken;
  logic                   line_end;
  logic                   frame_end;

  assign beat_taken = s_axis_tvalid && s_axis_tready;
  assign line_end = beat_x == X_BITS'(frame_width - WIDTH_BITS'(1));
  assign frame_end = line_end && beat_y == Y_BITS'(frame_height - HEIGHT_BITS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate <= GATE_IDLE;
      beat_x <= '0;
      beat_y <= '0;
    end else begin
      case (gate)
        GATE_IDLE: begin
          if (beat_taken && s_axis_tuser) begin
            gate <= GATE_FRAME;
            beat_x <= X_BITS'(1);
            beat_y <= '0;
          end
        end
        GATE_FRAME: begin
          if (beat_taken) begin
            if (frame_end) begin
              gate <= GATE_WAIT;
            end else if (line_end) begin
              beat_x <= '0;
              beat_y <= beat_y + Y_BITS'(1);
            end else begin
              beat_x <= beat_x + X_BITS'(1);
            end
          end
        end
        default: begin
          if (lane_busy == '0) begin
            gate <= GATE_IDLE;
          end
        end
      endcase
    end
  end

  // Accept a beat only when every lane has room
  assign s_axis_tready = port_rst_n && &lane_in_ready && gate != GATE_WAIT;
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
