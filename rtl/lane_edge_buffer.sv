// Neighbour edge column buffer

module lane_edge_buffer
  import ltm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       clear,
  input  logic                       allowed,
  input  logic [4:0]                 target_upper,
  input  logic [4:0]                 target_lower,

  input  logic                       word_valid,
  input  logic [2:0]                 word_index,
  input  logic [XCHG_DATA_BITS-1:0]  word_data,

  input  logic                       request_taken,
  output logic                       request_pending,
  output logic [3:0]                 request_row,
  output logic                       outstanding,
  output logic                       ready,
  output logic [BINS*64-1:0]         column
);

  localparam int HALF_BITS = BINS * 32;
  localparam int WORDS = HALF_BITS / XCHG_DATA_BITS;
  localparam logic [4:0] NO_ROW = 5'h10;

  logic [4:0] stored_upper;
  logic [4:0] stored_lower;
  logic [3:0] received;
  logic       idle;
  logic       shift;
  logic       ask_lower;
  logic       ask_upper;
  logic [4:0] ask_row;

  // Move to the target pair one step at a time: shift the lower row up when
  // it is the new upper row, else fetch the missing row into the lower half.
  assign idle = allowed & !outstanding & !request_pending;
  assign shift = idle && stored_upper != target_upper && stored_lower == target_upper;
  assign ask_lower = idle && stored_upper == target_upper && stored_lower != target_lower;
  assign ask_upper = idle && stored_upper != target_upper && stored_lower != target_upper;
  assign ask_row = ask_lower ? target_lower : target_upper;
  assign ready = !outstanding && !request_pending && stored_upper == target_upper && stored_lower == target_lower;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stored_upper <= NO_ROW;
      stored_lower <= NO_ROW;
    end else if (shift) begin
      stored_upper <= stored_lower;
    end else if (ask_lower || ask_upper) begin
      stored_lower <= ask_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      outstanding <= 1'b0;
      received <= '0;
    end else if (ask_lower || ask_upper) begin
      request_pending <= 1'b1;
      outstanding <= 1'b1;
      received <= '0;
    end else begin
      if (request_taken) request_pending <= 1'b0;
      if (word_valid) received <= received + 4'd1;
      if (word_valid && received == 4'(WORDS - 1)) outstanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ask_lower || ask_upper) request_row <= ask_row[3:0];
  end

  // upper half, loaded by a shift
  logic upper_clk;

  ltm_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .clk_gated   (upper_clk)
  );

  logic [HALF_BITS-1:0] upper;
  logic [WORDS-1:0][XCHG_DATA_BITS-1:0] lower;

  always_ff @(posedge upper_clk) begin
    upper <= lower;
  end

  assign column = {lower, upper};

  // lower half, one word at a time
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    logic word_clk;

    ltm_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_valid && word_index == 3'(i)),
      .test_enable (scan_en),
      .clk_gated   (word_clk)
    );

    logic [XCHG_DATA_BITS-1:0] slot;

    always_ff @(posedge word_clk) begin
      slot <= word_data;
    end

    assign lower[i] = slot;
  end

endmodule
