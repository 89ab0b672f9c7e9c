// AXI switch

module rfc_axi (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         pw_aw_valid,
  output logic         pw_aw_ready,
  input  logic [39:0]  pw_aw_addr,
  input  logic [3:0]   pw_aw_len,
  input  logic         pw_w_valid,
  output logic         pw_w_ready,
  input  logic [127:0] pw_w_data,
  input  logic         pw_w_last,
  output logic         pw_b_valid,
  output logic [1:0]   pw_b_resp,

  input  logic         hf_ar_valid,
  output logic         hf_ar_ready,
  input  logic [39:0]  hf_ar_addr,
  input  logic [2:0]   hf_ar_id,
  output logic         hf_r_valid,
  output logic [2:0]   hf_r_id,
  output logic [63:0]  hf_r_data,
  output logic [1:0]   hf_r_resp,
  input  logic         hw_aw_valid,
  output logic         hw_aw_ready,
  input  logic [39:0]  hw_aw_addr,
  input  logic         hw_w_valid,
  output logic         hw_w_ready,
  input  logic [63:0]  hw_w_data,
  output logic         hw_b_valid,
  output logic [1:0]   hw_b_resp,

  input  logic         pr_ar_valid,
  output logic         pr_ar_ready,
  input  logic [39:0]  pr_ar_addr,
  input  logic [2:0]   pr_ar_len,
  input  logic [4:0]   pr_ar_id,
  output logic         pr_r_valid,
  output logic [4:0]   pr_r_id,
  output logic [127:0] pr_r_data,
  output logic [1:0]   pr_r_resp,
  output logic         pr_r_last
);

  localparam logic [2:0] SIZE_8 = 3'b011;
  localparam logic [2:0] SIZE_16 = 3'b100;
  localparam int ADDRESS_BITS = 6 + 40 + 8 + 3;
  localparam int DATA_BITS = 128 + 16 + 1;

  // Read addresses
  logic                    ar_in_valid;
  logic                    ar_in_ready;
  logic [ADDRESS_BITS-1:0] ar_in_data;
  logic [ADDRESS_BITS-1:0] ar_out_data;
  logic [7:0]              fill_half_q;

  // Write addresses and their order
  logic                    aw_choose_header;
  logic                    aw_last_payload_q;
  logic                    aw_in_valid;
  logic                    aw_in_ready;
  logic [ADDRESS_BITS-1:0] aw_in_data;
  logic [ADDRESS_BITS-1:0] aw_out_data;
  logic                    aw_take;
  logic [3:0][1:0]         order_q;
  logic [2:0]              order_write_q;
  logic [2:0]              order_read_q;
  logic                    order_room;
  logic                    order_empty;
  logic                    order_header;
  logic                    order_upper;

  // Write data
  logic                    w_in_valid;
  logic                    w_in_ready;
  logic [DATA_BITS-1:0]    w_in_data;
  logic [DATA_BITS-1:0]    w_out_data;
  logic                    w_take;

  // Responses
  logic                    ready_q;
  logic                    b_valid_q;
  logic                    b_header_q;
  logic [1:0]              b_resp_q;
  logic                    r_valid_q;
  logic [5:0]              r_id_q;
  logic [127:0]            r_data_q;
  logic [1:0]              r_resp_q;
  logic                    r_last_q;

  // Header fills go first
  assign ar_in_valid = hf_ar_valid || pr_ar_valid;
  assign ar_in_data = hf_ar_valid ? {3'b100, hf_ar_id, hf_ar_addr, 8'd0, SIZE_8}
                                  : {1'b0, pr_ar_id, pr_ar_addr, 5'd0, pr_ar_len, SIZE_16};
  assign hf_ar_ready = ar_in_ready;
  assign pr_ar_ready = ar_in_ready && !hf_ar_valid;

  rfc_axi_slice #(
    .WIDTH (ADDRESS_BITS)
  ) u_ar (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (ar_in_valid),
    .in_ready  (ar_in_ready),
    .in_data   (ar_in_data),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  (ar_out_data)
  );

  assign {axi_arid, axi_araddr, axi_arlen, axi_arsize} = ar_out_data;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // Remember which half of the beat each fill returns in
  always_ff @(posedge clk) begin
    if (hf_ar_valid && ar_in_ready) begin
      fill_half_q[hf_ar_id] <= hf_ar_addr[3];
    end
  end

  // Alternate payload bursts and write-backs when both wait
  assign aw_choose_header = hw_aw_valid && (!pw_aw_valid || aw_last_payload_q);
  assign aw_in_valid = (pw_aw_valid || hw_aw_valid) && order_room;
  assign aw_in_data = aw_choose_header ? {6'd1, hw_aw_addr, 8'd0, SIZE_8}
                                       : {6'd0, pw_aw_addr, 4'd0, pw_aw_len, SIZE_16};
  assign aw_take = aw_in_valid && aw_in_ready;
  assign pw_aw_ready = aw_in_ready && order_room && !aw_choose_header;
  assign hw_aw_ready = aw_in_ready && order_room && aw_choose_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_last_payload_q <= 1'b0;
    end else if (aw_take) begin
      aw_last_payload_q <= !aw_choose_header;
    end
  end

  rfc_axi_slice #(
    .WIDTH (ADDRESS_BITS)
  ) u_aw (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (aw_in_valid),
    .in_ready  (aw_in_ready),
    .in_data   (aw_in_data),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  (aw_out_data)
  );

  assign {axi_awid, axi_awaddr, axi_awlen, axi_awsize} = aw_out_data;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;

  // Queue the source of each accepted address for the W channel
  assign order_empty = order_write_q == order_read_q;
  assign order_room = order_write_q - order_read_q != 3'd4;
  assign order_header = order_q[order_read_q[1:0]][1];
  assign order_upper = order_q[order_read_q[1:0]][0];

  always_ff @(posedge clk) begin
    if (aw_take) begin
      order_q[order_write_q[1:0]] <= {aw_choose_header, hw_aw_addr[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write_q <= 3'd0;
      order_read_q <= 3'd0;
    end else begin
      order_write_q <= order_write_q + 3'(aw_take);
      order_read_q <= order_read_q + 3'(w_take && (order_header || pw_w_last));
    end
  end

  // Take write data from the source at the head of the order
  // A write-back fills the 64-bit half that its address selects.
  assign w_in_valid = !order_empty && (order_header ? hw_w_valid : pw_w_valid);
  assign w_take = w_in_valid && w_in_ready;
  assign pw_w_ready = w_in_ready && !order_empty && !order_header;
  assign hw_w_ready = w_in_ready && !order_empty && order_header;

  always_comb begin
    if (order_header && order_upper) begin
      w_in_data = {hw_w_data, 64'd0, 16'hff00, 1'b1};
    end else if (order_header) begin
      w_in_data = {64'd0, hw_w_data, 16'h00ff, 1'b1};
    end else begin
      w_in_data = {pw_w_data, 16'hffff, pw_w_last};
    end
  end

  rfc_axi_slice #(
    .WIDTH (DATA_BITS)
  ) u_w (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (w_in_valid),
    .in_ready  (w_in_ready),
    .in_data   (w_in_data),
    .out_valid (axi_wvalid),
    .out_ready (axi_wready),
    .out_data  (w_out_data)
  );

  assign {axi_wdata, axi_wstrb, axi_wlast} = w_out_data;

  // Register the response channels, ready whenever out of reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      b_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      b_valid_q <= axi_bvalid && ready_q;
      r_valid_q <= axi_rvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid) begin
      b_header_q <= axi_bid[0];
      b_resp_q <= axi_bresp;
    end
  end

  // Ungated, because the load follows the axi_rvalid input in the same cycle
  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      r_id_q <= axi_rid;
      r_data_q <= axi_rdata;
      r_resp_q <= axi_rresp;
      r_last_q <= axi_rlast;
    end
  end

  assign axi_bready = ready_q;
  assign axi_rready = ready_q;

  // Route by ID
  assign pw_b_valid = b_valid_q && !b_header_q;
  assign pw_b_resp = b_resp_q;
  assign hw_b_valid = b_valid_q && b_header_q;
  assign hw_b_resp = b_resp_q;

  assign pr_r_valid = r_valid_q && !r_id_q[5];
  assign pr_r_id = r_id_q[4:0];
  assign pr_r_data = r_data_q;
  assign pr_r_resp = r_resp_q;
  assign pr_r_last = r_last_q;

  assign hf_r_valid = r_valid_q && r_id_q[5];
  assign hf_r_id = r_id_q[2:0];
  assign hf_r_data = fill_half_q[r_id_q[2:0]] ? r_data_q[127:64] : r_data_q[63:0];
  assign hf_r_resp = r_resp_q;

endmodule
