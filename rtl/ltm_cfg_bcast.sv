// Configuration broadcast

module ltm_cfg_bcast
  import ltm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 reg_reset_n,
  input  logic                                 reg_clk_phase,

  // committed set, register clock
  input  logic [WIDTH_BITS-1:0]                committed_width,
  input  logic [HEIGHT_BITS-1:0]               committed_height,
  input  logic [KNOTS-1:0][ENERGY_BITS-1:0]    committed_curve0,
  input  logic [KNOTS-1:0][ENERGY_BITS-1:0]    committed_curve1,
  input  logic [KNOTS-1:0][BIN_COORD_BITS-1:0] committed_curve2,
  input  logic                                 commit_pending,

  // lane status
  input  logic [3:0]                           lane_hold,
  input  logic [3:0]                           lane_busy,
  input  logic [3:0]                           lane_error,
  input  logic [3:0]                           lane_gains_valid,

  // broadcast bus
  output logic                                 cfg_req,
  output logic                                 cfg_valid,
  output logic [CFG_ADDR_BITS-1:0]             cfg_addr,
  output logic [CFG_DATA_BITS-1:0]             cfg_data,

  // status to the register clock
  output logic                                 copy_busy,
  output logic                                 copy_ack,
  output logic                                 gains_valid,
  output logic                                 frame_active,
  output logic                                 frame_error
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_REGS,
    GUARD,
    DIVIDE,
    SEND,
    FINISH,
    ABORT
  } state_t;

  localparam int DIVIDE_STEPS = 24;
  localparam int GUARD_CYCLES = 4;

  state_t                     state;
  logic                       reload_needed;
  logic                       pending_seen;
  logic                       ack_request;
  logic [1:0]                 guard_count;
  logic [4:0]                 divide_step;
  logic                       divide_done;
  logic [7:0]                 divisor_x;
  logic [7:0]                 divisor_y;
  logic [7:0]                 remainder_x;
  logic [7:0]                 remainder_y;
  logic [8:0]                 partial_x;
  logic [8:0]                 partial_y;
  logic [23:0]                reciprocal_x;
  logic [23:0]                reciprocal_y;
  logic [CFG_ADDR_BITS-1:0]   word_index;
  logic [CFG_DATA_BITS-1:0]   word_value;
  logic                       start;
  logic                       launch;
  logic                       error_held;

  assign start = reload_needed || (commit_pending && !ack_request && !copy_ack);

  // Copy sequence
  // The committed set and commit_pending are register-clock flops that
  // change only on a commit. A commit can still land up to three core cycles
  // after the copy starts, until copy_busy has reached the register clock,
  // and none can land after that. The guard waits for it, so commit_pending
  // is sampled once it is final and the set stays unchanged from then until
  // the last word has been sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reload_needed <= 1'b1;
      pending_seen <= 1'b0;
      ack_request <= 1'b0;
      cfg_req <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (copy_ack && !commit_pending) begin
        ack_request <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_REGS;
            cfg_req <= 1'b1;
          end
        end
        WAIT_REGS: begin
          if (reg_reset_n) begin
            state <= GUARD;
            guard_count <= 2'(GUARD_CYCLES - 1);
          end
        end
        GUARD: begin
          if (!reg_reset_n) begin
            state <= ABORT;
            cfg_req <= 1'b0;
          end else if (guard_count == '0) begin
            state <= DIVIDE;
            pending_seen <= commit_pending;
          end else begin
            guard_count <= guard_count - 2'd1;
          end
        end
        // A hold from the previous copy is gone from the foot long before
        // the guard and the division have ended, so a hold seen here always
        // belongs to this copy.
        DIVIDE: begin
          if (!reg_reset_n) begin
            state <= ABORT;
            cfg_req <= 1'b0;
          end else if (divide_done && &lane_hold) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (!reg_reset_n) begin
            state <= ABORT;
            cfg_req <= 1'b0;
            cfg_valid <= 1'b0;
          end else begin
            cfg_valid <= 1'b1;
            if (word_index == 6'(CFG_WORDS - 1)) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          state <= IDLE;
          cfg_req <= 1'b0;
          cfg_valid <= 1'b0;
          reload_needed <= 1'b0;
          ack_request <= pending_seen;
        end
        default: begin
          state <= WAIT_REGS;
          cfg_req <= 1'b1;
        end
      endcase
    end
  end

  // Word counter
  always_ff @(posedge clk) begin
    if (state == SEND) begin
      word_index <= word_index + 6'd1;
    end else begin
      word_index <= '0;
    end
  end

  // Reciprocals
  // Restoring division of 1 << 23 by the cell size, one quotient bit a cycle
  // for both axes at once.
  assign divisor_x = committed_width[WIDTH_BITS-1:3];
  assign divisor_y = committed_height[HEIGHT_BITS-1:4];
  assign partial_x = {remainder_x, divide_step == '0};
  assign partial_y = {remainder_y, divide_step == '0};

  always_ff @(posedge clk) begin
    if (state != DIVIDE) begin
      divide_step <= '0;
      divide_done <= 1'b0;
      remainder_x <= '0;
      remainder_y <= '0;
    end else if (!divide_done) begin
      divide_step <= divide_step + 5'd1;
      divide_done <= divide_step == 5'(DIVIDE_STEPS - 1);
      if (partial_x >= {1'b0, divisor_x}) begin
        remainder_x <= 8'(partial_x - {1'b0, divisor_x});
        reciprocal_x <= {reciprocal_x[22:0], 1'b1};
      end else begin
        remainder_x <= partial_x[7:0];
        reciprocal_x <= {reciprocal_x[22:0], 1'b0};
      end
      if (partial_y >= {1'b0, divisor_y}) begin
        remainder_y <= 8'(partial_y - {1'b0, divisor_y});
        reciprocal_y <= {reciprocal_y[22:0], 1'b1};
      end else begin
        remainder_y <= partial_y[7:0];
        reciprocal_y <= {reciprocal_y[22:0], 1'b0};
      end
    end
  end

  // Select the word
  always_comb begin
    word_value = '0;
    case (word_index)
      6'(CFG_WIDTH): word_value = CFG_DATA_BITS'(committed_width);
      6'(CFG_HEIGHT): word_value = CFG_DATA_BITS'(committed_height);
      6'(CFG_RECIP_X): word_value = reciprocal_x;
      6'(CFG_RECIP_Y): word_value = reciprocal_y;
      default: word_value = '0;
    endcase
    for (int knot = 0; knot < KNOTS; knot++) begin
      if (word_index == 6'(CFG_CURVE0 + knot)) begin
        word_value = CFG_DATA_BITS'(committed_curve0[knot]);
      end
      if (word_index == 6'(CFG_CURVE1 + knot)) begin
        word_value = CFG_DATA_BITS'(committed_curve1[knot]);
      end
      if (word_index == 6'(CFG_CURVE2 + knot)) begin
        word_value = CFG_DATA_BITS'(committed_curve2[knot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= word_index;
    cfg_data <= word_value;
  end

  // Status to the register clock
  // These flops launch into the register clock, whose insertion delay is
  // later than the core clock's. They change only on core edges that are not
  // register-clock edges, so their data never moves near a capturing edge.
  assign launch = !reg_clk_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_busy <= 1'b0;
      copy_ack <= 1'b0;
      gains_valid <= 1'b0;
      frame_active <= 1'b0;
      frame_error <= 1'b0;
      error_held <= 1'b0;
    end else if (launch) begin
      copy_busy <= state != IDLE;
      copy_ack <= ack_request;
      gains_valid <= &lane_gains_valid;
      frame_active <= |lane_busy;
      frame_error <= error_held || |lane_error;
      error_held <= 1'b0;
    end else begin
      error_held <= error_held || |lane_error;
    end
  end

endmodule
