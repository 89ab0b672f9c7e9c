// Kaduna-RFC top

module rfc #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         div_sync,
  output logic [1:0]   div_phase,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic         comp_valid,
  output logic         comp_ready,
  input  logic [159:0] comp_data,
  input  logic         comp_plane,
  input  logic         comp_sof,
  input  logic [2:0]   comp_fb,

  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic [13:0]  fetch_req_x,
  input  logic [13:0]  fetch_req_y,
  input  logic [4:0]   fetch_req_width,
  input  logic [4:0]   fetch_req_height,
  input  logic         fetch_req_plane,
  input  logic [2:0]   fetch_req_fb,
  input  logic [7:0]   fetch_req_tag,
  output logic         fetch_rsp_valid,
  input  logic         fetch_rsp_ready,
  output logic [255:0] fetch_rsp_data,
  output logic         fetch_rsp_last,
  output logic [7:0]   fetch_rsp_tag,
  output logic         fetch_rsp_error,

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

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq
);

  localparam int BANKS = (LANES > 2) ? LANES : 2;
  localparam int BANK_BITS = (BANKS > 2) ? 2 : 1;

  // Clocks and resets
  logic       clk_main;
  logic       clk_div2;
  logic       clk_div4;
  logic       hclk_root;
  logic [1:0] phase;
  logic       sync_error;
  logic       rst_clk;
  logic       rst_div2;
  logic       rst_div4;
  logic       rst_hclk;
  logic       rst_start;
  logic       port_enable;
  logic       comp_ready_reg;
  logic       fetch_req_ready_reg;
  logic       fetch_rsp_valid_reg;

  // Configuration and events
  logic             cfg_comp_en;
  logic             cfg_fetch_en;
  logic [9:0]       cfg_width;
  logic [9:0]       cfg_height;
  logic [23:0]      cfg_chroma_hdr;
  logic [23:0]      cfg_chroma_pay;
  logic [11:0]      cfg_hdr_stride;
  logic [7:0][27:0] cfg_hdr_base;
  logic [7:0][27:0] cfg_pay_base;
  logic [7:0]       cfg_fb_werr;
  logic             flush_start;
  logic             flush_busy;
  logic             flush_done;
  logic             init_busy;
  logic             fill_error;
  logic             payload_read_error;
  logic             read_error;
  logic             payload_write_error;
  logic [2:0]       payload_write_error_fb;
  logic             writeback_error;
  logic             region_installed;
  logic             fetch_done;
  logic             lookup_hit;
  logic             lookup_miss;
  logic             comp_idle;
  logic             fetch_idle;
  logic             irq;

  // AHB access and its crossing
  logic        acc_valid;
  logic        acc_write;
  logic [11:2] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // Compressor to payload buffer
  logic         accept_rows;
  logic         accept_region;
  logic         buffer_idle;
  logic [1:0]   beat_count;
  logic [255:0] beat_data;
  logic         region_start;
  logic         region_full;
  logic [36:0]  region_header_addr;
  logic         region_end;
  logic [63:0]  region_header;
  logic [2:0]   region_fb;
  logic [4:0]   region_beats;

  // Header install
  logic             ins_valid;
  logic             ins_ready;
  logic [36:0]      ins_addr;
  logic [63:0]      ins_data;
  logic             ins_lost;
  logic [7:0]       pend_valid;
  logic [7:0][36:0] pend_addr;

  // Payload writes
  logic         pw_aw_valid;
  logic         pw_aw_ready;
  logic [39:0]  pw_aw_addr;
  logic [3:0]   pw_aw_len;
  logic         pw_w_valid;
  logic         pw_w_ready;
  logic [127:0] pw_w_data;
  logic         pw_w_last;
  logic         pw_b_valid;
  logic [1:0]   pw_b_resp;

  // Header lookups
  logic        lk_valid;
  logic        lk_ready;
  logic [36:0] lk_addr;
  logic [3:0]  lk_id;
  logic        lk_rsp_valid;
  logic [3:0]  lk_rsp_id;
  logic [63:0] lk_rsp_data;
  logic        lk_rsp_error;

  // Header fills and write-backs
  logic        hf_ar_valid;
  logic        hf_ar_ready;
  logic [39:0] hf_ar_addr;
  logic [2:0]  hf_ar_id;
  logic        hf_r_valid;
  logic [2:0]  hf_r_id;
  logic [63:0] hf_r_data;
  logic [1:0]  hf_r_resp;
  logic        hw_aw_valid;
  logic        hw_aw_ready;
  logic [39:0] hw_aw_addr;
  logic        hw_w_valid;
  logic        hw_w_ready;
  logic [63:0] hw_w_data;
  logic        hw_b_valid;
  logic [1:0]  hw_b_resp;

  // Payload reads
  logic         pr_ar_valid;
  logic         pr_ar_ready;
  logic [39:0]  pr_ar_addr;
  logic [2:0]   pr_ar_len;
  logic [4:0]   pr_ar_id;
  logic         pr_r_valid;
  logic [4:0]   pr_r_id;
  logic [127:0] pr_r_data;
  logic [1:0]   pr_r_resp;
  logic         pr_r_last;

  // Fetch descriptors
  logic        fd_valid;
  logic        fd_ready;
  logic        fd_set;
  logic [13:0] fd_x;
  logic [13:0] fd_y;
  logic [4:0]  fd_width;
  logic [4:0]  fd_height;
  logic        fd_plane;
  logic [7:0]  fd_tag;
  logic [9:0]  fd_ux0;
  logic [11:0] fd_uy0;
  logic [1:0]  fd_ucols;
  logic [2:0]  fd_urows;
  logic [13:0] fd_frame_w;
  logic [13:0] fd_frame_h;
  logic        fd_error;
  logic [1:0]  set_free;
  logic        align_idle;

  // Region descriptors from fetch to issue
  logic                      rd_valid;
  logic                      rd_ready;
  logic [36:0]               rd_addr;
  logic [2:0]                rd_fb;
  logic [1:0]                rd_first;
  logic [1:0]                rd_last;
  logic [1:0]                rd_col;
  logic [1:0]                rd_cols;
  logic [3:0][BANK_BITS-1:0] rd_bank;
  logic [3:0][3:0]           rd_slot;
  logic [2:0]                rd_seq;
  logic                      rd_error;

  // Return buffer
  logic         rb_wr_en;
  logic [6:0]   rb_wr_entry;
  logic         rb_wr_half;
  logic [127:0] rb_wr_data;

  // Lanes
  logic [LANES-1:0]         job_valid;
  logic [LANES-1:0]         job_ready;
  logic [LANES-1:0][6:0]    job_entry;
  logic [LANES-1:0][9:0]    job_len;
  logic [LANES-1:0]         job_error;
  logic [LANES-1:0]         job_set;
  logic [LANES-1:0][3:0]    job_slot;
  logic [LANES-1:0]         job_bank;
  logic [LANES-1:0][1:0]    job_turn;
  logic [LANES-1:0]         lane_done;
  logic [LANES-1:0]         lane_done_set;
  logic [LANES-1:0]         lane_done_error;
  logic [LANES-1:0]         rbuf_rd_en;
  logic [LANES-1:0]         rbuf_rd_wait;
  logic [LANES-1:0]         rbuf_rd_grant;
  logic [LANES-1:0][6:0]    rbuf_rd_entry;
  logic [LANES-1:0][255:0]  rbuf_rd_data;
  logic [LANES-1:0]         ls_wr_en;
  logic [LANES-1:0]         ls_wr_set;
  logic [LANES-1:0]         ls_wr_bank;
  logic [LANES-1:0][5:0]    ls_wr_row;
  logic [LANES-1:0][159:0]  ls_wr_data;

  // Line store reads
  logic                    ls_rd_set;
  logic [BANKS-1:0]        ls_rd_en;
  logic [BANKS-1:0][5:0]   ls_rd_row;
  logic [BANKS-1:0][159:0] ls_rd_data;

  // Clock unit
  rfc_clk_unit u_clk (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .div_sync   (div_sync),
    .rst        (rst_clk),
    .rst_start  (rst_start),
    .clk_main   (clk_main),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .phase      (phase),
    .div_phase  (div_phase),
    .sync_error (sync_error)
  );

  // AHB clock test mux
  rfc_clkmux u_hclk_mux (
    .clk0 (hclk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (hclk_root)
  );

  // Reset unit
  rfc_reset u_rst (
    .clk_main    (clk_main),
    .clk_div2    (clk_div2),
    .clk_div4    (clk_div4),
    .rst_n       (rst_n),
    .hrst_n      (hrst_n),
    .scan_mode   (scan_mode),
    .rst_clk     (rst_clk),
    .rst_div2    (rst_div2),
    .rst_div4    (rst_div4),
    .rst_hclk    (rst_hclk),
    .rst_start   (rst_start),
    .port_enable (port_enable)
  );

  // Codec port handshakes, closed while rst_n is low
  assign comp_ready = comp_ready_reg && port_enable;
  assign fetch_req_ready = fetch_req_ready_reg && port_enable;
  assign fetch_rsp_valid = fetch_rsp_valid_reg && port_enable;

  // Compressor
  rfc_comp u_comp (
    .clk                (clk_div4),
    .rst                (rst_div4),
    .scan_en            (scan_en),
    .comp_valid         (comp_valid),
    .comp_ready         (comp_ready_reg),
    .comp_data          (comp_data),
    .comp_plane         (comp_plane),
    .comp_sof           (comp_sof),
    .comp_fb            (comp_fb),
    .cfg_hdr_base       (cfg_hdr_base),
    .cfg_chroma_hdr     (cfg_chroma_hdr),
    .cfg_chroma_pay     (cfg_chroma_pay),
    .cfg_width          (cfg_width),
    .cfg_hdr_stride     (cfg_hdr_stride),
    .accept_rows        (accept_rows),
    .accept_region      (accept_region),
    .buffer_idle        (buffer_idle),
    .beat_count         (beat_count),
    .beat_data          (beat_data),
    .region_start       (region_start),
    .region_full        (region_full),
    .region_header_addr (region_header_addr),
    .region_end         (region_end),
    .region_header      (region_header),
    .region_fb          (region_fb),
    .region_beats       (region_beats),
    .comp_idle          (comp_idle)
  );

  // Payload buffer
  rfc_pbuf u_pbuf (
    .clk                    (clk_main),
    .rst                    (rst_clk),
    .scan_en                (scan_en),
    .phase                  (phase),
    .cfg_comp_en            (cfg_comp_en),
    .init_busy              (init_busy),
    .cfg_pay_base           (cfg_pay_base),
    .beat_count             (beat_count),
    .beat_data              (beat_data),
    .region_start           (region_start),
    .region_full            (region_full),
    .region_header_addr     (region_header_addr),
    .region_end             (region_end),
    .region_header          (region_header),
    .region_fb              (region_fb),
    .region_beats           (region_beats),
    .accept_rows            (accept_rows),
    .accept_region          (accept_region),
    .buffer_idle            (buffer_idle),
    .ins_valid              (ins_valid),
    .ins_ready              (ins_ready),
    .ins_addr               (ins_addr),
    .ins_data               (ins_data),
    .ins_lost               (ins_lost),
    .pend_valid             (pend_valid),
    .pend_addr              (pend_addr),
    .pw_aw_valid            (pw_aw_valid),
    .pw_aw_ready            (pw_aw_ready),
    .pw_aw_addr             (pw_aw_addr),
    .pw_aw_len              (pw_aw_len),
    .pw_w_valid             (pw_w_valid),
    .pw_w_ready             (pw_w_ready),
    .pw_w_data              (pw_w_data),
    .pw_w_last              (pw_w_last),
    .pw_b_valid             (pw_b_valid),
    .pw_b_resp              (pw_b_resp),
    .payload_write_error    (payload_write_error),
    .payload_write_error_fb (payload_write_error_fb),
    .region_installed       (region_installed)
  );

  // Header cache
  rfc_hdr_cache u_hc (
    .clk             (clk_main),
    .rst             (rst_clk),
    .scan_en         (scan_en),
    .lk_valid        (lk_valid),
    .lk_ready        (lk_ready),
    .lk_addr         (lk_addr),
    .lk_id           (lk_id),
    .lk_rsp_valid    (lk_rsp_valid),
    .lk_rsp_id       (lk_rsp_id),
    .lk_rsp_data     (lk_rsp_data),
    .lk_rsp_error    (lk_rsp_error),
    .ins_valid       (ins_valid),
    .ins_ready       (ins_ready),
    .ins_addr        (ins_addr),
    .ins_data        (ins_data),
    .ins_lost        (ins_lost),
    .pend_valid      (pend_valid),
    .pend_addr       (pend_addr),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy),
    .flush_done      (flush_done),
    .init_busy       (init_busy),
    .hf_ar_valid     (hf_ar_valid),
    .hf_ar_ready     (hf_ar_ready),
    .hf_ar_addr      (hf_ar_addr),
    .hf_ar_id        (hf_ar_id),
    .hf_r_valid      (hf_r_valid),
    .hf_r_id         (hf_r_id),
    .hf_r_data       (hf_r_data),
    .hf_r_resp       (hf_r_resp),
    .hw_aw_valid     (hw_aw_valid),
    .hw_aw_ready     (hw_aw_ready),
    .hw_aw_addr      (hw_aw_addr),
    .hw_w_valid      (hw_w_valid),
    .hw_w_ready      (hw_w_ready),
    .hw_w_data       (hw_w_data),
    .hw_b_valid      (hw_b_valid),
    .hw_b_resp       (hw_b_resp),
    .read_error      (fill_error),
    .writeback_error (writeback_error),
    .lookup_hit      (lookup_hit),
    .lookup_miss     (lookup_miss)
  );

  // Fetch front end
  rfc_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk              (clk_div2),
    .rst              (rst_div2),
    .scan_en          (scan_en),
    .cfg_fetch_en     (cfg_fetch_en),
    .init_busy        (init_busy),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_chroma_hdr   (cfg_chroma_hdr),
    .cfg_hdr_stride   (cfg_hdr_stride),
    .cfg_hdr_base     (cfg_hdr_base),
    .cfg_fb_werr      (cfg_fb_werr),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready_reg),
    .fetch_req_x      (fetch_req_x),
    .fetch_req_y      (fetch_req_y),
    .fetch_req_width  (fetch_req_width),
    .fetch_req_height (fetch_req_height),
    .fetch_req_plane  (fetch_req_plane),
    .fetch_req_fb     (fetch_req_fb),
    .fetch_req_tag    (fetch_req_tag),
    .fd_valid         (fd_valid),
    .fd_ready         (fd_ready),
    .fd_set           (fd_set),
    .fd_x             (fd_x),
    .fd_y             (fd_y),
    .fd_width         (fd_width),
    .fd_height        (fd_height),
    .fd_plane         (fd_plane),
    .fd_tag           (fd_tag),
    .fd_ux0           (fd_ux0),
    .fd_uy0           (fd_uy0),
    .fd_ucols         (fd_ucols),
    .fd_urows         (fd_urows),
    .fd_frame_w       (fd_frame_w),
    .fd_frame_h       (fd_frame_h),
    .fd_error         (fd_error),
    .set_free         (set_free),
    .align_idle       (align_idle),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_addr          (rd_addr),
    .rd_fb            (rd_fb),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .rd_col           (rd_col),
    .rd_cols          (rd_cols),
    .rd_bank          (rd_bank),
    .rd_slot          (rd_slot),
    .rd_seq           (rd_seq),
    .rd_error         (rd_error),
    .fetch_idle       (fetch_idle)
  );

  // Fetch issue
  rfc_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk          (clk_main),
    .rst          (rst_clk),
    .scan_en      (scan_en),
    .phase        (phase),
    .cfg_pay_base (cfg_pay_base),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_addr      (rd_addr),
    .rd_fb        (rd_fb),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_col       (rd_col),
    .rd_cols      (rd_cols),
    .rd_bank      (rd_bank),
    .rd_slot      (rd_slot),
    .rd_seq       (rd_seq),
    .rd_error     (rd_error),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_addr      (lk_addr),
    .lk_id        (lk_id),
    .lk_rsp_valid (lk_rsp_valid),
    .lk_rsp_id    (lk_rsp_id),
    .lk_rsp_data  (lk_rsp_data),
    .lk_rsp_error (lk_rsp_error),
    .pr_ar_valid  (pr_ar_valid),
    .pr_ar_ready  (pr_ar_ready),
    .pr_ar_addr   (pr_ar_addr),
    .pr_ar_len    (pr_ar_len),
    .pr_ar_id     (pr_ar_id),
    .pr_r_valid   (pr_r_valid),
    .pr_r_id      (pr_r_id),
    .pr_r_data    (pr_r_data),
    .pr_r_resp    (pr_r_resp),
    .pr_r_last    (pr_r_last),
    .rb_wr_en     (rb_wr_en),
    .rb_wr_entry  (rb_wr_entry),
    .rb_wr_half   (rb_wr_half),
    .rb_wr_data   (rb_wr_data),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_entry    (job_entry),
    .job_len      (job_len),
    .job_error    (job_error),
    .job_set      (job_set),
    .job_slot     (job_slot),
    .job_bank     (job_bank),
    .job_turn     (job_turn),
    .lane_done    (lane_done),
    .read_error   (payload_read_error)
  );

  // AXI switch
  rfc_axi u_axi (
    .clk         (clk_main),
    .rst         (rst_clk),
    .scan_en     (scan_en),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .pw_aw_valid (pw_aw_valid),
    .pw_aw_ready (pw_aw_ready),
    .pw_aw_addr  (pw_aw_addr),
    .pw_aw_len   (pw_aw_len),
    .pw_w_valid  (pw_w_valid),
    .pw_w_ready  (pw_w_ready),
    .pw_w_data   (pw_w_data),
    .pw_w_last   (pw_w_last),
    .pw_b_valid  (pw_b_valid),
    .pw_b_resp   (pw_b_resp),
    .hf_ar_valid (hf_ar_valid),
    .hf_ar_ready (hf_ar_ready),
    .hf_ar_addr  (hf_ar_addr),
    .hf_ar_id    (hf_ar_id),
    .hf_r_valid  (hf_r_valid),
    .hf_r_id     (hf_r_id),
    .hf_r_data   (hf_r_data),
    .hf_r_resp   (hf_r_resp),
    .hw_aw_valid (hw_aw_valid),
    .hw_aw_ready (hw_aw_ready),
    .hw_aw_addr  (hw_aw_addr),
    .hw_w_valid  (hw_w_valid),
    .hw_w_ready  (hw_w_ready),
    .hw_w_data   (hw_w_data),
    .hw_b_valid  (hw_b_valid),
    .hw_b_resp   (hw_b_resp),
    .pr_ar_valid (pr_ar_valid),
    .pr_ar_ready (pr_ar_ready),
    .pr_ar_addr  (pr_ar_addr),
    .pr_ar_len   (pr_ar_len),
    .pr_ar_id    (pr_ar_id),
    .pr_r_valid  (pr_r_valid),
    .pr_r_id     (pr_r_id),
    .pr_r_data   (pr_r_data),
    .pr_r_resp   (pr_r_resp),
    .pr_r_last   (pr_r_last)
  );

  // Return buffer
  rfc_rbuf #(
    .LANES (LANES)
  ) u_rbuf (
    .clk         (clk_main),
    .rst         (rst_clk),
    .scan_en     (scan_en),
    .phase       (phase),
    .rb_wr_en    (rb_wr_en),
    .rb_wr_entry (rb_wr_entry),
    .rb_wr_half  (rb_wr_half),
    .rb_wr_data  (rb_wr_data),
    .rd_en       (rbuf_rd_en),
    .rd_wait     (rbuf_rd_wait),
    .rd_entry    (rbuf_rd_entry),
    .rd_grant    (rbuf_rd_grant),
    .rd_data     (rbuf_rd_data)
  );

  // Decompression lanes
  for (genvar k = 0; k < LANES; k++) begin : u_lane
    rfc_lane #(
      .LANES (LANES),
      .INDEX (k)
    ) u_lane (
      .clk             (clk_div2),
      .rst             (rst_div2),
      .scan_en         (scan_en),
      .job_valid       (job_valid[k]),
      .job_ready       (job_ready[k]),
      .job_entry       (job_entry[k]),
      .job_len         (job_len[k]),
      .job_error       (job_error[k]),
      .job_set         (job_set[k]),
      .job_slot        (job_slot[k]),
      .job_bank        (job_bank[k]),
      .job_turn        (job_turn[k]),
      .set_free        (set_free),
      .rd_en           (rbuf_rd_en[k]),
      .rd_wait         (rbuf_rd_wait[k]),
      .rd_entry        (rbuf_rd_entry[k]),
      .rd_grant        (rbuf_rd_grant[k]),
      .rd_data         (rbuf_rd_data[k]),
      .ls_wr_en        (ls_wr_en[k]),
      .ls_wr_set       (ls_wr_set[k]),
      .ls_wr_bank      (ls_wr_bank[k]),
      .ls_wr_row       (ls_wr_row[k]),
      .ls_wr_data      (ls_wr_data[k]),
      .lane_done       (lane_done[k]),
      .lane_done_set   (lane_done_set[k]),
      .lane_done_error (lane_done_error[k])
    );
  end

  // Line stores
  rfc_lstore #(
    .LANES (LANES)
  ) u_lstore (
    .clk     (clk_div2),
    .scan_en (scan_en),
    .wr_en   (ls_wr_en),
    .wr_set  (ls_wr_set),
    .wr_bank (ls_wr_bank),
    .wr_row  (ls_wr_row),
    .wr_data (ls_wr_data),
    .rd_set  (ls_rd_set),
    .rd_en   (ls_rd_en),
    .rd_row  (ls_rd_row),
    .rd_data (ls_rd_data)
  );

  // Aligner
  rfc_align #(
    .LANES (LANES)
  ) u_align (
    .clk             (clk_div2),
    .rst             (rst_div2),
    .scan_en         (scan_en),
    .fd_valid        (fd_valid),
    .fd_ready        (fd_ready),
    .fd_set          (fd_set),
    .fd_x            (fd_x),
    .fd_y            (fd_y),
    .fd_width        (fd_width),
    .fd_height       (fd_height),
    .fd_plane        (fd_plane),
    .fd_tag          (fd_tag),
    .fd_ux0          (fd_ux0),
    .fd_uy0          (fd_uy0),
    .fd_ucols        (fd_ucols),
    .fd_urows        (fd_urows),
    .fd_frame_w      (fd_frame_w),
    .fd_frame_h      (fd_frame_h),
    .fd_error        (fd_error),
    .lane_done       (lane_done),
    .lane_done_set   (lane_done_set),
    .lane_done_error (lane_done_error),
    .ls_rd_set       (ls_rd_set),
    .ls_rd_en        (ls_rd_en),
    .ls_rd_row       (ls_rd_row),
    .ls_rd_data      (ls_rd_data),
    .fetch_rsp_valid (fetch_rsp_valid_reg),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_last  (fetch_rsp_last),
    .fetch_rsp_tag   (fetch_rsp_tag),
    .fetch_rsp_error (fetch_rsp_error),
    .set_free        (set_free),
    .fetch_done      (fetch_done),
    .align_idle      (align_idle)
  );

  // AHB slave
  rfc_ahb u_ahb (
    .hclk          (hclk_root),
    .rst           (rst_hclk),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error)
  );

  // Configuration crossing
  rfc_cfg_cross u_cfgx (
    .hclk         (hclk_root),
    .rst_hclk     (rst_hclk),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_rdata    (acc_rdata),
    .acc_error    (acc_error),
    .irq_hclk     (ahb_irq),
    .clk          (clk_main),
    .rst_clk      (rst_clk),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .irq          (irq)
  );

  // Registers
  assign read_error = fill_error || payload_read_error;

  rfc_regs u_regs (
    .clk                    (clk_main),
    .rst                    (rst_clk),
    .scan_en                (scan_en),
    .phase                  (phase),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .reg_error              (reg_error),
    .cfg_comp_en            (cfg_comp_en),
    .cfg_fetch_en           (cfg_fetch_en),
    .cfg_width              (cfg_width),
    .cfg_height             (cfg_height),
    .cfg_chroma_hdr         (cfg_chroma_hdr),
    .cfg_chroma_pay         (cfg_chroma_pay),
    .cfg_hdr_stride         (cfg_hdr_stride),
    .cfg_hdr_base           (cfg_hdr_base),
    .cfg_pay_base           (cfg_pay_base),
    .cfg_fb_werr            (cfg_fb_werr),
    .flush_start            (flush_start),
    .flush_busy             (flush_busy),
    .flush_done             (flush_done),
    .init_busy              (init_busy),
    .read_error             (read_error),
    .payload_write_error    (payload_write_error),
    .payload_write_error_fb (payload_write_error_fb),
    .writeback_error        (writeback_error),
    .sync_error             (sync_error),
    .region_installed       (region_installed),
    .fetch_done             (fetch_done),
    .lookup_hit             (lookup_hit),
    .lookup_miss            (lookup_miss),
    .comp_idle              (comp_idle),
    .fetch_idle             (fetch_idle),
    .irq                    (irq)
  );

  // Scan chains are stitched after placement
  assign scan_out = 24'd0;

endmodule
