// Edge column server for a neighbour

module lane_edge_server
  import ltm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       generation,
  input  logic                       gains_valid,

  input  logic                       request_valid,
  input  logic                       request_tag,
  input  logic [3:0]                 request_row,

  input  logic [BINS/2-1:0]          bank_busy,
  output logic [BINS/2-1:0]          bank_read,
  output logic [3:0]                 row,
  input  logic [BINS/2-1:0][63:0]    bank_rd_data,

  input  logic                       own_request,
  input  logic [3:0]                 own_request_row,
  output logic                       own_request_taken,

  output logic                       tx_valid,
  output logic [XCHG_TAG_BITS-1:0]   tx_tag,
  output logic [XCHG_DATA_BITS-1:0]  tx_data,
  input  logic                       tx_ready
);

  localparam int BANKS = BINS / 2;
  localparam int BANK_BITS = $clog2(BANKS + 1);
  localparam logic [63:0] UNITY_WORD = {4{GAIN_UNITY}};
  localparam logic [6:0] TAG_GAIN_REQUEST = 7'b0001_000;
  localparam logic [4:0] TAG_GAIN_WORD = 5'b0010_0;

  logic                 pending;
  logic                 wanted;
  logic [BANK_BITS-1:0] bank;
  logic                 read_issued;
  logic [BANK_BITS-1:0] read_bank;
  logic [63:0]          hold;
  logic [1:0]           hold_count;
  logic [BANK_BITS-1:0] hold_bank;
  logic                 word_taken;
  logic                 issue;

  // Serve only the generation of gains that the neighbour asks for.
  assign word_taken = tx_ready & !own_request & (hold_count != 2'd0);
  assign issue = pending && wanted == generation && bank != BANK_BITS'(BANKS) && !read_issued
              && (hold_count == 2'd0 || (hold_count == 2'd1 && word_taken))
              && !bank_busy[bank];

  for (genvar j = 0; j < BANKS; j++) begin : g_read
    assign bank_read[j] = issue && bank == BANK_BITS'(j);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      read_issued <= 1'b0;
      hold_count <= '0;
    end else begin
      read_issued <= issue;
      if (request_valid) pending <= 1'b1;
      else if (bank == BANK_BITS'(BANKS) && !read_issued && hold_count == 2'd0) pending <= 1'b0;
      if (read_issued) hold_count <= 2'd2;
      else if (word_taken) hold_count <= hold_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      row <= request_row;
      wanted <= request_tag;
      bank <= '0;
    end else if (issue) begin
      bank <= bank + BANK_BITS'(1);
    end
    if (issue) read_bank <= bank;
  end

  // The read data is valid for one cycle only, so it is always captured.
  always_ff @(posedge clk) begin
    if (read_issued) begin
      hold <= gains_valid ? bank_rd_data[read_bank[BANK_BITS-2:0]] : UNITY_WORD;
      hold_bank <= read_bank;
    end
  end

  // own requests go ahead of the answer words
  assign own_request_taken = own_request & tx_ready;
  assign tx_valid = own_request | (hold_count != 2'd0);
  assign tx_tag = own_request ? {TAG_GAIN_REQUEST, generation} : {TAG_GAIN_WORD, hold_bank[1:0], hold_count == 2'd1};
  assign tx_data = own_request ? {28'd0, own_request_row} : hold_count == 2'd2 ? hold[31:0] : hold[63:32];

endmodule
