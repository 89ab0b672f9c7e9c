// Configuration and status registers

module rfc_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       phase,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:2]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,
  output logic             cfg_comp_en,
  output logic             cfg_fetch_en,
  output logic [9:0]       cfg_width,
  output logic [9:0]       cfg_height,
  output logic [23:0]      cfg_chroma_hdr,
  output logic [23:0]      cfg_chroma_pay,
  output logic [11:0]      cfg_hdr_stride,
  output logic [7:0][27:0] cfg_hdr_base,
  output logic [7:0][27:0] cfg_pay_base,
  output logic [7:0]       cfg_fb_werr,
  output logic             flush_start,
  input  logic             flush_busy,
  input  logic             flush_done,
  input  logic             init_busy,
  input  logic             read_error,
  input  logic             payload_write_error,
  input  logic [2:0]       payload_write_error_fb,
  input  logic             writeback_error,
  input  logic             sync_error,
  input  logic             region_installed,
  input  logic             fetch_done,
  input  logic             lookup_hit,
  input  logic             lookup_miss,
  input  logic             comp_idle,
  input  logic             fetch_idle,
  output logic             irq
);

  localparam logic [11:2] ADDR_CTRL = 10'h000;
  localparam logic [11:2] ADDR_FLUSH = 10'h001;
  localparam logic [11:2] ADDR_STATUS = 10'h002;
  localparam logic [11:2] ADDR_ERROR = 10'h003;
  localparam logic [11:2] ADDR_IRQ_EN = 10'h004;
  localparam logic [11:2] ADDR_FB_WERR = 10'h005;
  localparam logic [11:2] ADDR_FRAME = 10'h006;
  localparam logic [11:2] ADDR_CHROMA_HDR = 10'h007;
  localparam logic [11:2] ADDR_CHROMA_PAY = 10'h008;
  localparam logic [11:2] ADDR_HDR_STRIDE = 10'h00B;
  localparam logic [11:2] ADDR_CNT_REGIONS = 10'h020;
  localparam logic [11:2] ADDR_CNT_FETCHES = 10'h021;
  localparam logic [11:2] ADDR_CNT_HITS = 10'h022;
  localparam logic [11:2] ADDR_CNT_MISSES = 10'h023;

  logic              ack_q;
  logic [31:0]       rdata_q;
  logic              error_q;
  logic              comp_en_q;
  logic              fetch_en_q;
  logic              flush_pending_q;
  logic              flush_start_q;
  logic [3:0]        error_bits_q;
  logic [3:0]        irq_en_q;
  logic [7:0]        fb_werr_q;
  logic [9:0]        width_q;
  logic [9:0]        height_q;
  logic [23:0]       chroma_hdr_q;
  logic [23:0]       chroma_pay_q;
  logic [11:0]       stride_q;
  logic [7:0][27:0]  hdr_base;
  logic [7:0][27:0]  pay_base;
  logic [31:0]       cnt_regions_q;
  logic [31:0]       cnt_fetches_q;
  logic [31:0]       cnt_hits_q;
  logic [31:0]       cnt_misses_q;
  logic              comp_idle_q;
  logic              fetch_idle_q;
  logic              irq_q;
  logic              access;
  logic              write;
  logic              base_hit;
  logic              mapped;
  logic [31:0]       read_value;
  logic [3:0]        error_set;
  logic [3:0]        error_clear;
  logic [7:0]        fb_werr_set;
  logic [7:0]        fb_werr_clear;
  logic              div2_edge;
  logic              div4_edge;
  logic              response_load;
  logic              clk_response;
  logic              frame_load;
  logic              clk_frame;
  logic              chroma_hdr_load;
  logic              clk_chroma_hdr;
  logic              chroma_pay_load;
  logic              clk_chroma_pay;
  logic              hdr_stride_load;
  logic              clk_hdr_stride;
  logic              cnt_regions_load;
  logic              clk_cnt_regions;
  logic              cnt_fetches_load;
  logic              clk_cnt_fetches;
  logic              cnt_hits_load;
  logic              clk_cnt_hits;
  logic              cnt_misses_load;
  logic              clk_cnt_misses;

  // Access strobes
  assign access = reg_req && !ack_q;
  assign write = access && reg_write;
  assign base_hit = reg_addr[11:7] == 5'd0 && reg_addr[6];
  assign div2_edge = phase[0];
  assign div4_edge = phase == 2'd3;

  // Address decode
  always_comb begin
    case (reg_addr)
      ADDR_CTRL,
      ADDR_FLUSH,
      ADDR_STATUS,
      ADDR_ERROR,
      ADDR_IRQ_EN,
      ADDR_FB_WERR,
      ADDR_FRAME,
      ADDR_CHROMA_HDR,
      ADDR_CHROMA_PAY,
      ADDR_HDR_STRIDE,
      ADDR_CNT_REGIONS,
      ADDR_CNT_FETCHES,
      ADDR_CNT_HITS,
      ADDR_CNT_MISSES: mapped = 1'b1;
      default: mapped = base_hit;
    endcase
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_CTRL: read_value = {30'd0, fetch_en_q, comp_en_q};
      ADDR_FLUSH: read_value = {31'd0, flush_pending_q};
      ADDR_STATUS: read_value = {26'd0, phase, fetch_idle_q, comp_idle_q, flush_pending_q || flush_busy, init_busy};
      ADDR_ERROR: read_value = {28'd0, error_bits_q};
      ADDR_IRQ_EN: read_value = {28'd0, irq_en_q};
      ADDR_FB_WERR: read_value = {24'd0, fb_werr_q};
      ADDR_FRAME: read_value = {6'd0, height_q, 6'd0, width_q};
      ADDR_CHROMA_HDR: read_value = {8'd0, chroma_hdr_q};
      ADDR_CHROMA_PAY: read_value = {8'd0, chroma_pay_q};
      ADDR_HDR_STRIDE: read_value = {20'd0, stride_q};
      ADDR_CNT_REGIONS: read_value = cnt_regions_q;
      ADDR_CNT_FETCHES: read_value = cnt_fetches_q;
      ADDR_CNT_HITS: read_value = cnt_hits_q;
      ADDR_CNT_MISSES: read_value = cnt_misses_q;
      default: begin
        if (base_hit && !reg_addr[5]) begin
          read_value = {4'd0, hdr_base[reg_addr[4:2]]};
        end else if (base_hit) begin
          read_value = {4'd0, pay_base[reg_addr[4:2]]};
        end
      end
    endcase
  end

  // Handshake with the crossing
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!reg_req) begin
      ack_q <= 1'b0;
    end
  end

  assign response_load = rst || access;

  rfc_icg u_gate_response (
    .clk     (clk),
    .en      (response_load),
    .test_en (scan_en),
    .gclk    (clk_response)
  );

  always_ff @(posedge clk_response) begin
    if (rst) begin
      rdata_q <= 32'd0;
      error_q <= 1'b0;
    end else begin
      rdata_q <= reg_write ? 32'd0 : read_value;
      error_q <= !mapped;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      comp_en_q <= 1'b0;
      fetch_en_q <= 1'b0;
      irq_en_q <= 4'd0;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          comp_en_q <= reg_wdata[0];
          fetch_en_q <= reg_wdata[1];
        end
        ADDR_IRQ_EN: irq_en_q <= reg_wdata[3:0];
        default: ;
      endcase
    end
  end

  // Frame registers
  assign frame_load = rst || (write && reg_addr == ADDR_FRAME);

  rfc_icg u_gate_frame (
    .clk     (clk),
    .en      (frame_load),
    .test_en (scan_en),
    .gclk    (clk_frame)
  );

  always_ff @(posedge clk_frame) begin
    if (rst) begin
      width_q <= 10'd0;
      height_q <= 10'd0;
    end else begin
      width_q <= reg_wdata[9:0];
      height_q <= reg_wdata[25:16];
    end
  end

  assign chroma_hdr_load = rst || (write && reg_addr == ADDR_CHROMA_HDR);

  rfc_icg u_gate_chroma_hdr (
    .clk     (clk),
    .en      (chroma_hdr_load),
    .test_en (scan_en),
    .gclk    (clk_chroma_hdr)
  );

  always_ff @(posedge clk_chroma_hdr) begin
    if (rst) begin
      chroma_hdr_q <= 24'd0;
    end else begin
      chroma_hdr_q <= reg_wdata[23:0];
    end
  end

  assign chroma_pay_load = rst || (write && reg_addr == ADDR_CHROMA_PAY);

  rfc_icg u_gate_chroma_pay (
    .clk     (clk),
    .en      (chroma_pay_load),
    .test_en (scan_en),
    .gclk    (clk_chroma_pay)
  );

  always_ff @(posedge clk_chroma_pay) begin
    if (rst) begin
      chroma_pay_q <= 24'd0;
    end else begin
      chroma_pay_q <= reg_wdata[23:0];
    end
  end

  assign hdr_stride_load = rst || (write && reg_addr == ADDR_HDR_STRIDE);

  rfc_icg u_gate_hdr_stride (
    .clk     (clk),
    .en      (hdr_stride_load),
    .test_en (scan_en),
    .gclk    (clk_hdr_stride)
  );

  always_ff @(posedge clk_hdr_stride) begin
    if (rst) begin
      stride_q <= 12'd0;
    end else begin
      stride_q <= reg_wdata[11:0];
    end
  end

  // Frame buffer bases
  for (genvar fb = 0; fb < 8; fb++) begin : g_base
    logic [27:0] hdr_base_q;
    logic [27:0] pay_base_q;
    logic        hdr_base_load;
    logic        clk_hdr_base;
    logic        pay_base_load;
    logic        clk_pay_base;

    assign hdr_base_load = rst || (write && base_hit && !reg_addr[5] && reg_addr[4:2] == 3'(fb));

    rfc_icg u_gate_hdr_base (
      .clk     (clk),
      .en      (hdr_base_load),
      .test_en (scan_en),
      .gclk    (clk_hdr_base)
    );

    always_ff @(posedge clk_hdr_base) begin
      if (rst) begin
        hdr_base_q <= '0;
      end else begin
        hdr_base_q <= reg_wdata[27:0];
      end
    end

    assign pay_base_load = rst || (write && base_hit && reg_addr[5] && reg_addr[4:2] == 3'(fb));

    rfc_icg u_gate_pay_base (
      .clk     (clk),
      .en      (pay_base_load),
      .test_en (scan_en),
      .gclk    (clk_pay_base)
    );

    always_ff @(posedge clk_pay_base) begin
      if (rst) begin
        pay_base_q <= '0;
      end else begin
        pay_base_q <= reg_wdata[27:0];
      end
    end

    assign hdr_base[fb] = hdr_base_q;
    assign pay_base[fb] = pay_base_q;
  end

  // Flush request
  // A write of 1 while a flush is pending is ignored, so that the header cache sees one start per flush.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending_q <= 1'b0;
      flush_start_q <= 1'b0;
    end else begin
      flush_start_q <= write && reg_addr == ADDR_FLUSH && reg_wdata[0] && !flush_pending_q;
      if (write && reg_addr == ADDR_FLUSH && reg_wdata[0] && !flush_pending_q) begin
        flush_pending_q <= 1'b1;
      end else if (flush_done) begin
        flush_pending_q <= 1'b0;
      end
    end
  end

  // Sticky error bits, where an event wins over a clear in the same cycle
  assign error_set = {flush_done, sync_error, payload_write_error || writeback_error, read_error};
  assign error_clear = (write && reg_addr == ADDR_ERROR) ? reg_wdata[3:0] : 4'd0;
  assign fb_werr_set = ({8{payload_write_error}} & (8'd1 << payload_write_error_fb)) | {8{writeback_error}};
  assign fb_werr_clear = (write && reg_addr == ADDR_FB_WERR) ? reg_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits_q <= 4'd0;
      fb_werr_q <= 8'd0;
    end else begin
      error_bits_q <= (error_bits_q & ~error_clear) | error_set;
      fb_werr_q <= (fb_werr_q & ~fb_werr_clear) | fb_werr_set;
    end
  end

  // Event counters
  // A write clears a counter and keeps an event of the same cycle.
  assign cnt_regions_load = rst || (write && reg_addr == ADDR_CNT_REGIONS) || region_installed;

  rfc_icg u_gate_cnt_regions (
    .clk     (clk),
    .en      (cnt_regions_load),
    .test_en (scan_en),
    .gclk    (clk_cnt_regions)
  );

  always_ff @(posedge clk_cnt_regions) begin
    if (rst) begin
      cnt_regions_q <= 32'd0;
    end else if (write && reg_addr == ADDR_CNT_REGIONS) begin
      cnt_regions_q <= {31'd0, region_installed};
    end else begin
      cnt_regions_q <= cnt_regions_q + 32'd1;
    end
  end

  assign cnt_fetches_load = rst || (write && reg_addr == ADDR_CNT_FETCHES) || (fetch_done && div2_edge);

  rfc_icg u_gate_cnt_fetches (
    .clk     (clk),
    .en      (cnt_fetches_load),
    .test_en (scan_en),
    .gclk    (clk_cnt_fetches)
  );

  always_ff @(posedge clk_cnt_fetches) begin
    if (rst) begin
      cnt_fetches_q <= 32'd0;
    end else if (write && reg_addr == ADDR_CNT_FETCHES) begin
      cnt_fetches_q <= {31'd0, fetch_done && div2_edge};
    end else begin
      cnt_fetches_q <= cnt_fetches_q + 32'd1;
    end
  end

  assign cnt_hits_load = rst || (write && reg_addr == ADDR_CNT_HITS) || lookup_hit;

  rfc_icg u_gate_cnt_hits (
    .clk     (clk),
    .en      (cnt_hits_load),
    .test_en (scan_en),
    .gclk    (clk_cnt_hits)
  );

  always_ff @(posedge clk_cnt_hits) begin
    if (rst) begin
      cnt_hits_q <= 32'd0;
    end else if (write && reg_addr == ADDR_CNT_HITS) begin
      cnt_hits_q <= {31'd0, lookup_hit};
    end else begin
      cnt_hits_q <= cnt_hits_q + 32'd1;
    end
  end

  assign cnt_misses_load = rst || (write && reg_addr == ADDR_CNT_MISSES) || lookup_miss;

  rfc_icg u_gate_cnt_misses (
    .clk     (clk),
    .en      (cnt_misses_load),
    .test_en (scan_en),
    .gclk    (clk_cnt_misses)
  );

  always_ff @(posedge clk_cnt_misses) begin
    if (rst) begin
      cnt_misses_q <= 32'd0;
    end else if (write && reg_addr == ADDR_CNT_MISSES) begin
      cnt_misses_q <= {31'd0, lookup_miss};
    end else begin
      cnt_misses_q <= cnt_misses_q + 32'd1;
    end
  end

  // Sample divided-clock levels on their own edges
  always_ff @(posedge clk) begin
    if (rst) begin
      comp_idle_q <= 1'b0;
      fetch_idle_q <= 1'b0;
    end else begin
      if (div4_edge) begin
        comp_idle_q <= comp_idle;
      end
      if (div2_edge) begin
        fetch_idle_q <= fetch_idle;
      end
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(error_bits_q & irq_en_q);
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign reg_error = error_q;
  assign cfg_comp_en = comp_en_q;
  assign cfg_fetch_en = fetch_en_q;
  assign cfg_width = width_q;
  assign cfg_height = height_q;
  assign cfg_chroma_hdr = chroma_hdr_q;
  assign cfg_chroma_pay = chroma_pay_q;
  assign cfg_hdr_stride = stride_q;
  assign cfg_hdr_base = hdr_base;
  assign cfg_pay_base = pay_base;
  assign cfg_fb_werr = fb_werr_q;
  assign flush_start = flush_start_q;
  assign irq = irq_q;

endmodule
