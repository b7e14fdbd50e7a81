// Register block

module ltm_regs
  import ltm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic                                 released,

  // AXI4-Lite slave
  input  logic [11:0]                          s_axil_awaddr,
  input  logic                                 s_axil_awvalid,
  output logic                                 s_axil_awready,
  input  logic [31:0]                          s_axil_wdata,
  input  logic [3:0]                           s_axil_wstrb,
  input  logic                                 s_axil_wvalid,
  output logic                                 s_axil_wready,
  output logic [1:0]                           s_axil_bresp,
  output logic                                 s_axil_bvalid,
  input  logic                                 s_axil_bready,
  input  logic [11:0]                          s_axil_araddr,
  input  logic                                 s_axil_arvalid,
  output logic                                 s_axil_arready,
  output logic [31:0]                          s_axil_rdata,
  output logic [1:0]                           s_axil_rresp,
  output logic                                 s_axil_rvalid,
  input  logic                                 s_axil_rready,

  // committed set
  output logic [WIDTH_BITS-1:0]                committed_width,
  output logic [HEIGHT_BITS-1:0]               committed_height,
  output logic [KNOTS-1:0][ENERGY_BITS-1:0]    committed_curve0,
  output logic [KNOTS-1:0][ENERGY_BITS-1:0]    committed_curve1,
  output logic [KNOTS-1:0][BIN_COORD_BITS-1:0] committed_curve2,
  output logic                                 commit_pending,

  // core status
  input  logic                                 copy_busy,
  input  logic                                 copy_ack,
  input  logic                                 gains_valid,
  input  logic                                 frame_active,
  input  logic                                 frame_error
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_WIDTH = 10'h004;
  localparam logic [9:0] WORD_HEIGHT = 10'h005;
  localparam logic [9:0] WORD_CURVE0 = 10'h040;
  localparam logic [9:0] WORD_CURVE1 = 10'h060;
  localparam logic [9:0] WORD_CURVE2 = 10'h080;

  localparam logic [31:0] ID_VALUE = {24'h4C544D, 8'(BINS)};
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [WIDTH_BITS-1:0] WIDTH_RESET = 11'd1024;
  localparam logic [HEIGHT_BITS-1:0] HEIGHT_RESET = 12'd2560;
  localparam logic [ENERGY_BITS-1:0] ENERGY_KNOT_RESET = 9'd256;
  localparam logic [BIN_COORD_BITS-1:0] BIN_KNOT_STEP = 12'd112;

  logic                                 aw_held;
  logic [9:0]                           aw_word;
  logic                                 w_held;
  logic [31:0]                          w_data;
  logic [3:0]                           w_strb;
  logic                                 b_valid;
  logic [1:0]                           b_resp;
  logic                                 ar_held;
  logic [9:0]                           ar_word;
  logic                                 r_valid;
  logic [31:0]                          r_data;

  logic [WIDTH_BITS-1:0]                width;
  logic [HEIGHT_BITS-1:0]               height;
  logic [KNOTS-1:0][ENERGY_BITS-1:0]    curve0;
  logic [KNOTS-1:0][ENERGY_BITS-1:0]    curve1;
  logic [KNOTS-1:0][BIN_COORD_BITS-1:0] curve2;
  logic                                 status_frame_error;
  logic                                 status_commit_error;
  logic                                 core_copy_busy;
  logic                                 core_copy_ack;
  logic                                 core_gains_valid;
  logic                                 core_frame_active;
  logic                                 core_frame_error;
  logic                                 ports_open;

  logic [31:0]                          write_mask;
  logic                                 write_ready;
  logic                                 commit_request;
  logic                                 commit_blocked;
  logic                                 commit_waiting;
  logic                                 write_now;
  logic                                 geometry_valid;
  logic [31:0]                          read_value;

  // Handshakes
  // The reset port closes every channel from the first cycle of a register
  // reset, and ports_open keeps them closed until the register flops have
  // been reset. The core view of the reset, released, only changes while one
  // of the two holds the channels closed. It is there to keep the outputs
  // known in a four-state simulation, before the register clock has run.
  always_ff @(posedge clk) begin
    ports_open <= released;
  end

  assign s_axil_awready = port_rst_n && released && ports_open && !aw_held && !b_valid;
  assign s_axil_wready = port_rst_n && released && ports_open && !w_held && !b_valid;
  assign s_axil_bvalid = port_rst_n && released && ports_open && b_valid;
  assign s_axil_bresp = b_resp;
  assign s_axil_arready = port_rst_n && released && ports_open && !ar_held && !r_valid;
  assign s_axil_rvalid = port_rst_n && released && ports_open && r_valid;
  assign s_axil_rdata = r_data;
  assign s_axil_rresp = RESP_OKAY;

  // Capture the core status
  // Each bit enters the register clock in a flop of its own, so that the
  // crossing paths carry no logic and their hold can be fixed alone.
  always_ff @(posedge clk) begin
    core_copy_busy <= copy_busy;
    core_copy_ack <= copy_ack;
    core_gains_valid <= gains_valid;
    core_frame_active <= frame_active;
    core_frame_error <= frame_error;
  end

  // Decode the write
  assign write_ready = aw_held && w_held && !b_valid;
  assign commit_request = aw_word == WORD_CONTROL && w_strb[0] && w_data[0];
  assign commit_blocked = commit_pending || core_copy_ack || core_copy_busy;
  assign commit_waiting = write_ready && commit_request && commit_blocked;
  assign write_now = write_ready && !commit_waiting;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_write_mask
    assign write_mask[8*byte_index+:8] = {8{w_strb[byte_index]}};
  end

  assign geometry_valid = width >= 11'd32 && width <= 11'd1024 && width[2:0] == 3'd0 &&
                          height >= 12'd16 && height <= 12'd2560 && height[3:0] == 4'd0;

  // Write channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
      b_resp <= RESP_OKAY;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        aw_held <= 1'b1;
        aw_word <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_held <= 1'b1;
        w_data <= s_axil_wdata;
        w_strb <= s_axil_wstrb;
      end
      if (write_now) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        b_valid <= 1'b1;
        b_resp <= commit_request && !geometry_valid ? RESP_SLVERR : RESP_OKAY;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  // Working set
  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= WIDTH_RESET;
      height <= HEIGHT_RESET;
      for (int knot = 0; knot < KNOTS; knot++) begin
        curve0[knot] <= ENERGY_KNOT_RESET;
        curve1[knot] <= ENERGY_KNOT_RESET;
        curve2[knot] <= BIN_KNOT_STEP * BIN_COORD_BITS'(knot);
      end
    end else if (write_now) begin
      if (aw_word == WORD_WIDTH) begin
        width <= WIDTH_BITS'(merge(32'(width), w_data, write_mask));
      end
      if (aw_word == WORD_HEIGHT) begin
        height <= HEIGHT_BITS'(merge(32'(height), w_data, write_mask));
      end
      for (int knot = 0; knot < KNOTS; knot++) begin
        if (aw_word == WORD_CURVE0 + 10'(knot)) begin
          curve0[knot] <= ENERGY_BITS'(merge(32'(curve0[knot]), w_data, write_mask));
        end
        if (aw_word == WORD_CURVE1 + 10'(knot)) begin
          curve1[knot] <= ENERGY_BITS'(merge(32'(curve1[knot]), w_data, write_mask));
        end
        if (aw_word == WORD_CURVE2 + 10'(knot)) begin
          curve2[knot] <= BIN_COORD_BITS'(merge(32'(curve2[knot]), w_data, write_mask));
        end
      end
    end
  end

  // Commit
  // The committed set changes only here, while no copy is pending or running,
  // or on a register reset, which restarts a copy in progress. The core reads
  // it only while a copy runs, so the paths from these flops into the core
  // clock never change while they are read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_width <= WIDTH_RESET;
      committed_height <= HEIGHT_RESET;
      for (int knot = 0; knot < KNOTS; knot++) begin
        committed_curve0[knot] <= ENERGY_KNOT_RESET;
        committed_curve1[knot] <= ENERGY_KNOT_RESET;
        committed_curve2[knot] <= BIN_KNOT_STEP * BIN_COORD_BITS'(knot);
      end
      commit_pending <= 1'b0;
    end else begin
      if (core_copy_ack) begin
        commit_pending <= 1'b0;
      end
      if (write_now && commit_request && geometry_valid) begin
        committed_width <= width;
        committed_height <= height;
        committed_curve0 <= curve0;
        committed_curve1 <= curve1;
        committed_curve2 <= curve2;
        commit_pending <= 1'b1;
      end
    end
  end

  // Status
  // A new event wins over a clear in the same cycle, so that none is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_frame_error <= 1'b0;
      status_commit_error <= 1'b0;
    end else begin
      if (write_now && aw_word == WORD_STATUS && w_strb[1] && w_data[8]) begin
        status_frame_error <= 1'b0;
      end
      if (write_now && aw_word == WORD_STATUS && w_strb[1] && w_data[9]) begin
        status_commit_error <= 1'b0;
      end
      if (core_frame_error) begin
        status_frame_error <= 1'b1;
      end
      if (write_now && commit_request && !geometry_valid) begin
        status_commit_error <= 1'b1;
      end
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    case (ar_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {22'd0, status_commit_error, status_frame_error, 5'd0,
                                 core_frame_active, core_gains_valid, commit_pending || commit_waiting};
      WORD_WIDTH: read_value = 32'(width);
      WORD_HEIGHT: read_value = 32'(height);
      default: read_value = '0;
    endcase
    for (int knot = 0; knot < KNOTS; knot++) begin
      if (ar_word == WORD_CURVE0 + 10'(knot)) begin
        read_value = 32'(curve0[knot]);
      end
      if (ar_word == WORD_CURVE1 + 10'(knot)) begin
        read_value = 32'(curve1[knot]);
      end
      if (ar_word == WORD_CURVE2 + 10'(knot)) begin
        read_value = 32'(curve2[knot]);
      end
    end
  end

  // Read channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        ar_held <= 1'b1;
        ar_word <= s_axil_araddr[11:2];
      end
      if (ar_held) begin
        ar_held <= 1'b0;
        r_valid <= 1'b1;
        r_data <= read_value;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

endmodule
