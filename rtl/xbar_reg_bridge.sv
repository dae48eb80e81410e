module xbar_reg_bridge (
  input  logic reg_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic req_level,
  output logic [15:0] hold_addr,
  output logic hold_write,
  output logic [31:0] hold_wdata,
  input  logic ack_level,
  input  logic [31:0] core_read_data,
  input  logic core_rst_n
);

  logic core_ack;
  logic core_running;

  xbar_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (core_ack)
  );

  xbar_sync u_core_reset_sync (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  // controller: Idle, Core (request high) and Ack (acknowledge high)
  logic request_q;
  logic ack_q;
  logic idle;
  logic start;
  logic finish;

  assign idle = ~request_q & ~ack_q;
  assign start = idle & reg_req & core_running & ~core_ack;
  assign finish = request_q & core_ack;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (idle) begin
      request_q <= start;
    end else if (finish) begin
      request_q <= 1'b0;
      ack_q <= 1'b1;
    end else if (ack_q && !reg_req) begin
      ack_q <= 1'b0;
    end
  end

  assign req_level = request_q;
  assign reg_ack = ack_q;

  // hold registers, stable while the request crosses
  logic hold_clk;

  xbar_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= reg_addr;
    hold_write <= reg_write;
    hold_wdata <= reg_wdata;
  end

  // read data, cleared by a port reset
  logic rdata_clk;

  xbar_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (finish | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_read_data & {32{rst_n}};
  end

endmodule
