// Register block

module ltm_regs
  import ltm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 async_rst_n,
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
  logic                                 aw_ready;
  logic                                 w_ready;
  logic                                 ar_ready;

  logic [31:0]                          write_mask;
  logic                                 write_ready;
  logic                                 commit_request;
  logic                                 commit_blocked;
  logic                                 commit_waiting;
  logic                                 commit_was_waiting;
  logic                                 write_now;
  logic                                 geometry_valid;
  logic [31:0]                          read_value;
  logic                                 aw_taken;
  logic                                 w_taken;
  logic                                 b_taken;
  logic                                 ar_taken;
  logic                                 r_taken;
  logic                                 aw_held_next;
  logic                                 w_held_next;
  logic                                 b_valid_next;
  logic                                 ar_held_next;
  logic                                 r_valid_next;

  // Drive the bus from flops
  // Each ready and valid output is a flop loaded with its value for the next
  // register cycle, and one AND gate in front of the port holds it low from
  // the first cycle of reg_rst_n until the register flops have been reset.
  // released is that gate's known input in a four-state start, while the
  // register clock has not yet run. It changes only while the reset port or
  // the flop beside it already holds the output low, so its path to the port
  // carries no transition.
  assign s_axil_awready = async_rst_n && released && aw_ready;
  assign s_axil_wready = async_rst_n && released && w_ready;
  assign s_axil_bvalid = async_rst_n && released && b_valid;
  assign s_axil_bresp = released ? b_resp : RESP_OKAY;
  assign s_axil_arready = async_rst_n && released && ar_ready;
  assign s_axil_rvalid = async_rst_n && released && r_valid;
  assign s_axil_rdata = r_data;
  assign s_axil_rresp = RESP_OKAY;

  // Check the false path from released to the ports
  always @(released) begin
    assert (!async_rst_n || !(aw_ready || w_ready || b_valid || ar_ready || r_valid))
      else $error("released changed while a register bus output was open");
  end

  assign aw_taken = s_axil_awvalid && aw_ready;
  assign w_taken = s_axil_wvalid && w_ready;
  assign b_taken = b_valid && s_axil_bready;
  assign ar_taken = s_axil_arvalid && ar_ready;
  assign r_taken = r_valid && s_axil_rready;

  assign aw_held_next = !write_now && (aw_held || aw_taken);
  assign w_held_next = !write_now && (w_held || w_taken);
  assign b_valid_next = released && (write_now || (b_valid && !b_taken));
  assign ar_held_next = ar_taken;
  assign r_valid_next = released && (ar_held || (r_valid && !r_taken));

  always_ff @(posedge clk) begin
    aw_ready <= released && !aw_held_next && !b_valid_next;
    w_ready <= released && !w_held_next && !b_valid_next;
    ar_ready <= released && !ar_held_next && !r_valid_next;
  end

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

  // Keep a held commit pending in the cycle in which it is carried out, since
  // commit_pending is set only at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_was_waiting <= 1'b0;
    end else begin
      commit_was_waiting <= commit_waiting;
    end
  end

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
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      b_valid <= b_valid_next;
      if (aw_taken) begin
        aw_word <= s_axil_awaddr[11:2];
      end
      if (w_taken) begin
        w_data <= s_axil_wdata;
        w_strb <= s_axil_wstrb;
      end
      if (write_now) begin
        b_resp <= commit_request && !geometry_valid ? RESP_SLVERR : RESP_OKAY;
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
                                 core_frame_active, core_gains_valid,
                                 commit_pending || commit_waiting || commit_was_waiting};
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
      ar_held <= ar_held_next;
      r_valid <= r_valid_next;
      if (ar_taken) begin
        ar_word <= s_axil_araddr[11:2];
      end
      if (ar_held) begin
        r_data <= read_value;
      end
    end
  end

endmodule
