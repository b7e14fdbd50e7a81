// Lane input buffer, frame control and pixel step

module lane_ingress
  import ltm_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int CREDIT_LAG = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [PIXEL_BITS-1:0]  px_in_data,
  input  logic                   px_in_valid,
  input  logic                   px_in_sof,
  input  logic                   px_in_eol,
  output logic                   px_in_ready,
  input  logic [WIDTH_BITS-1:0]  cfg_width,
  input  logic [HEIGHT_BITS-1:0] cfg_height,
  input  logic                   start_hold,
  input  logic                   fin_busy,
  input  logic                   sl_stall,
  input  logic                   out_room,
  input  logic                   out_valid,
  input  logic                   out_last,
  output logic                   step,
  output logic [PIXEL_BITS-1:0]  pix_data,
  output logic                   pix_first,
  output logic                   frame_idle,
  output logic                   st_busy,
  output logic                   st_error
);

  localparam int ENTRY_BITS = PIXEL_BITS + 2;
  localparam int LEVEL_BITS = $clog2(DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    FLUSH,
    FINISH
  } state_t;

  // port registers
  logic                  in_valid;
  logic                  in_sof;
  logic                  in_eol;
  logic [PIXEL_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= px_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sof <= px_in_sof;
    in_eol <= px_in_eol;
    in_data <= px_in_data;
  end

  // Buffer entries shift toward entry 0, so the head is always a register.
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [LEVEL_BITS-1:0] count;
  logic [LEVEL_BITS-1:0] count_next;
  logic                  pop;
  logic                  head_valid;
  logic                  head_sof;
  logic                  head_eol;

  assign head_valid = (count != '0);
  assign head_sof = entry[0][PIXEL_BITS+1];
  assign head_eol = entry[0][PIXEL_BITS];
  assign pix_data = entry[0][PIXEL_BITS-1:0];
  assign count_next = count + LEVEL_BITS'(in_valid) - LEVEL_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Gate each entry's clock, so that the late pop selects only between the new pixel and the next entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    localparam logic [LEVEL_BITS-1:0] LEVEL = i;
    localparam logic [LEVEL_BITS-1:0] LEVEL_AFTER = i + 1;
    localparam logic SHIFTS = (i < DEPTH - 1);

    assign write = in_valid && (pop ? (count == LEVEL_AFTER) : (count == LEVEL));

    ltm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write || (pop && SHIFTS)),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        value <= write ? {in_sof, in_eol, in_data} : entry[i+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        value <= {in_sof, in_eol, in_data};
      end
    end

    assign entry[i] = value;
  end

  // frame state
  state_t                 state;
  state_t                 state_next;
  logic [X_BITS-1:0]      x;
  logic [Y_BITS-1:0]      y;
  logic                   line_end;
  logic                   last_row;
  logic                   frame_end;
  logic                   start_ready;
  logic                   first_held;
  logic                   first_waits;
  logic                   drop;
  logic                   error;

  assign frame_end = line_end && last_row;
  assign start_ready = head_valid && head_sof && !fin_busy && !start_hold;
  assign drop = (state == IDLE) && head_valid && !head_sof;
  assign frame_idle = (state == IDLE) && !fin_busy && !first_held;

  // pixel step
  always_comb begin
    case (state)
      IDLE: step = (start_ready || first_held) && out_room && !sl_stall;
      FRAME: step = head_valid && out_room && !sl_stall;
      FLUSH: step = out_room && !sl_stall;
      default: step = 1'b0;
    endcase
  end

  assign pix_first = (state == IDLE);
  assign pop = drop || (step && ((state == IDLE) || (state == FRAME)));

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (step) begin
          state_next = FRAME;
        end
      end
      FRAME: begin
        if (step && frame_end) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (step && out_valid && out_last) begin
          state_next = FINISH;
        end
      end
      default: begin
        if (!fin_busy) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Hold on to a first pixel that waits for output room
  // The frame has begun once its first pixel may start, so a copy request
  // that comes while the pixel waits must wait for the frame's finisher.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else if (state == IDLE) begin
      first_held <= (start_ready || first_held) && !step;
    end else begin
      first_held <= 1'b0;
    end
  end

  // Track the next pixel's position with its line and frame end flags, so
  // that no geometry compare lies between the flops and the frame control.
  logic position_clk;

  ltm_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (step && ((state == IDLE) || (state == FRAME))),
    .test_enable (scan_en),
    .clk_gated   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (state == IDLE) begin
      x <= X_BITS'(1);
      y <= '0;
      line_end <= (X_BITS'(cfg_width - 11'd1) == X_BITS'(1));
      last_row <= (cfg_height == 12'd1);
    end else if (line_end) begin
      x <= '0;
      y <= y + 1'b1;
      line_end <= (X_BITS'(cfg_width - 11'd1) == '0);
      last_row <= (y == cfg_height - 12'd2);
    end else begin
      x <= x + 1'b1;
      line_end <= (x == X_BITS'(cfg_width - 11'd2));
    end
  end

  // framing errors
  always_comb begin
    error = drop;
    if (step && (state == IDLE) && head_eol) begin
      error = 1'b1;
    end
    if (step && (state == FRAME) && (head_sof || (head_eol != line_end))) begin
      error = 1'b1;
    end
  end

  // Lower the credit once the buffer could not take every pixel still in flight.
  logic accepting;

  assign accepting = (state_next == FRAME)
                  || ((state_next == IDLE) && (first_held || (!fin_busy && !start_hold)));

  // Count a first pixel that waits at the head, also for a copy, as busy.
  assign first_waits = (state == IDLE) && head_valid && head_sof && !step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_in_ready <= 1'b0;
      st_busy <= 1'b0;
      st_error <= 1'b0;
    end else begin
      px_in_ready <= accepting && (count_next <= LEVEL_BITS'(DEPTH - CREDIT_LAG));
      st_busy <= (state_next != IDLE) || first_waits;
      st_error <= error;
    end
  end

endmodule
