// Configuration crossing

module rfc_cfg_cross (
  input  logic        hclk,
  input  logic        rst_hclk,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:2] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_error,
  output logic        irq_hclk,
  input  logic        clk,
  input  logic        rst_clk,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic        irq
);

  logic        req_q;
  logic        ack_sync;
  logic        done_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        launch;
  logic        req_sync;
  logic        clk_in_reset;
  logic        rdata_load;
  logic        clk_rdata;

  // Synchronizers into HCLK
  rfc_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (hclk),
    .d   (reg_ack),
    .q   (ack_sync)
  );

  rfc_sync #(
    .WIDTH (1)
  ) u_sync_reset (
    .clk (hclk),
    .d   (rst_clk),
    .q   (clk_in_reset)
  );

  rfc_sync #(
    .WIDTH (1)
  ) u_sync_irq (
    .clk (hclk),
    .d   (irq),
    .q   (irq_hclk)
  );

  // Request side on HCLK
  // A request cut short by hrst_n can still be acknowledged. That acknowledge reaches ack_sync within 11 ns,
  // before a request after a reset of the minimum length can be raised, so it is never taken for a new answer.
  assign launch = acc_valid && !done_q && !req_q && !ack_sync && !clk_in_reset;

  always_ff @(posedge hclk) begin
    if (rst_hclk) begin
      req_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (acc_valid && !done_q && clk_in_reset) begin
        req_q <= 1'b0;
        done_q <= 1'b1;
        error_q <= 1'b1;
      end else if (req_q && ack_sync) begin
        req_q <= 1'b0;
        done_q <= 1'b1;
        error_q <= reg_error;
      end else if (launch) begin
        req_q <= 1'b1;
      end
    end
  end

  // Take the answer that the CLK side holds with its acknowledge
  assign rdata_load = req_q && ack_sync;

  rfc_icg u_gate_rdata (
    .clk     (hclk),
    .en      (rdata_load),
    .test_en (scan_en),
    .gclk    (clk_rdata)
  );

  always_ff @(posedge clk_rdata) begin
    rdata_q <= reg_rdata;
  end

  assign acc_done = done_q;
  assign acc_rdata = rdata_q;
  assign acc_error = error_q;

  // Synchronizer into CLK
  rfc_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  // The HCLK side drops a request within 10 ns of rst_clk, well inside the shortest rst_n, so no request is left over after it.
  assign reg_req = req_sync;
  assign reg_write = acc_write;
  assign reg_addr = acc_addr;
  assign reg_wdata = acc_wdata;

endmodule
