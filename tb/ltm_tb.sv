// Adhafera-LTM top-level testbench

module ltm_tb;

  localparam int CASE_WORDS = 1 << 16;
  localparam int RESET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 1_000_000;
  localparam int MAX_ERRORS = 10;

  // Longest input blanking between waiting frames, beyond 6 W for the flush
  localparam int BLANKING_CYCLES = 1861;

  localparam logic [31:0] ID_VALUE = 32'h4C54_4D08;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT = 12'h014;
  localparam logic [11:0] ADDR_CURVE0 = 12'h100;
  localparam logic [11:0] ADDR_CURVE1 = 12'h180;
  localparam logic [11:0] ADDR_CURVE2 = 12'h200;

  localparam logic [11:0] UNMAPPED[9] = '{12'h00C, 12'h018, 12'h0FC, 12'h144, 12'h17C, 12'h1C4, 12'h244, 12'h800,
                                          12'hFFC};

  localparam int COMMIT_PENDING = 0;
  localparam int GAINS_VALID = 1;
  localparam int FRAME_ACTIVE = 2;
  localparam int FRAME_ERROR = 8;
  localparam int COMMIT_ERROR = 9;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] TAG_WRITES = 8'hC0;
  localparam logic [7:0] TAG_READS = 8'hA0;
  localparam logic [7:0] TAG_FRAME = 8'hF0;
  localparam logic [7:0] TAG_STREAM = 8'hB0;
  localparam logic [7:0] TAG_EXPECT = 8'hE0;
  localparam logic [7:0] TAG_END = 8'hFF;

  localparam int KIND_TEXTURE = 0;
  localparam int KIND_IMPULSE = 1;
  localparam int KIND_GRADIENT = 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic reg_clk_phase;
  logic [17:0] scan_out;

  ltm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .reg_clk_phase(reg_clk_phase),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  // Run options
  string test_name;
  string run_kind;
  real period_ns;
  int seed;
  int errors = 0;

  // Design assertions
  // They judge state that a reset has set. From a random start the registers
  // hold any value until the first reset has acted, so the assertions stay
  // off until the bench releases that reset.
  initial begin
    $assertoff;
  end

  // Clock
  int high_ps;
  int low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps * 1ps);
      clk = 1'b1;
      #(low_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Report errors
  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    $display("%s: %0d errors in %0d cycles", test_name, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Timing randomness, independent of the simulator's generator
  logic [31:0] random_state = 32'h1234_5679;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Case file
  logic [71:0] cases [CASE_WORDS];
  int case_at = 0;

  function automatic logic [7:0] tag_at(int index);
    return cases[index][71:64];
  endfunction

  task automatic expect_tag(input logic [7:0] tag);
    if (tag_at(case_at) != tag) begin
      fail($sformatf("case file out of step at word %0d: tag %h, wanted %h", case_at, tag_at(case_at), tag));
      finish_bench();
    end
  endtask

  // Test frames, the same as the generator's
  function automatic logic [31:0] hash32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [15:0] pixel(int kind, int width, logic [31:0] seed_word, logic [31:0] param,
                                        int x, int y);
    logic [31:0] noise;
    logic [31:0] value;
    int bits;
    noise = hash32(32'(y * 4 * width + x) + seed_word);
    case (kind)
      KIND_TEXTURE: begin
        bits = int'(param[4:0]);
        value = 32'(x) * param[23:16] + 32'(y) * param[15:8];
        if (bits != 0) begin
          value += noise >> (32 - bits);
        end
      end
      KIND_IMPULSE: begin
        value = param[15:0];
        if (x == int'(seed_word[15:0]) && y == int'(seed_word[31:16])) begin
          value += 40000;
        end
      end
      default: begin
        bits = int'(param[11:8]);
        value = {16'd0, param[7:0], 8'd0} + 32'(x) * param[23:12];
        if (bits != 0) begin
          value += ((noise >> (32 - bits)) * 32'(x)) >> 8;
        end
      end
    endcase
    return value[15:0];
  endfunction

  // CRC-32 of a row, bytes in little-endian order
  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [63:0] data);
    for (int i = 0; i < 64; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ 32'hEDB8_8320;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // Source queue
  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic user;
    logic first;
    logic final_beat;
  } beat_t;

  beat_t source_queue[$];
  beat_t source_beat;
  logic source_abort = 1'b0;
  int source_gap_percent = 0;
  int sink_ready_percent = 100;
  int axi_ready_percent = 100;

  // Monitor state
  longint cycle = 0;
  logic reg_edge = 1'b0;
  logic started = 1'b0;
  logic source_taken = 1'b0;
  longint accepted_beats = 0;
  int frames_accepted = 0;
  longint frame_first_cycle = 0;
  int frame_accepted_beats = 0;
  int span_queue[$];
  int beats_queue[$];
  int row_beats = 0;
  longint frame_end_cycle = 0;
  int frame_end_width = 0;
  logic next_frame_waiting = 1'b0;
  int blanking_queue[$];
  int blanking_width_queue[$];
  logic aw_handshake = 1'b0;
  logic w_handshake = 1'b0;
  logic b_handshake = 1'b0;
  logic ar_handshake = 1'b0;
  logic r_handshake = 1'b0;
  logic [1:0] sampled_bresp;
  logic [1:0] sampled_rresp;
  logic [31:0] sampled_rdata;
  int both_reset_cycles = 0;
  int since_both_reset = 1000;
  int phase_restart = -1;
  int phase_restart_seen = -1;

  // Expected output
  int expect_queue[$];
  logic expect_active = 1'b0;
  int expect_data;
  int expect_format;
  int expect_rows;
  int expect_width;
  int expect_height;
  int expect_count;
  logic [31:0] expect_crc;
  int frames_checked = 0;
  longint last_output_cycle = 0;

  // Expected beats that the bench computes itself, as {last of frame, tuser, tlast, tdata}
  logic direct_check = 1'b0;
  logic [66:0] direct_queue[$];
  longint output_beats = 0;

  // Held outputs for the protocol checks
  logic m_held = 1'b0;
  logic [65:0] m_held_beat;
  logic b_held = 1'b0;
  logic [1:0] b_held_resp;
  logic r_held = 1'b0;
  logic [33:0] r_held_data;

  // Register master state
  typedef enum logic [1:0] {IDLE, ADDRESS, RESPONSE} channel_t;
  channel_t write_state = IDLE;
  channel_t read_state = IDLE;
  logic write_request = 1'b0;
  logic read_request = 1'b0;
  logic axi_abort = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [11:0] read_address;
  logic write_done = 1'b0;
  logic read_done = 1'b0;
  logic write_aborted = 1'b0;
  logic read_aborted = 1'b0;
  logic [1:0] write_response;
  logic [1:0] read_response;
  logic [31:0] read_value;
  logic aw_pending = 1'b0;
  logic w_pending = 1'b0;
  longint write_launch_cycle = 0;
  longint write_response_cycle = 0;
  logic write_together = 1'b0;
  int arrangement;

  // Edges at which the register responses last became valid
  longint write_valid_cycle = 0;
  longint read_valid_cycle = 0;
  logic bvalid_before = 1'b0;
  logic rvalid_before = 1'b0;

  // Check every core edge
  always @(posedge clk) begin
    cycle++;
    reg_edge = reg_clk_phase;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_bench();
    end

    // Check reset behaviour at the ports
    if (started && !rst_n) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high during core reset");
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high during core reset");
      end
    end
    if (!rst_n && !reg_rst_n) begin
      both_reset_cycles++;
      since_both_reset = 0;
    end else begin
      both_reset_cycles = 0;
      since_both_reset++;
    end
    if (started && both_reset_cycles > 8 && reg_clk_phase) begin
      fail("reg_clk_phase high while both resets are asserted");
    end
    if (started && since_both_reset == 1) begin
      phase_restart = 0;
    end
    if (phase_restart >= 0) begin
      phase_restart++;
      if (reg_clk_phase) begin
        if (phase_restart_seen < 0) begin
          phase_restart_seen = phase_restart;
        end else if (phase_restart != phase_restart_seen) begin
          fail($sformatf("register clock restarted %0d cycles after both resets, earlier %0d",
                         phase_restart, phase_restart_seen));
        end
        phase_restart = -1;
      end else if (phase_restart > 64) begin
        fail("register clock did not restart after both resets");
        phase_restart = -1;
      end
    end

    // Take input beats
    source_taken = s_axis_tvalid && s_axis_tready;
    if (source_taken) begin
      accepted_beats++;
      if (source_beat.first) begin
        frame_first_cycle = cycle;
        frame_accepted_beats = 0;
        row_beats = 0;
        if (next_frame_waiting) begin
          blanking_queue.push_back(int'(cycle - frame_end_cycle));
          blanking_width_queue.push_back(frame_end_width);
        end
      end
      next_frame_waiting = 1'b0;
      frame_accepted_beats++;
      row_beats++;
      if (source_beat.final_beat) begin
        frames_accepted++;
        span_queue.push_back(int'(cycle - frame_first_cycle + 1));
        beats_queue.push_back(frame_accepted_beats);
        frame_end_cycle = cycle;
        frame_end_width = row_beats;
        next_frame_waiting = source_queue.size() != 0;
      end
      if (source_beat.last) begin
        row_beats = 0;
      end
    end

    // Check output beats
    if (started && rst_n && m_held) begin
      if (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != m_held_beat) begin
        fail("output beat changed before it was taken");
      end
    end
    m_held = m_axis_tvalid && !m_axis_tready && rst_n;
    m_held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (m_axis_tvalid && m_axis_tready) begin
      check_output(m_axis_tdata, m_axis_tlast, m_axis_tuser);
    end

    // Check register channels at register edges
    aw_handshake = 1'b0;
    w_handshake = 1'b0;
    b_handshake = 1'b0;
    ar_handshake = 1'b0;
    r_handshake = 1'b0;
    if (reg_edge) begin
      aw_handshake = s_axil_awvalid && s_axil_awready;
      w_handshake = s_axil_wvalid && s_axil_wready;
      b_handshake = s_axil_bvalid && s_axil_bready;
      ar_handshake = s_axil_arvalid && s_axil_arready;
      r_handshake = s_axil_rvalid && s_axil_rready;
      sampled_bresp = s_axil_bresp;
      sampled_rresp = s_axil_rresp;
      sampled_rdata = s_axil_rdata;
      if (started && !reg_rst_n && (aw_handshake || w_handshake || b_handshake || ar_handshake || r_handshake)) begin
        fail("register handshake during register reset");
      end
      if (started && reg_rst_n) begin
        if (b_held && (!s_axil_bvalid || s_axil_bresp != b_held_resp)) begin
          fail("write response changed before it was taken");
        end
        if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held_data)) begin
          fail("read data changed before it was taken");
        end
        if (b_handshake && write_state != RESPONSE) begin
          fail("write response without a write");
        end
        if (r_handshake && read_state != RESPONSE) begin
          fail("read data without a read");
        end
      end
      b_held = s_axil_bvalid && !s_axil_bready && reg_rst_n;
      b_held_resp = s_axil_bresp;
      r_held = s_axil_rvalid && !s_axil_rready && reg_rst_n;
      r_held_data = {s_axil_rresp, s_axil_rdata};
    end
  end

  // Compare one output beat with the expected frame
  task automatic check_output(input logic [63:0] data, input logic last, input logic user);
    int x;
    int y;
    logic [71:0] expected;
    logic [66:0] direct;
    last_output_cycle = cycle;
    output_beats++;
    if (direct_check) begin
      if (direct_queue.size() == 0) begin
        fail($sformatf("output beat %h without an expected beat", data));
        return;
      end
      direct = direct_queue.pop_front();
      if ({user, last, data} != direct[65:0]) begin
        fail($sformatf("frame %0d: output %b %b %h, expected %b %b %h", frames_checked, user, last, data, direct[65],
                       direct[64], direct[63:0]));
      end
      if (direct[66]) begin
        frames_checked++;
      end
      return;
    end
    if (!expect_active) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("output beat %h without an expected frame", data));
        return;
      end
      expect_data = expect_queue.pop_front();
      expect_format = int'(cases[expect_data][63:56]);
      expect_rows = int'(cases[expect_data][47:32]);
      expect_width = int'(cases[expect_data][31:16]);
      expect_height = int'(cases[expect_data][15:0]);
      expect_data++;
      expect_count = 0;
      expect_crc = 32'hFFFF_FFFF;
      expect_active = 1'b1;
    end
    x = expect_count % expect_width;
    y = expect_count / expect_width;
    if (user != (expect_count == 0) || last != (x == expect_width - 1)) begin
      fail($sformatf("frame %0d pixel (%0d, %0d): markers tuser %0d tlast %0d", frames_checked, x, y, user, last));
    end
    if (y < expect_rows) begin
      if (expect_format == 0) begin
        expected = cases[expect_data + expect_count];
        if (data != expected[63:0]) begin
          fail($sformatf("frame %0d pixel (%0d, %0d): output %h, expected %h", frames_checked, x, y, data,
                         expected[63:0]));
        end
      end else begin
        expect_crc = crc_beat(expect_crc, data);
        if (x == expect_width - 1) begin
          if ((expect_crc ^ 32'hFFFF_FFFF) != cases[expect_data + y][31:0]) begin
            fail($sformatf("frame %0d row %0d: CRC %h, expected %h", frames_checked, y,
                           expect_crc ^ 32'hFFFF_FFFF, cases[expect_data + y][31:0]));
          end
          expect_crc = 32'hFFFF_FFFF;
        end
      end
    end
    expect_count++;
    if (expect_count == expect_width * expect_height) begin
      expect_active = 1'b0;
      frames_checked++;
    end
  endtask

  // Note the edge that raised each register response
  always @(negedge clk) begin
    if (s_axil_bvalid && !bvalid_before) begin
      write_valid_cycle = cycle;
    end
    if (s_axil_rvalid && !rvalid_before) begin
      read_valid_cycle = cycle;
    end
    bvalid_before = s_axil_bvalid;
    rvalid_before = s_axil_rvalid;
  end

  // Drive the ports half a cycle after each edge
  always @(negedge clk) begin
    drive_source();
    drive_sink();
    drive_registers();
  end

  task automatic drive_source();
    if (source_abort) begin
      source_abort = 1'b0;
      s_axis_tvalid = 1'b0;
      return;
    end
    if (s_axis_tvalid && !source_taken) begin
      return;
    end
    source_taken = 1'b0;
    if (source_queue.size() != 0 && random_below(100) >= source_gap_percent) begin
      source_beat = source_queue.pop_front();
      s_axis_tdata = source_beat.data;
      s_axis_tlast = source_beat.last;
      s_axis_tuser = source_beat.user;
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  endtask

  task automatic drive_sink();
    m_axis_tready = random_below(100) < sink_ready_percent;
  endtask

  // Launch register transfers only after register-clock edges, or during a register reset
  task automatic drive_registers();
    if (axi_abort) begin
      axi_abort = 1'b0;
      if (write_state != IDLE) begin
        write_aborted = 1'b1;
        write_done = 1'b1;
      end
      if (read_state != IDLE) begin
        read_aborted = 1'b1;
        read_done = 1'b1;
      end
      write_state = IDLE;
      read_state = IDLE;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      return;
    end
    if (!(reg_edge || !reg_rst_n)) begin
      return;
    end

    // Write channel
    case (write_state)
      IDLE: begin
        if (write_request) begin
          write_request = 1'b0;
          s_axil_awaddr = write_address;
          s_axil_wdata = write_data;
          s_axil_wstrb = write_strobe;
          arrangement = random_below(3);
          if (write_together) begin
            arrangement = 2;
          end
          case (arrangement)
            0: begin
              aw_pending = 1'b0;
              w_pending = 1'b1;
            end
            1: begin
              aw_pending = 1'b1;
              w_pending = 1'b0;
            end
            default: begin
              aw_pending = 1'b0;
              w_pending = 1'b0;
            end
          endcase
          s_axil_awvalid = !aw_pending;
          s_axil_wvalid = !w_pending;
          write_launch_cycle = cycle;
          write_state = ADDRESS;
        end
      end
      ADDRESS: begin
        if (aw_handshake) begin
          s_axil_awvalid = 1'b0;
        end
        if (w_handshake) begin
          s_axil_wvalid = 1'b0;
        end
        if (aw_pending) begin
          aw_pending = 1'b0;
          s_axil_awvalid = 1'b1;
        end else if (w_pending) begin
          w_pending = 1'b0;
          s_axil_wvalid = 1'b1;
        end
        if (!s_axil_awvalid && !s_axil_wvalid && !aw_pending && !w_pending) begin
          write_state = RESPONSE;
        end
      end
      default: begin
        if (b_handshake) begin
          write_response = sampled_bresp;
          write_response_cycle = cycle;
          write_done = 1'b1;
          write_state = IDLE;
        end
      end
    endcase
    s_axil_bready = random_below(100) < axi_ready_percent;

    // Read channel
    case (read_state)
      IDLE: begin
        if (read_request) begin
          read_request = 1'b0;
          s_axil_araddr = read_address;
          s_axil_arvalid = 1'b1;
          read_state = ADDRESS;
        end
      end
      ADDRESS: begin
        if (ar_handshake) begin
          s_axil_arvalid = 1'b0;
          read_state = RESPONSE;
        end
      end
      default: begin
        if (r_handshake) begin
          read_value = sampled_rdata;
          read_response = sampled_rresp;
          read_done = 1'b1;
          read_state = IDLE;
        end
      end
    endcase
    s_axil_rready = random_below(100) < axi_ready_percent;
  endtask

  // Step the scenario a little after each falling edge, after the drivers
  task automatic step(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      #(100ps);
    end
  endtask

  task automatic wait_write(input int limit);
    int waited;
    waited = 0;
    while (!write_done) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for the write response from %h", write_address));
        finish_bench();
      end
    end
  endtask

  task automatic wait_read(input int limit);
    int waited;
    waited = 0;
    while (!read_done) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for the read data from %h", read_address));
        finish_bench();
      end
    end
  endtask

  // Register transfers
  task automatic write_start(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_done = 1'b0;
    write_aborted = 1'b0;
    write_request = 1'b1;
  endtask

  task automatic write_wait(output logic [1:0] response, input int limit = 2000);
    wait_write(limit);
    response = write_aborted ? 2'bxx : write_response;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input logic [1:0] expected = OKAY);
    logic [1:0] response;
    write_start(address, data, strobe);
    write_wait(response);
    if (response !== expected) begin
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic read_start(input logic [11:0] address);
    read_address = address;
    read_done = 1'b0;
    read_aborted = 1'b0;
    read_request = 1'b1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    read_start(address);
    wait_read(2000);
    value = read_value;
    if (read_aborted) begin
      fail($sformatf("read of %h aborted", address));
    end else if (read_response != OKAY) begin
      fail($sformatf("read of %h: response %b", address, read_response));
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("read of %h: %h, expected %h", address, value & mask, expected & mask));
    end
  endtask

  task automatic check_status(input int bit_index, input logic expected);
    check_read(ADDR_STATUS, 32'(expected) << bit_index, 32'd1 << bit_index);
  endtask

  task automatic commit(input logic [1:0] expected = OKAY);
    write(ADDR_CONTROL, 32'd1, 4'hF, expected);
  endtask

  // Poll the status until the lanes have taken the committed set
  task automatic wait_commit_done();
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      read(ADDR_STATUS, status);
      if (!status[COMMIT_PENDING]) begin
        return;
      end
    end
    fail("commit still pending");
    finish_bench();
  endtask

  // Poll the status until the lanes are between frames with nothing pending
  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 5000; poll++) begin
      read(ADDR_STATUS, status);
      if (!status[COMMIT_PENDING] && !status[FRAME_ACTIVE]) begin
        return;
      end
    end
    fail("lanes not idle");
    finish_bench();
  endtask

  // Sections of the case file
  task automatic case_writes();
    int count;
    expect_tag(TAG_WRITES);
    count = int'(cases[case_at][31:0]);
    case_at++;
    for (int i = 0; i < count; i++) begin
      write(cases[case_at][59:48], cases[case_at][31:0], cases[case_at][35:32]);
      case_at++;
    end
  endtask

  task automatic case_reads();
    int count;
    expect_tag(TAG_READS);
    count = int'(cases[case_at][31:0]);
    case_at++;
    for (int i = 0; i < count; i++) begin
      check_read(cases[case_at][59:48], cases[case_at][31:0]);
      case_at++;
    end
  endtask

  function automatic int expect_words(int at);
    int rows;
    int width;
    rows = int'(cases[at][47:32]);
    width = int'(cases[at][31:16]);
    return 1 + (cases[at][63:56] == 0 ? rows * width : rows);
  endfunction

  task automatic queue_expect();
    expect_tag(TAG_EXPECT);
    expect_queue.push_back(case_at);
    case_at += expect_words(case_at);
  endtask

  int frame_width;
  int frame_height;
  int frame_rows;

  // Queue a generated frame and its expected output
  task automatic send_frame();
    int kind;
    logic [31:0] frame_seed;
    logic [31:0] param;
    beat_t beat;
    expect_tag(TAG_FRAME);
    kind = int'(cases[case_at][63:56]);
    frame_rows = int'(cases[case_at][47:32]);
    frame_width = int'(cases[case_at][31:16]);
    frame_height = int'(cases[case_at][15:0]);
    param = cases[case_at + 1][63:32];
    frame_seed = cases[case_at + 1][31:0];
    case_at += 2;
    queue_expect();
    for (int y = 0; y < frame_rows; y++) begin
      for (int x = 0; x < frame_width; x++) begin
        for (int lane = 0; lane < 4; lane++) begin
          beat.data[16 * lane +: 16] = pixel(kind, frame_width, frame_seed, param, lane * frame_width + x, y);
        end
        beat.last = x == frame_width - 1;
        beat.user = x == 0 && y == 0;
        beat.first = beat.user;
        beat.final_beat = beat.last && y == frame_height - 1;
        source_queue.push_back(beat);
      end
    end
    $display("cycle %0d: frame %0dx%0d kind %0d seed %h, %0d rows", cycle, frame_width, frame_height, kind,
             frame_seed, frame_rows);
  endtask

  // Queue explicit beats and the frames that they complete
  logic stream_error;

  task automatic send_stream();
    int count;
    int frames;
    beat_t beat;
    expect_tag(TAG_STREAM);
    count = int'(cases[case_at][63:32]);
    frames = int'(cases[case_at][31:16]);
    stream_error = cases[case_at][0];
    case_at++;
    for (int i = 0; i < count; i++) begin
      beat.data = cases[case_at][63:0];
      beat.last = cases[case_at][64];
      beat.user = cases[case_at][65];
      beat.first = 1'b0;
      beat.final_beat = 1'b0;
      source_queue.push_back(beat);
      case_at++;
    end
    for (int i = 0; i < frames; i++) begin
      queue_expect();
    end
    $display("cycle %0d: stream of %0d beats, %0d frames", cycle, count, frames);
  endtask

  // Wait until every queued beat has gone in and every expected frame has come out
  // Give up when neither input nor output has moved for a long time
  localparam int STUCK_CYCLES = 30_000;

  task automatic wait_traffic();
    int waited;
    longint last_in;
    longint last_out;
    waited = 0;
    last_in = accepted_beats;
    last_out = output_beats;
    while (source_queue.size() != 0 || s_axis_tvalid || expect_queue.size() != 0 || expect_active
           || direct_queue.size() != 0) begin
      step();
      waited++;
      if (accepted_beats != last_in || output_beats != last_out) begin
        waited = 0;
        last_in = accepted_beats;
        last_out = output_beats;
      end
      if (waited > STUCK_CYCLES) begin
        fail($sformatf("traffic stuck: %0d beats to send, %0d frames and %0d beats to come, tready %b, tvalid %b",
                       source_queue.size(), expect_queue.size() + int'(expect_active), direct_queue.size(),
                       s_axis_tready, m_axis_tvalid));
        finish_bench();
      end
    end
  endtask

  task automatic wait_accepted(input longint target);
    int waited;
    waited = 0;
    while (accepted_beats < target) begin
      step();
      waited++;
      if (waited > STUCK_CYCLES) begin
        fail("input stuck");
        finish_bench();
      end
    end
  endtask

  task automatic wait_frames_accepted(input int target);
    int waited;
    waited = 0;
    while (frames_accepted < target) begin
      step();
      waited++;
      if (waited > STUCK_CYCLES) begin
        fail("input stuck");
        finish_bench();
      end
    end
  endtask

  task automatic wait_input_ready(input int limit = 20_000);
    int waited;
    waited = 0;
    while (!s_axis_tready) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("s_axis_tready stays low");
        finish_bench();
      end
    end
  endtask

  // Drop queued traffic when a core reset ends it
  task automatic abort_traffic();
    source_queue.delete();
    source_abort = 1'b1;
    next_frame_waiting = 1'b0;
    expect_queue.delete();
    expect_active = 1'b0;
    direct_queue.delete();
  endtask

  // Resets
  task automatic reset_assert(input logic core, input logic registers);
    if (registers) begin
      reg_rst_n = 1'b0;
      axi_abort = 1'b1;
    end
    if (core) begin
      rst_n = 1'b0;
      abort_traffic();
    end
  endtask

  task automatic reset_release();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic reset(input logic core, input logic registers);
    reset_assert(core, registers);
    step(RESET_CYCLES);
    reset_release();
  endtask

  task automatic start();
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 32'h1234_5679;
    end
    step(RESET_CYCLES);
    started = 1'b1;
    reset_release();
    $asserton;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    wait_input_ready();
    $display("cycle %0d: out of reset", cycle);
  endtask

  // Full rate: every frame since the last call went in at one beat a cycle
  task automatic check_full_rate(input string what);
    while (span_queue.size() != 0) begin
      int span;
      int beats;
      span = span_queue.pop_front();
      beats = beats_queue.pop_front();
      if (span != beats) begin
        fail($sformatf("%s: frame of %0d beats took %0d cycles", what, beats, span));
      end
    end
    check_blanking(what);
  endtask

  // Check the blanking ahead of every frame that waited at the input
  task automatic check_blanking(input string what);
    while (blanking_queue.size() != 0) begin
      int blanking;
      int width;
      blanking = blanking_queue.pop_front();
      width = blanking_width_queue.pop_front();
      $display("cycle %0d: %s: input closed for %0d cycles between frames at W = %0d", cycle, what, blanking, width);
      if (blanking > 6 * width + BLANKING_CYCLES) begin
        fail($sformatf("%s: input closed for %0d cycles between frames, limit %0d", what, blanking,
                       6 * width + BLANKING_CYCLES));
      end
    end
  endtask

  // Runs
  task automatic run_workload();
    int span;
    int beats;
    real rate;
    case_writes();
    commit();
    wait_commit_done();
    repeat (3) begin
      send_frame();
    end
    wait_traffic();
    while (span_queue.size() != 0) begin
      span = span_queue.pop_front();
      beats = beats_queue.pop_front();
      $display("frame of %0d beats taken in %0d cycles", beats, span);
      if (span != beats) begin
        fail("workload frame stalled");
      end
    end
    rate = 4.0 * beats / (span * period_ns);
    $display("FIGURE gpixel_per_s %.4f", rate);
    check_blanking("workload");
    wait_idle();
    check_status(GAINS_VALID, 1'b1);
    check_status(FRAME_ERROR, 1'b0);
  endtask

  task automatic run_frames();
    case_writes();
    commit();
    wait_commit_done();
    repeat (3) begin
      send_frame();
    end
    wait_traffic();
    check_full_rate("W = 32");

    // Commits while idle apply to the next frame
    $display("cycle %0d: geometry changes between frames", cycle);
    case_writes();
    wait_idle();
    commit();
    wait_commit_done();
    send_frame();
    wait_traffic();
    case_writes();
    commit();
    wait_commit_done();
    send_frame();
    send_frame();
    wait_traffic();
    check_full_rate("H = 48");

    // Gradient across the four stripes
    $display("cycle %0d: gradient", cycle);
    case_writes();
    commit();
    wait_commit_done();
    send_frame();
    send_frame();
    wait_traffic();
    check_full_rate("gradient");

    // Impulse at unity gains
    $display("cycle %0d: impulse after a core reset", cycle);
    reset(1'b1, 1'b0);
    wait_input_ready();
    check_status(GAINS_VALID, 1'b0);
    send_frame();
    wait_traffic();
    wait_idle();
    check_status(GAINS_VALID, 1'b1);
  endtask

  task automatic run_config();
    logic [1:0] response;
    int frames_before;

    // Reset values and register behaviour
    $display("cycle %0d: registers", cycle);
    case_reads();
    check_read(ADDR_STATUS, 32'd0);
    foreach (UNMAPPED[i]) begin
      write(UNMAPPED[i], 32'hFFFF_FFFF);
      check_read(UNMAPPED[i], 32'd0);
    end
    write(ADDR_ID, 32'd0);
    check_read(ADDR_ID, ID_VALUE);
    write(ADDR_WIDTH, 32'hFFFF_FF48, 4'b0001);
    check_read(ADDR_WIDTH, 32'h448);
    write(ADDR_WIDTH, 32'h1234_5678, 4'b0100);
    check_read(ADDR_WIDTH, 32'h448);
    write(ADDR_WIDTH, 32'h0000_0200, 4'b0010);
    check_read(ADDR_WIDTH, 32'h248);
    write(ADDR_WIDTH, 32'hFFFF_FFFF);
    check_read(ADDR_WIDTH, 32'h7FF);
    write(ADDR_HEIGHT, 32'hFFFF_FFFF);
    check_read(ADDR_HEIGHT, 32'hFFF);
    write(ADDR_CURVE2 + 12'd20, 32'h0000_ABCD, 4'b0011);
    check_read(ADDR_CURVE2 + 12'd20, 32'hBCD);
    write(ADDR_CURVE2 + 12'd20, 32'h0000_0100, 4'b0010);
    check_read(ADDR_CURVE2 + 12'd20, 32'h1CD);
    write(ADDR_CURVE0 + 12'd64, 32'hFFFF_FFFF);
    check_read(ADDR_CURVE0 + 12'd64, 32'h1FF);
    write(ADDR_CURVE1, 32'd5, 4'b0000);
    check_read(ADDR_CURVE1, 32'd256);
    write(ADDR_CONTROL, 32'd1, 4'b1110);
    write(ADDR_STATUS, 32'h0000_0007);
    check_read(ADDR_STATUS, 32'd0);
    check_read(ADDR_CONTROL, 32'd0);

    // First frame
    case_writes();
    commit();
    wait_commit_done();
    send_frame();
    wait_traffic();

    // Rejected commits
    $display("cycle %0d: rejected commits", cycle);
    repeat (7) begin
      case_writes();
      commit(SLVERR);
      check_read(ADDR_STATUS, 32'd1 << COMMIT_ERROR, 32'h0000_0301);
      write(ADDR_STATUS, 32'd1 << COMMIT_ERROR, 4'b0001);
      check_status(COMMIT_ERROR, 1'b1);
      write(ADDR_STATUS, 32'd1 << COMMIT_ERROR, 4'b0010);
      check_status(COMMIT_ERROR, 1'b0);
    end
    case_writes();
    send_frame();
    wait_traffic();

    // Commit in mid-frame, then writes after it
    $display("cycle %0d: commit in mid-frame", cycle);
    case_writes();
    send_frame();
    wait_accepted(accepted_beats + frame_width * frame_height / 2);
    commit();
    check_status(COMMIT_PENDING, 1'b1);
    check_status(FRAME_ACTIVE, 1'b1);
    case_writes();
    wait_traffic();
    wait_commit_done();
    send_frame();
    wait_traffic();

    // Commit at the frame boundary, with the next frame waiting
    $display("cycle %0d: commit at the frame boundary", cycle);
    frames_before = frames_accepted;
    send_frame();
    wait_frames_accepted(frames_before + 1);
    write_start(ADDR_CONTROL, 32'd1);
    send_frame();
    write_wait(response);
    if (response != OKAY) begin
      fail("commit at the frame boundary not accepted");
    end
    wait_traffic();

    // Commit held behind a pending one
    $display("cycle %0d: commit held behind a pending one", cycle);
    case_writes();
    frames_before = frames_accepted;
    send_frame();
    wait_accepted(accepted_beats + frame_width * frame_height / 8);
    commit();
    case_writes();
    if (frames_accepted != frames_before) begin
      fail("frame ended before the second commit");
    end
    write_start(ADDR_CONTROL, 32'd1);
    wait_traffic();
    write_wait(response, 20_000);
    if (response != OKAY) begin
      fail("held commit not accepted");
    end
    if (write_response_cycle <= last_output_cycle) begin
      fail("held commit answered before its frame had ended");
    end
    wait_commit_done();
    send_frame();
    wait_traffic();

    // Register reset during the copy
    $display("cycle %0d: register reset during the copy", cycle);
    case_writes();
    wait_idle();
    commit();
    wait_ready_low();
    step(20);
    reset(1'b0, 1'b1);
    wait_input_ready();
    case_reads();
    check_read(ADDR_STATUS, 32'd0, 32'h0000_0301);
    send_frame();
    wait_checked_rows(2);
    reset(1'b1, 1'b0);
    wait_input_ready();

    // Normal operation afterwards
    case_writes();
    commit();
    wait_commit_done();
    send_frame();
    send_frame();
    wait_traffic();
    check_status(FRAME_ERROR, 1'b0);
  endtask

  task automatic wait_ready_low();
    int waited;
    waited = 0;
    while (s_axis_tready) begin
      step();
      waited++;
      if (waited > 1000) begin
        fail("no configuration copy seen after the commit");
        return;
      end
    end
  endtask

  task automatic wait_checked_rows(input int rows);
    int waited;
    waited = 0;
    while (!(expect_active && expect_count >= rows * expect_width)) begin
      step();
      waited++;
      if (waited > STUCK_CYCLES) begin
        fail($sformatf("fewer than %0d rows out", rows));
        finish_bench();
      end
    end
  endtask

  task automatic run_stalls();
    source_gap_percent = 10 + random_below(30);
    sink_ready_percent = 40 + random_below(50);
    axi_ready_percent = 50 + random_below(40);
    $display("source gaps %0d%%, sink ready %0d%%, register ready %0d%%", source_gap_percent, sink_ready_percent,
             axi_ready_percent);
    if (run_kind == "narrow") begin
      case_writes();
      commit();
      wait_commit_done();
      repeat (3) begin
        send_frame();
      end
      wait_traffic();

      // Heavy backpressure
      sink_ready_percent = 10 + random_below(30);
      $display("cycle %0d: sink ready %0d%%", cycle, sink_ready_percent);
      case_writes();
      commit();
      wait_commit_done();
      send_frame();
      send_frame();
      wait_traffic();
    end else begin
      // Sparse source
      source_gap_percent = 60;
      sink_ready_percent = 95;
      $display("cycle %0d: source gaps %0d%%, sink ready %0d%%", cycle, source_gap_percent, sink_ready_percent);
      case_writes();
      commit();
      wait_commit_done();
      send_frame();
      send_frame();
      wait_traffic();

      // Full line stores under backpressure
      source_gap_percent = 20;
      sink_ready_percent = 50 + random_below(40);
      $display("cycle %0d: source gaps %0d%%, sink ready %0d%%", cycle, source_gap_percent, sink_ready_percent);
      case_writes();
      commit();
      wait_commit_done();
      send_frame();
      wait_traffic();
    end
    check_status(FRAME_ERROR, 1'b0);
  endtask

  task automatic run_framing();
    case_writes();
    commit();
    wait_commit_done();
    send_frame();
    wait_traffic();
    check_status(FRAME_ERROR, 1'b0);
    while (tag_at(case_at) == TAG_STREAM) begin
      send_stream();
      wait_traffic();
      step(20);
      check_status(FRAME_ERROR, stream_error);
      write(ADDR_STATUS, 32'd1 << FRAME_ERROR);
      check_status(FRAME_ERROR, 1'b0);
    end
  endtask

  task automatic run_resets();
    logic [1:0] response;

    case_writes();
    commit();
    wait_commit_done();
    send_frame();
    wait_traffic();

    // Core reset in mid-frame; a beat and a read are offered as it ends
    $display("cycle %0d: core reset in mid-frame", cycle);
    sink_ready_percent = 70;
    send_frame();
    wait_accepted(accepted_beats + frame_width * 8 + random_below(frame_width * 6));
    reset_assert(1'b1, 1'b0);
    step();
    send_frame();
    sink_ready_percent = 100;
    step(RESET_CYCLES - 1);
    reset_release();
    case_reads();
    check_status(GAINS_VALID, 1'b0);
    wait_traffic();
    send_frame();
    wait_traffic();

    // Register reset in mid-frame; a write is offered as it ends
    $display("cycle %0d: register reset in mid-frame", cycle);
    send_frame();
    wait_accepted(accepted_beats + frame_width * 4 + random_below(frame_width * 6));
    read_start(ADDR_STATUS);
    step(random_below(4));
    reset_assert(1'b0, 1'b1);
    step();
    expect_tag(TAG_WRITES);
    write_start(cases[case_at + 1][59:48], cases[case_at + 1][31:0]);
    case_at += 2;
    step(RESET_CYCLES - 1);
    reset_release();
    write_wait(response);
    if (response != OKAY) begin
      fail("write after the register reset failed");
    end
    case_reads();
    wait_traffic();
    send_frame();
    wait_traffic();

    // Minimum-length resets from random states
    for (int iteration = 0; iteration < 6; iteration++) begin
      logic core;
      logic registers;
      core = iteration % 3 != 1;
      registers = iteration % 3 != 0;
      $display("cycle %0d: random-state reset, core %0d, register %0d", cycle, core, registers);
      case_writes();
      commit();
      wait_commit_done();
      case_writes();
      sink_ready_percent = 30 + random_below(70);
      source_gap_percent = random_below(40);
      send_frame();
      wait_accepted(accepted_beats + 1 + random_below(frame_width * frame_height - 8));
      step(random_below(3));
      reset(core, registers);
      sink_ready_percent = 100;
      source_gap_percent = 0;
      if (!core) begin
        wait_traffic();
      end
      wait_input_ready();
      case_reads();
      if (core) begin
        check_status(GAINS_VALID, 1'b0);
      end
      case_writes();
      commit();
      wait_commit_done();
      send_frame();
      wait_traffic();
    end
  endtask

  // A frame after the register writes that start at the current word
  function automatic logic frame_follows();
    if (tag_at(case_at) != TAG_WRITES) begin
      return 1'b0;
    end
    return tag_at(case_at + 1 + int'(cases[case_at][31:0])) == TAG_FRAME;
  endfunction

  // A reset at every cycle of a commit and of the copy that it starts
  task automatic run_sweep();
    logic core;
    logic registers;
    logic [1:0] response;
    longint launched;
    int transfer_cycles;
    int offset;

    core = run_kind != "reg";
    registers = run_kind != "core";
    case_writes();
    commit();
    wait_commit_done();
    send_frame();
    wait_traffic();

    // Measure the commit and its copy without a reset
    wait_idle();
    write_start(ADDR_CONTROL, 32'd1);
    while (!s_axil_awvalid && !s_axil_wvalid) begin
      step();
    end
    launched = cycle;
    write_wait(response);
    wait_ready_low();
    wait_input_ready();
    transfer_cycles = int'(cycle - launched);
    $display("commit and copy take %0d cycles", transfer_cycles);

    offset = 0;
    while (offset <= transfer_cycles + 2) begin
      if (tag_at(case_at) != TAG_WRITES) begin
        fail($sformatf("the cases cover %0d offsets, the transfer needs %0d", offset, transfer_cycles + 3));
        return;
      end
      case_writes();
      wait_idle();
      write_start(ADDR_CONTROL, 32'd1);
      while (!s_axil_awvalid && !s_axil_wvalid) begin
        step();
      end
      step(offset);
      reset(core, registers);
      write_wait(response);
      if (!registers && response != OKAY) begin
        fail($sformatf("offset %0d: commit failed across a core reset", offset));
      end
      wait_input_ready();
      wait_commit_done();
      case_reads();

      // Commit the set again, which the core sweep does only ahead of a frame
      if (registers || frame_follows()) begin
        case_writes();
        commit();
        wait_commit_done();
      end
      if (tag_at(case_at) == TAG_FRAME) begin
        $display("cycle %0d: offset %0d", cycle, offset);
        send_frame();
        wait_traffic();

        // Cut off the finisher, whose gains the next core reset drops unseen
        if (core) begin
          reset(1'b1, 1'b0);
          wait_input_ready();
        end
      end
      offset++;
    end
  endtask

  // Pyramid of one stripe, for frames whose gains are known without the model
  function automatic int pick(input int image[], input int width, input int height, input int x, input int y);
    x = x < 0 ? 0 : x >= width ? width - 1 : x;
    y = y < 0 ? 0 : y >= height ? height - 1 : y;
    return image[y * width + x];
  endfunction

  function automatic void reduce_image(input int image[], input int width, input int height, output int result[]);
    int weight[3];
    int sum;
    weight = '{1, 2, 1};
    result = new[(width / 2) * (height / 2)];
    for (int y = 0; y < height / 2; y++) begin
      for (int x = 0; x < width / 2; x++) begin
        sum = 0;
        for (int j = -1; j <= 1; j++) begin
          for (int i = -1; i <= 1; i++) begin
            sum += weight[i + 1] * weight[j + 1] * pick(image, width, height, 2 * x + i, 2 * y + j);
          end
        end
        result[y * (width / 2) + x] = (sum + 8) >>> 4;
      end
    end
  endfunction

  function automatic void expand_image(input int image[], input int width, input int height, output int result[]);
    int a;
    int b;
    int c;
    int d;
    result = new[4 * width * height];
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        a = pick(image, width, height, x, y);
        b = pick(image, width, height, x + 1, y);
        c = pick(image, width, height, x, y + 1);
        d = pick(image, width, height, x + 1, y + 1);
        result[2 * y * 2 * width + 2 * x] = a;
        result[2 * y * 2 * width + 2 * x + 1] = (a + b + 1) >>> 1;
        result[(2 * y + 1) * 2 * width + 2 * x] = (a + c + 1) >>> 1;
        result[(2 * y + 1) * 2 * width + 2 * x + 1] = (a + b + c + d + 2) >>> 2;
      end
    end
  endfunction

  // Queue a frame whose output follows from its gain, 1 or 3
  task automatic send_known_frame(input logic [31:0] frame_seed, input logic [31:0] param, input int gain,
                                  input logic first_beat_last = 1'b0);
    int width;
    int height;
    int level0[];
    int level1[];
    int level2[];
    int expanded[];
    int base[];
    int value;
    beat_t beat;
    logic [63:0] expected[];
    width = 32;
    height = 16;
    expected = new[width * height];
    for (int lane = 0; lane < 4; lane++) begin
      level0 = new[width * height];
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          level0[y * width + x] = int'(pixel(KIND_TEXTURE, width, frame_seed, param, lane * width + x, y));
        end
      end
      reduce_image(level0, width, height, level1);
      reduce_image(level1, width / 2, height / 2, level2);
      expand_image(level2, width / 4, height / 4, expanded);
      expand_image(expanded, width / 2, height / 2, base);
      for (int i = 0; i < width * height; i++) begin
        value = gain == 1 ? level0[i] : base[i] + gain * (level0[i] - base[i]);
        value = value < 0 ? 0 : value > 65535 ? 65535 : value;
        expected[i][16 * lane +: 16] = 16'(value);
      end
    end
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        for (int lane = 0; lane < 4; lane++) begin
          beat.data[16 * lane +: 16] = pixel(KIND_TEXTURE, width, frame_seed, param, lane * width + x, y);
        end
        beat.user = x == 0 && y == 0;
        beat.last = x == width - 1 || (beat.user && first_beat_last);
        beat.first = beat.user;
        beat.final_beat = x == width - 1 && y == height - 1;
        source_queue.push_back(beat);
        direct_queue.push_back({beat.final_beat, beat.user, x == width - 1, expected[y * width + x]});
      end
    end
    $display("cycle %0d: frame %0dx%0d seed %h, expected gain %0d", cycle, width, height, frame_seed, gain);
  endtask

  task automatic write_curves(input int energy, input int bin_step);
    for (int k = 0; k < 17; k++) begin
      write(ADDR_CURVE0 + 12'(4 * k), 32'(energy));
      write(ADDR_CURVE1 + 12'(4 * k), 32'(energy));
      write(ADDR_CURVE2 + 12'(4 * k), 32'(bin_step * k > 4095 ? 4095 : bin_step * k));
    end
  endtask

  // Frames whose gains follow from the specification alone
  task automatic run_gains();
    direct_check = 1'b1;

    // Energy 256 everywhere gives unity gains in every bin. The bin curve
    // passes 1,792 above a base of 28,672, so bright pixels use the last bin.
    $display("cycle %0d: unity gains, bin coordinate limited", cycle);
    write(ADDR_WIDTH, 32'd32);
    write(ADDR_HEIGHT, 32'd16);
    write_curves(256, 256);
    commit();
    wait_commit_done();
    send_known_frame(32'h51, 32'hFF800C, 1);
    wait_traffic();
    step(20);
    check_status(FRAME_ERROR, 1'b0);

    // End of line on the first beat of a frame changes nothing but the status
    $display("cycle %0d: end of line on the start of frame", cycle);
    send_known_frame(32'h52, 32'hFF800C, 1, 1'b1);
    wait_traffic();
    step(20);
    check_status(FRAME_ERROR, 1'b1);
    write(ADDR_STATUS, 32'd1 << FRAME_ERROR);
    check_status(FRAME_ERROR, 1'b0);

    // Energy 0 and bin 0 everywhere. Bin 0 blurs to 64 against the empty
    // bin 1, a gain of 12,288 (3.0), and bin 0 is the only one sliced.
    $display("cycle %0d: gains of 3.0, output clamped both ways", cycle);
    write_curves(0, 0);
    commit();
    wait_commit_done();
    send_known_frame(32'h53, 32'h20100F, 1);
    send_known_frame(32'h54, 32'h20100F, 3);
    send_known_frame(32'h55, 32'h00000010, 3);
    wait_traffic();
    check_full_rate("W = 32");

    // Start from unity gains after a core reset
    $display("cycle %0d: core reset after a partial frame in the last bin", cycle);
    write_curves(0, 4095);
    commit();
    wait_commit_done();
    reset(1'b1, 1'b0);
    wait_input_ready();

    // Cut off a frame at energy 0 after ten rows
    // Its pixels from 1,664 up go to the last bin, and its first cell row has
    // been splatted by then. A count that the reset leaves in the grid pulls
    // its cell below energy 256 in the next frame, and the frame after that
    // then no longer sees unity gains.
    send_known_frame(32'h56, 32'h20100F, 1);
    wait_accepted(accepted_beats + 32 * 10);
    reset(1'b1, 1'b0);
    wait_input_ready();
    check_status(GAINS_VALID, 1'b0);

    // Energy 256 in every bin gives unity gains again
    write_curves(256, 4095);
    commit();
    wait_commit_done();
    send_known_frame(32'h57, 32'h20100F, 1);
    send_known_frame(32'h58, 32'h20100F, 1);
    wait_traffic();
    check_full_rate("after a core reset");
    wait_idle();
    check_status(GAINS_VALID, 1'b1);
    check_status(FRAME_ERROR, 1'b0);
  endtask

  // Commits against the start of a frame
  // The interface gives no time from a first beat at s_axis to FRAME_ACTIVE
  // in STATUS. A frame that starts at once shows within 10 to 17 cycles,
  // through the spine stations and the register clock, so 24 are allowed.
  localparam int FRAME_ACTIVE_LAG = 24;
  localparam int RACE_FIRST = -3;
  localparam int RACE_LAST = 3;
  localparam int HELD_READ_DELAYS = 4;
  localparam int COPY_WORDS = 55;
  localparam int STALL_BEATS = 19;

  longint watch_first_beat;
  int active_reads;
  int active_misses;
  int active_first_miss;
  int active_seen;

  task automatic watch_start(input longint first_beat);
    watch_first_beat = first_beat;
    active_reads = 0;
    active_misses = 0;
    active_first_miss = -1;
    active_seen = -1;
  endtask

  // Read STATUS, and judge FRAME_ACTIVE by the edge that raised the read data
  task automatic watch_read(output logic [31:0] status);
    int after;
    read(ADDR_STATUS, status);
    after = int'(read_valid_cycle - watch_first_beat);
    if (status[FRAME_ACTIVE] && active_seen < 0) begin
      active_seen = after;
    end
    if (after >= FRAME_ACTIVE_LAG) begin
      active_reads++;
      if (!status[FRAME_ACTIVE]) begin
        if (active_misses == 0) begin
          active_first_miss = after;
        end
        active_misses++;
      end
    end
  endtask

  task automatic watch_end(input string what);
    $display("cycle %0d: %s: FRAME_ACTIVE first read 1 at %0d cycles after the first beat, %0d reads judged", cycle,
             what, active_seen, active_reads);
    if (active_reads == 0) begin
      fail($sformatf("%s: no STATUS read to judge FRAME_ACTIVE", what));
    end else if (active_misses != 0) begin
      fail($sformatf("%s: FRAME_ACTIVE read 0 in %0d of %0d reads from %0d cycles after the first beat", what,
                     active_misses, active_reads, active_first_miss));
    end
  endtask

  task automatic wait_output_beats(input longint target);
    int waited;
    waited = 0;
    while (output_beats < target) begin
      step();
      waited++;
      if (waited > STUCK_CYCLES) begin
        fail("output stuck");
        finish_bench();
      end
    end
  endtask

  // Step until a write started now is launched at the next edge
  task automatic wait_register_launch();
    while (!reg_clk_phase) begin
      step();
    end
  endtask

  // Commit at idle with a read delay, and a second commit held behind its copy
  task automatic held_commit(input logic rejected, input int delay, output logic met);
    logic [31:0] status;
    logic [1:0] response;
    longint first_edge;
    longint held_edge;
    longint started;
    longint valid_cycles[$];
    logic [31:0] values[$];
    int misses;
    int first_miss;
    wait_idle();
    commit();
    first_edge = write_valid_cycle;
    if (rejected) begin
      case_writes();
    end
    write_start(ADDR_CONTROL, 32'd1);
    step(2 * delay);

    // Read STATUS back to back until the held commit is answered
    started = cycle;
    while (!write_done) begin
      read(ADDR_STATUS, status);
      valid_cycles.push_back(read_valid_cycle);
      values.push_back(status);
      if (cycle > started + 5000) begin
        fail("held commit not answered");
        finish_bench();
      end
    end
    read(ADDR_STATUS, status);
    valid_cycles.push_back(read_valid_cycle);
    values.push_back(status);
    write_wait(response);
    held_edge = write_valid_cycle;
    if (response !== (rejected ? SLVERR : OKAY)) begin
      fail($sformatf("held commit: response %b", response));
    end
    if (held_edge < first_edge + COPY_WORDS) begin
      fail($sformatf("held commit answered %0d cycles after the first, before its copy could end",
                     held_edge - first_edge));
    end

    // Judge every read up to the held commit's response
    met = 1'b0;
    misses = 0;
    first_miss = 0;
    foreach (valid_cycles[i]) begin
      if (valid_cycles[i] > first_edge && valid_cycles[i] <= held_edge && !values[i][COMMIT_PENDING]) begin
        if (misses == 0) begin
          first_miss = int'(held_edge - valid_cycles[i]);
        end
        misses++;
      end
      if (valid_cycles[i] == held_edge) begin
        met = 1'b1;
        $display("cycle %0d: read delay %0d: STATUS %h with the held commit's response, %0d cycles after the first",
                 cycle, delay, values[i], held_edge - first_edge);
      end
    end
    if (misses != 0) begin
      fail($sformatf("read delay %0d: COMMIT_PENDING 0 in %0d reads while a commit was held, %0d cycles before it",
                     delay, misses, first_miss));
    end
    if (rejected) begin
      check_status(COMMIT_ERROR, 1'b1);
      write(ADDR_STATUS, 32'd1 << COMMIT_ERROR);
      case_writes();
    end
    wait_commit_done();
  endtask

  task automatic run_commits();
    logic [31:0] status;
    logic [1:0] response;
    longint beats_before;
    longint outputs_before;
    longint first_beat;
    longint commit_edge;
    longint release_cycle;
    logic launched;
    logic answered;
    logic released;
    int row_beats_taken;
    int pending_reads;
    int pending_misses;
    int latency;
    int queue_delay;
    int spacing_seen;
    int met;
    logic coincident;

    // First frame, so that the curves show in the gains
    case_writes();
    commit();
    wait_commit_done();
    send_frame();
    wait_traffic();

    // Second commit held behind the first one's copy, then a rejected one
    for (int rejected = 0; rejected < 2; rejected++) begin
      $display("cycle %0d: commit held behind a copy, %s", cycle, rejected ? "rejected" : "accepted");
      met = 0;
      for (int delay = 0; delay < HELD_READ_DELAYS; delay++) begin
        held_commit(rejected != 0, delay, coincident);
        met += int'(coincident);
      end
      if (met == 0) begin
        fail("no STATUS read became valid at the edge of the held commit's response");
      end
    end

    // Measure the response time of a commit launched at a register edge
    wait_idle();
    write_together = 1'b1;
    wait_register_launch();
    write_start(ADDR_CONTROL, 32'd1);
    write_wait(response);
    if (response != OKAY) begin
      fail("commit at idle not accepted");
    end
    latency = int'(write_valid_cycle - write_launch_cycle);
    $display("cycle %0d: commit response %0d cycles after its launch", cycle, latency);
    wait_commit_done();

    // Place the first beat of a frame at each spacing from a commit's response
    // A write started while reg_clk_phase is high launches at the next edge,
    // and a frame queued now has its first beat taken two edges later.
    for (int spacing = RACE_FIRST; spacing <= RACE_LAST; spacing++) begin
      case_writes();
      wait_idle();
      wait_input_ready();
      queue_delay = latency + spacing - 1;
      if (queue_delay < 0) begin
        fail($sformatf("spacing %0d cannot be placed with a response time of %0d", spacing, latency));
        finish_bench();
      end
      beats_before = accepted_beats;
      wait_register_launch();
      write_start(ADDR_CONTROL, 32'd1);
      step(queue_delay);
      send_frame();
      write_wait(response);
      if (response != OKAY) begin
        fail($sformatf("spacing %0d: commit response %b", spacing, response));
      end
      wait_accepted(beats_before + 1);
      spacing_seen = int'(frame_first_cycle - write_valid_cycle);
      $display("cycle %0d: spacing %0d: response at %0d, first beat at %0d", cycle, spacing, write_valid_cycle,
               frame_first_cycle);
      if (spacing_seen != spacing) begin
        fail($sformatf("spacing %0d not placed: first beat %0d cycles after the response", spacing,
                       spacing_seen));
      end
      watch_start(frame_first_cycle);
      while (cycle < frame_first_cycle + 200) begin
        watch_read(status);
      end
      watch_end($sformatf("spacing %0d", spacing));
      wait_traffic();
    end
    write_together = 1'b0;
    check_status(FRAME_ERROR, 1'b0);

    // Commit while a first beat waits behind a stalled sink
    $display("cycle %0d: commit while a first beat waits at a stalled sink", cycle);
    case_writes();
    wait_idle();
    beats_before = accepted_beats;
    outputs_before = output_beats;
    send_frame();
    send_frame();

    // Stop the sink with 19 beats of the first frame still to come
    // The lanes then flush and finish that frame, but have no output room
    // for the next frame's first pixel. With one beat more they cannot end
    // the flush, and with one less the first pixel steps at once. The sink's
    // ready for the next edge is already set, so one more beat leaves.
    wait_output_beats(outputs_before + frame_width * frame_height - STALL_BEATS - 1);
    sink_ready_percent = 0;
    wait_accepted(beats_before + frame_width * frame_height + 1);
    first_beat = frame_first_cycle;
    $display("cycle %0d: first beat of the second frame taken at %0d, %0d beats out", cycle, first_beat,
             output_beats - outputs_before);
    if (output_beats - outputs_before != frame_width * frame_height - STALL_BEATS) begin
      fail("sink not stopped as planned");
    end

    // Commit 100 cycles after that beat, and release the sink 300 cycles later
    watch_start(first_beat);
    launched = 1'b0;
    answered = 1'b0;
    released = 1'b0;
    pending_reads = 0;
    pending_misses = 0;
    while (!released || cycle < release_cycle + 40) begin
      watch_read(status);
      if (answered && read_valid_cycle > commit_edge) begin
        pending_reads++;
        if (!status[COMMIT_PENDING]) begin
          pending_misses++;
        end
      end
      if (!launched && cycle >= first_beat + 100) begin
        row_beats_taken = int'(accepted_beats - beats_before) - frame_width * frame_height;
        $display("cycle %0d: commit with %0d beats of the second frame taken", cycle, row_beats_taken);
        if (row_beats_taken >= frame_width) begin
          fail("the second frame did not wait for output room");
        end
        write_start(ADDR_CONTROL, 32'd1);
        launched = 1'b1;
      end
      if (launched && !answered && write_done) begin
        answered = 1'b1;
        commit_edge = write_valid_cycle;
        if (write_aborted || write_response != OKAY) begin
          fail($sformatf("commit while the first beat waits: response %b", write_response));
        end
        send_frame();
      end
      if (answered && !released && cycle >= commit_edge + 300) begin
        sink_ready_percent = 100;
        released = 1'b1;
        release_cycle = cycle;
        $display("cycle %0d: sink ready again", cycle);
      end
      if (!answered && cycle > first_beat + 5000) begin
        fail("commit while the first beat waits: no response");
        finish_bench();
      end
    end
    watch_end("stalled sink");
    if (pending_reads == 0 || pending_misses != 0) begin
      fail($sformatf("COMMIT_PENDING read 0 in %0d of %0d reads while the frame ahead of the copy waited",
                     pending_misses, pending_reads));
    end
    wait_traffic();
    check_status(FRAME_ERROR, 1'b0);
    wait_commit_done();
    expect_tag(TAG_END);
  endtask

  // Scenario
  initial begin
    string file;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("kind=%s", run_kind)) begin
      run_kind = test_name == "stalls" ? "narrow" : "core";
    end
    if (test_name == "sweep" || test_name == "stalls") begin
      file = {"tests/cases/", test_name, "_", run_kind, ".hex"};
    end else begin
      file = {"tests/cases/", test_name, ".hex"};
    end
    for (int i = 0; i < CASE_WORDS; i++) begin
      cases[i] = {TAG_END, 64'd0};
    end
    if (test_name == "gains") begin
      file = "none";
    end else begin
      $readmemh(file, cases);
    end
    $display("%s: cases from %s, seed %0d, clock %.3f ns", test_name, file, seed, period_ns);
    start();
    case (test_name)
      "workload": run_workload();
      "frames": run_frames();
      "config": run_config();
      "stalls": run_stalls();
      "framing": run_framing();
      "resets": run_resets();
      "sweep": run_sweep();
      "gains": run_gains();
      "commits": run_commits();
      default: fail({"unknown test ", test_name});
    endcase
    step(50);
    if (errors == 0 && m_axis_tvalid) begin
      fail("output beat left over");
    end
    $display("%0d frames checked", frames_checked);
    finish_bench();
  end

endmodule
