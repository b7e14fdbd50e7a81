// Lane active configuration

module lane_cfg
  import ltm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            cfg_req,
  input  logic                            cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0]        cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]        cfg_data,
  input  logic                            frame_idle,
  output logic                            st_hold,
  output logic                            start_hold,
  output logic [WIDTH_BITS-1:0]           cfg_width,
  output logic [HEIGHT_BITS-1:0]          cfg_height,
  output logic [CFG_DATA_BITS-1:0]        cfg_recip_x,
  output logic [CFG_DATA_BITS-1:0]        cfg_recip_y,
  output logic [KNOTS*ENERGY_BITS-1:0]    cfg_curve0,
  output logic [KNOTS*ENERGY_BITS-1:0]    cfg_curve1,
  output logic [KNOTS*BIN_COORD_BITS-1:0] cfg_curve2
);

  localparam int LAST_WORD = CFG_WORDS - 1;

  // port registers
  logic                     req_q;
  logic                     valid_q;
  logic [CFG_ADDR_BITS-1:0] addr_q;
  logic [CFG_DATA_BITS-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= cfg_addr;
    data_q <= cfg_data;
  end

  // copy handshake
  logic complete;
  logic loaded;
  logic take;

  assign take = valid_q && st_hold;

  // A copy that is restarted drops its request without the last word, and the lane stays in hold.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_hold <= 1'b0;
      complete <= 1'b0;
      loaded <= 1'b0;
    end else if (!st_hold) begin
      st_hold <= req_q && frame_idle;
      complete <= 1'b0;
    end else if (!req_q && complete) begin
      st_hold <= 1'b0;
      complete <= 1'b0;
      loaded <= 1'b1;
    end else if (take && (addr_q == CFG_ADDR_BITS'(LAST_WORD))) begin
      complete <= 1'b1;
    end
  end

  assign start_hold = !loaded || st_hold || req_q;

  // Reset the geometry to the register defaults, so that control logic is never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_width <= WIDTH_BITS'(1024);
      cfg_height <= HEIGHT_BITS'(2560);
      cfg_recip_x <= CFG_DATA_BITS'(65536);
      cfg_recip_y <= CFG_DATA_BITS'(52428);
    end else if (take) begin
      case (addr_q)
        CFG_ADDR_BITS'(CFG_WIDTH): cfg_width <= data_q[WIDTH_BITS-1:0];
        CFG_ADDR_BITS'(CFG_HEIGHT): cfg_height <= data_q[HEIGHT_BITS-1:0];
        CFG_ADDR_BITS'(CFG_RECIP_X): cfg_recip_x <= data_q;
        CFG_ADDR_BITS'(CFG_RECIP_Y): cfg_recip_y <= data_q;
        default: ;
      endcase
    end
  end

  // curve knots
  always_ff @(posedge clk) begin
    if (take) begin
      for (int k = 0; k < KNOTS; k++) begin
        if (addr_q == CFG_ADDR_BITS'(CFG_CURVE0 + k)) begin
          cfg_curve0[k*ENERGY_BITS +: ENERGY_BITS] <= data_q[ENERGY_BITS-1:0];
        end
        if (addr_q == CFG_ADDR_BITS'(CFG_CURVE1 + k)) begin
          cfg_curve1[k*ENERGY_BITS +: ENERGY_BITS] <= data_q[ENERGY_BITS-1:0];
        end
        if (addr_q == CFG_ADDR_BITS'(CFG_CURVE2 + k)) begin
          cfg_curve2[k*BIN_COORD_BITS +: BIN_COORD_BITS] <= data_q[BIN_COORD_BITS-1:0];
        end
      end
    end
  end

endmodule
