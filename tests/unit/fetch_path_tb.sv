// Fetch path bench

`timescale 1ns / 1ps

module fetch_path_tb;

  parameter int LANES = 2;
  localparam int BANKS = (LANES > 2) ? LANES : 2;
  localparam int BANK_BITS = (BANKS > 2) ? 2 : 1;
  localparam int RING = (128 / LANES) / 2 * 2;

  // Clocks, phase and resets
  logic       clk = 1'b0;
  logic       clk_div2 = 1'b0;
  logic [1:0] phase = 2'd0;
  logic       rst_clk = 1'b1;
  logic       rst_div2 = 1'b1;
  longint     cycle = 0;

  // Configuration
  logic             cfg_fetch_en = 1'b0;
  logic             init_busy = 1'b0;
  logic [9:0]       cfg_width = 10'd40;
  logic [9:0]       cfg_height = 10'd23;
  logic [23:0]      cfg_chroma_hdr = 24'd0;
  logic [7:0][27:0] cfg_hdr_base = '0;
  logic [7:0][27:0] cfg_pay_base = '0;
  logic [7:0]       cfg_fb_werr = 8'd0;

  // Fetch port
  logic        fetch_req_valid = 1'b0;
  logic        fetch_req_ready;
  logic [13:0] fetch_req_x = 14'd0;
  logic [13:0] fetch_req_y = 14'd0;
  logic [4:0]  fetch_req_width = 5'd16;
  logic [4:0]  fetch_req_height = 5'd16;
  logic        fetch_req_plane = 1'b0;
  logic [2:0]  fetch_req_fb = 3'd0;
  logic [7:0]  fetch_req_tag = 8'd0;
  logic        fetch_idle;

  // Aligner side
  logic        fd_valid;
  logic        fd_ready = 1'b0;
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
  logic [1:0]  set_free = 2'b11;
  logic        align_idle = 1'b1;

  // Between the front end and the issue unit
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

  // Header cache side
  logic        lk_valid;
  logic        lk_ready = 1'b0;
  logic [36:0] lk_addr;
  logic [3:0]  lk_id;
  logic        lk_rsp_valid = 1'b0;
  logic [3:0]  lk_rsp_id = 4'd0;
  logic [63:0] lk_rsp_data = 64'd0;
  logic        lk_rsp_error = 1'b0;

  // Between the issue unit and the AXI switch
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

  // Return buffer and lanes
  logic                   rb_wr_en;
  logic [6:0]             rb_wr_entry;
  logic                   rb_wr_half;
  logic [127:0]           rb_wr_data;
  logic [LANES-1:0]       job_valid;
  logic [LANES-1:0]       job_ready = '0;
  logic [LANES-1:0][6:0]  job_entry;
  logic [LANES-1:0][9:0]  job_len;
  logic [LANES-1:0]       job_error;
  logic [LANES-1:0]       job_set;
  logic [LANES-1:0][3:0]  job_slot;
  logic [LANES-1:0]       job_bank;
  logic [LANES-1:0][1:0]  job_turn;
  logic [LANES-1:0]       lane_done = '0;
  logic [LANES-1:0]       lane_done_set = '0;
  logic                   read_error;

  // AXI port
  logic         axi_awvalid;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [5:0]   axi_rid = 6'd0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = 2'd0;
  logic         axi_rlast = 1'b0;
  logic         unused_pw_aw_ready;
  logic         unused_pw_w_ready;
  logic         unused_pw_b_valid;
  logic [1:0]   unused_pw_b_resp;
  logic         unused_hf_ar_ready;
  logic         unused_hf_r_valid;
  logic [2:0]   unused_hf_r_id;
  logic [63:0]  unused_hf_r_data;
  logic [1:0]   unused_hf_r_resp;
  logic         unused_hw_aw_ready;
  logic         unused_hw_w_ready;
  logic         unused_hw_b_valid;
  logic [1:0]   unused_hw_b_resp;

  rfc_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk              (clk_div2),
    .rst              (rst_div2),
    .scan_en          (1'b0),
    .cfg_fetch_en     (cfg_fetch_en),
    .init_busy        (init_busy),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_chroma_hdr   (cfg_chroma_hdr),
    .cfg_hdr_base     (cfg_hdr_base),
    .cfg_fb_werr      (cfg_fb_werr),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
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

  rfc_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk          (clk),
    .rst          (rst_clk),
    .scan_en      (1'b0),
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
    .read_error   (read_error)
  );

  rfc_axi u_axi (
    .clk         (clk),
    .rst         (rst_clk),
    .scan_en     (1'b0),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b1),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .axi_bid     (6'd0),
    .axi_bresp   (2'd0),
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
    .pw_aw_valid (1'b0),
    .pw_aw_ready (unused_pw_aw_ready),
    .pw_aw_addr  (40'd0),
    .pw_aw_len   (4'd0),
    .pw_w_valid  (1'b0),
    .pw_w_ready  (unused_pw_w_ready),
    .pw_w_data   (128'd0),
    .pw_w_last   (1'b0),
    .pw_b_valid  (unused_pw_b_valid),
    .pw_b_resp   (unused_pw_b_resp),
    .hf_ar_valid (1'b0),
    .hf_ar_ready (unused_hf_ar_ready),
    .hf_ar_addr  (40'd0),
    .hf_ar_id    (3'd0),
    .hf_r_valid  (unused_hf_r_valid),
    .hf_r_id     (unused_hf_r_id),
    .hf_r_data   (unused_hf_r_data),
    .hf_r_resp   (unused_hf_r_resp),
    .hw_aw_valid (1'b0),
    .hw_aw_ready (unused_hw_aw_ready),
    .hw_aw_addr  (40'd0),
    .hw_w_valid  (1'b0),
    .hw_w_ready  (unused_hw_w_ready),
    .hw_w_data   (64'd0),
    .hw_b_valid  (unused_hw_b_valid),
    .hw_b_resp   (unused_hw_b_resp),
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

  // Root clock with DIV2 rising on the edges that end phases 1 and 3
  initial begin
    forever begin
      #0.444444;
      if (phase[0]) begin
        clk_div2 = 1'b1;
      end
      clk = 1'b1;
      #0.444444;
      clk = 1'b0;
      clk_div2 = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase + 2'd1;
    cycle <= cycle + 1;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL %0.3f ns: %s", $realtime, what);
      end
    end
  endtask

  // Knobs for each scenario
  int  hit_latency = 2;
  int  miss_rate = 0;
  int  miss_latency = 40;
  bit  lookup_stalls = 1'b0;
  int  memory_latency = 30;
  int  memory_jitter = 0;
  bit  read_interleave = 1'b0;
  bit  ar_stalls = 1'b0;
  bit  lane_stalls = 1'b0;
  int  fill_error_rate = 0;
  int  invalid_rate = 0;
  int  read_error_rate = 0;
  int  raw_rate = 10;
  int  longest = 639;
  bit  page_end = 1'b0;
  longint salt = 64'h1234_5678_9abc_def0;

  // Memory contents
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] v;
    v = value;
    v = v ^ (v >> 33);
    v = v * 64'hff51afd7ed558ccd;
    v = v ^ (v >> 33);
    v = v * 64'hc4ceb9fe1a85ec53;
    v = v ^ (v >> 33);
    return v;
  endfunction

  function automatic logic [63:0] header_of(input logic [36:0] addr);
    logic [63:0] h;
    logic [63:0] header;
    logic [63:0] pick;
    int          len;
    h = mix({27'd0, addr} ^ salt);
    header = '0;
    header[23:0] = page_end ? {h[23:8], 8'hfc + 8'(h[1:0])} : h[23:0];
    for (int unit = 0; unit < 4; unit++) begin
      pick = mix(h + 64'(unit));
      if (int'(pick[15:0] % 100) < raw_rate) begin
        len = 640;
      end else begin
        len = 64 + int'(pick[31:16] % (longest - 63));
      end
      header[24 + 10 * unit +: 10] = 10'(len);
    end
    if (int'(mix(h ^ 64'h77)[15:0] % 1000) < invalid_rate) begin
      header[63:24] = '0;
    end
    return header;
  endfunction

  function automatic bit fill_fails(input logic [36:0] addr);
    return int'(mix({27'd0, addr} ^ salt ^ 64'h5151)[15:0] % 1000) < fill_error_rate;
  endfunction

  function automatic logic [127:0] beat_data(input logic [35:0] beat);
    return {mix({28'd0, beat} ^ salt ^ 64'h1), mix({28'd0, beat} ^ salt ^ 64'h2)};
  endfunction

  function automatic bit beat_fails(input logic [35:0] beat);
    return int'(mix({28'd0, beat} ^ salt ^ 64'h3)[15:0] % 1000) < read_error_rate;
  endfunction

  // Find beat b of a unit, wrapping modulo 2^24 beats from the payload base
  function automatic logic [35:0] payload_beat(input logic [27:0] base, input logic [23:0] pointer, input int b);
    logic [23:0] wrapped;
    wrapped = pointer + 24'(b);
    return {base, 8'd0} + 36'(wrapped);
  endfunction

  // Expected jobs, per lane, in order
  typedef struct {
    int          lane;
    int          fetch;
    int          set;
    int          slot;
    int          bank;
    int          len;
    bit          error;
    logic [27:0] base;
    logic [23:0] pointer;
    logic [35:0] beat;
    int          beats;
  } job_e;

  job_e job_list [$];

  // Take the oldest expected job of a lane
  function automatic bit next_job(int lane, output job_e job);
    for (int i = 0; i < job_list.size(); i++) begin
      if (job_list[i].lane == lane) begin
        job = job_list[i];
        job_list.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int jobs_left(int lane);
    int count = 0;
    foreach (job_list[i]) begin
      count += (job_list[i].lane == lane);
    end
    return count;
  endfunction
  int   accepted = 0;
  int   units_expected = 0;
  int   units_done = 0;
  int   error_units = 0;

  function automatic int ceil128(int len);
    return (len + 127) / 128;
  endfunction

  // Work out the jobs of one request in row-major unit order
  task automatic expect_request(int x, int y, int width, int height, int plane, int fb, bit werr);
    int          frame_w;
    int          frame_h;
    int          ux0;
    int          ux1;
    int          uy0;
    int          uy1;
    int          count [3];
    logic [36:0] addr;
    logic [63:0] header;
    int          len [4];
    bit          bad;
    int          offset;
    job_e        job;
    frame_w = 16 * int'(cfg_width);
    frame_h = 16 * (plane ? (int'(cfg_height) + 1) / 2 : int'(cfg_height));
    ux0 = (x < 0) ? 0 : (x >= frame_w) ? frame_w / 16 - 1 : x / 16;
    ux1 = (x + width - 1 < 0) ? 0 : (x + width - 1 >= frame_w) ? frame_w / 16 - 1 : (x + width - 1) / 16;
    uy0 = (y < 0) ? 0 : (y >= frame_h) ? frame_h / 4 - 1 : y / 4;
    uy1 = (y + height - 1 < 0) ? 0 : (y + height - 1 >= frame_h) ? frame_h / 4 - 1 : (y + height - 1) / 4;
    for (int b = 0; b < 3; b++) begin
      count[b] = 0;
    end
    for (int uy = uy0; uy <= uy1; uy++) begin
      for (int ux = ux0; ux <= ux1; ux++) begin
        addr = 37'({cfg_hdr_base[fb], 9'd0}) + 37'(plane ? int'(cfg_chroma_hdr) : 0) + 37'((uy / 4) * int'(cfg_width) + ux);
        header = header_of(addr);
        bad = werr || fill_fails(addr);
        for (int u = 0; u < 4; u++) begin
          len[u] = int'(header[24 + 10 * u +: 10]);
          bad = bad || len[u] < 64 || len[u] > 640;
        end
        offset = 0;
        for (int u = 0; u < uy % 4; u++) begin
          offset += ceil128(len[u]);
        end
        job.fetch = accepted;
        job.set = accepted % 2;
        job.bank = (ux + uy) % BANKS;
        job.slot = count[job.bank];
        count[job.bank]++;
        job.len = len[uy % 4];
        job.base = cfg_pay_base[fb];
        job.pointer = header[23:0] + 24'(offset);
        job.beat = payload_beat(job.base, job.pointer, 0);
        job.beats = ceil128(job.len);
        job.error = bad;
        for (int b = 0; b < job.beats && !bad; b++) begin
          job.error = job.error || beat_fails(payload_beat(job.base, job.pointer, b));
        end
        error_units += job.error;
        job.lane = (LANES == 1) ? 0 : job.bank;
        job_list.push_back(job);
        units_expected++;
      end
    end
    accepted++;
  endtask

  // Fetch requests, driven between DIV2 edges
  longint accept_cycle = -1;

  task automatic send(int x, int y, int width, int height, int plane, int fb);
    @(negedge clk_div2);
    fetch_req_x = 14'(x);
    fetch_req_y = 14'(y);
    fetch_req_width = 5'(width);
    fetch_req_height = 5'(height);
    fetch_req_plane = 1'(plane);
    fetch_req_fb = 3'(fb);
    fetch_req_tag = 8'(accepted);
    fetch_req_valid = 1'b1;
    while (!fetch_req_ready) begin
      @(negedge clk_div2);
    end
    expect_request(x, y, width, height, plane, fb, cfg_fb_werr[fb]);
    @(negedge clk_div2);
    fetch_req_valid = 1'b0;
  endtask

  // Header cache stand-in
  typedef struct {
    longint      due;
    int          id;
    logic [63:0] data;
    bit          error;
  } answer_t;

  answer_t answers [$];
  bit      lookup_busy [16];
  int      lookups = 0;

  always @(posedge clk) begin
    lk_ready <= !rst_clk && (!lookup_stalls || $urandom_range(0, 3) != 0);
    lk_rsp_valid <= 1'b0;
    if (rst_clk) begin
      answers.delete();
      for (int id = 0; id < 16; id++) begin
        lookup_busy[id] = 1'b0;
      end
    end else begin
      if (lk_valid && lk_ready) begin
        answer_t answer;
        check(!lookup_busy[lk_id], $sformatf("lookup ID %0d reused while outstanding", lk_id));
        lookup_busy[lk_id] = 1'b1;
        answer.id = int'(lk_id);
        answer.error = fill_fails(lk_addr);
        answer.data = answer.error ? 64'd0 : header_of(lk_addr);
        if ($urandom_range(0, 99) < miss_rate) begin
          answer.due = cycle + longint'(miss_latency + $urandom_range(0, miss_latency));
        end else begin
          answer.due = cycle + longint'(hit_latency);
        end
        answers.push_back(answer);
        lookups++;
      end
      // Answer the earliest due lookup, so hits pass misses
      begin
        int best;
        best = -1;
        for (int i = 0; i < answers.size(); i++) begin
          if (answers[i].due <= cycle && (best < 0 || answers[i].due < answers[best].due)) begin
            best = i;
          end
        end
        if (best >= 0) begin
          lk_rsp_valid <= 1'b1;
          lk_rsp_id <= 4'(answers[best].id);
          lk_rsp_data <= answers[best].data;
          lk_rsp_error <= answers[best].error;
          lookup_busy[answers[best].id] = 1'b0;
          answers.delete(best);
        end
      end
    end
  end

  // Memory model on the AXI port
  typedef struct {
    longint      due;
    int          id;
    logic [35:0] beat;
    int          beats;
    int          sent;
  } read_t;

  read_t  reads [$];
  bit     id_busy [64];
  int     current = -1;
  int     ar_count = 0;
  int     split_count = 0;
  int     r_beats = 0;
  int     error_beats = 0;
  int     read_error_pulses = 0;

  always @(posedge clk) begin
    axi_arready <= !rst_clk && (!ar_stalls || $urandom_range(0, 2) != 0);
    if (rst_clk) begin
      reads.delete();
      current = -1;
      axi_rvalid <= 1'b0;
      for (int id = 0; id < 64; id++) begin
        id_busy[id] = 1'b0;
      end
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_t read;
        check(axi_arid < 6'd32, $sformatf("payload read ID %0d", axi_arid));
        check(!id_busy[axi_arid], $sformatf("read ID %0d reused while outstanding", axi_arid));
        check(axi_araddr[3:0] == 4'd0 && axi_arsize == 3'b100 && axi_arburst == 2'b01
              && axi_arcache == 4'b0011 && axi_arprot == 3'b000 && axi_arlen <= 8'd4,
              $sformatf("read address fields, addr %h len %0d size %0d", axi_araddr, axi_arlen, axi_arsize));
        check(int'(axi_araddr[11:4]) + int'(axi_arlen) < 256, $sformatf("read at %h, len %0d crosses 4 KB", axi_araddr, axi_arlen));
        id_busy[axi_arid] = 1'b1;
        read.id = int'(axi_arid);
        read.beat = axi_araddr[39:4];
        read.beats = int'(axi_arlen) + 1;
        read.sent = 0;
        read.due = cycle + longint'(memory_latency + $urandom_range(0, memory_jitter));
        reads.push_back(read);
        ar_count++;
      end
      if (axi_rvalid && axi_rready) begin
        reads[current].sent++;
        r_beats++;
        error_beats += axi_rresp[1];
        if (reads[current].sent == reads[current].beats) begin
          id_busy[reads[current].id] = 1'b0;
          reads.delete(current);
          current = -1;
        end else if (read_interleave && $urandom_range(0, 2) == 0) begin
          current = -1;
        end
      end
      // Pick a due read, at random among those due, so reads come back out of order
      if (current < 0) begin
        int due_count;
        due_count = 0;
        for (int i = 0; i < reads.size(); i++) begin
          if (reads[i].due <= cycle) begin
            due_count++;
          end
        end
        if (due_count > 0) begin
          int pick;
          pick = $urandom_range(0, due_count - 1);
          for (int i = 0; i < reads.size(); i++) begin
            if (reads[i].due <= cycle) begin
              if (pick == 0 && current < 0) begin
                current = i;
              end
              pick--;
            end
          end
        end
      end
      if (current >= 0) begin
        logic [35:0] beat;
        beat = reads[current].beat + 36'(reads[current].sent);
        axi_rvalid <= 1'b1;
        axi_rid <= 6'(reads[current].id);
        axi_rdata <= beat_data(beat);
        axi_rresp <= beat_fails(beat) ? 2'b10 : 2'b00;
        axi_rlast <= reads[current].sent + 1 == reads[current].beats;
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // Every error beat reaches the registers as one read_error pulse
  always @(posedge clk) begin
    if (!rst_clk) begin
      read_error_pulses += read_error;
    end
  end

  // Return buffer contents
  logic [127:0] rbuf [128][2];

  always @(posedge clk) begin
    if (rb_wr_en) begin
      rbuf[rb_wr_entry][rb_wr_half] = rb_wr_data;
    end
  end

  // Aligner stand-in: one fetch per set, read for a row time after its last unit
  typedef struct {
    int set;
    int fetch;
    int units;
    int rows;
  } block_t;

  block_t blocks [$];
  int     reported [2] = '{0, 0};
  int     released [2] = '{0, 0};
  int     fd_count = 0;
  int     reading = 0;
  bit     started = 1'b0;

  always @(posedge clk_div2) begin
    fd_ready <= !rst_div2 && blocks.size() < 2;
    if (rst_div2) begin
      blocks.delete();
      reported[0] = 0;
      reported[1] = 0;
      released[0] = 0;
      released[1] = 0;
      fd_count = 0;
      started = 1'b0;
      set_free <= 2'b11;
      align_idle <= 1'b1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_done[lane]) begin
          reported[lane_done_set[lane]]++;
        end
      end
      if (fd_valid && fd_ready) begin
        block_t block;
        check(int'(fd_set) == fd_count % 2, "sets alternate");
        block.set = int'(fd_set);
        block.fetch = fd_count;
        block.units = int'(fd_ucols) * int'(fd_urows);
        block.rows = int'(fd_height) * ((fd_width > 5'd16) ? 2 : 1);
        blocks.push_back(block);
        set_free[fd_set] <= 1'b0;
        fd_count++;
      end
      if (blocks.size() != 0) begin
        if (!started && reported[blocks[0].set] == blocks[0].units) begin
          started = 1'b1;
          reading = blocks[0].rows;
          reported[blocks[0].set] = 0;
        end else if (started) begin
          reading--;
          if (reading == 0) begin
            set_free[blocks[0].set] <= 1'b1;
            released[blocks[0].set]++;
            blocks.pop_front();
            started = 1'b0;
          end
        end
      end
      align_idle <= blocks.size() == 0;
    end
  end

  // Lane stand-ins: a two-job queue, four rows a job
  // Each holds a job's rows until the aligner has released the job's set for its turn, as a
  // lane does, so jobs may arrive before their set is free.
  typedef struct {
    int set;
    int fetch;
    int turn;
    int rows;
  } work_t;

  work_t  work [LANES][$];
  longint busy_cycles [LANES];
  longint first_row [LANES];
  longint last_row [LANES];
  int     jobs_seen = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_stub
    int         turns_seen [2];
    logic [1:0] free_before;

    always @(posedge clk_div2) begin
      int next_count;
      lane_done[lane] <= 1'b0;
      if (rst_div2) begin
        work[lane].delete();
        job_ready[lane] <= 1'b0;
        busy_cycles[lane] = 0;
        first_row[lane] = -1;
        last_row[lane] = -1;
        turns_seen = '{0, 0};
        free_before = 2'b11;
      end else begin
        // Count the releases of each set
        for (int set = 0; set < 2; set++) begin
          if (set_free[set] && !free_before[set]) begin
            turns_seen[set]++;
          end
        end
        free_before = set_free;
        // Take a job and check it against the expected one
        if (job_valid[lane] && job_ready[lane]) begin
          job_e  want;
          work_t item;
          bit    same;
          if (!next_job(lane, want)) begin
            check(1'b0, $sformatf("lane %0d job that no request asked for", lane));
            want = '{default: 0};
          end
          same = int'(job_set[lane]) == want.set && int'(job_slot[lane]) == want.slot && job_error[lane] == want.error
              && int'(job_turn[lane]) == (want.fetch / 2) % 4;
          if (LANES == 1) begin
            same = same && int'(job_bank[lane]) == want.bank;
          end
          if (!want.error) begin
            same = same && int'(job_len[lane]) == want.len;
            for (int b = 0; b < want.beats; b++) begin
              int entry;
              entry = int'(job_entry[lane]) + b / 2;
              entry = (entry >= (lane + 1) * RING) ? entry - RING : entry;
              same = same && rbuf[entry][b % 2] == beat_data(payload_beat(want.base, want.pointer, b));
            end
          end
          if (!same) begin
            $display("  lane %0d got set %0d turn %0d slot %0d len %0d error %0d entry %0d", lane, job_set[lane],
                     job_turn[lane], job_slot[lane], job_len[lane], job_error[lane], job_entry[lane]);
            $display("  lane %0d want fetch %0d set %0d slot %0d len %0d error %0d beat %h", lane, want.fetch,
                     want.set, want.slot, want.len, want.error, want.beat);
          end
          check(same, $sformatf("lane %0d job %0d", lane, jobs_seen));
          jobs_seen++;
          item.set = want.set;
          item.fetch = want.fetch;
          item.turn = int'(job_turn[lane]);
          item.rows = 0;
          work[lane].push_back(item);
        end
        // Write one row a cycle into a set that the aligner has let go
        if (work[lane].size() != 0 && turns_seen[work[lane][0].set] % 4 != work[lane][0].turn) begin
          if (count_idle) begin
            idle_no_set[lane]++;
          end
        end else if (work[lane].size() != 0) begin
          if (work[lane][0].rows == 0) begin
            check(released[work[lane][0].set] >= work[lane][0].fetch / 2,
                  $sformatf("lane %0d writes set %0d of fetch %0d before the aligner has let it go", lane,
                            work[lane][0].set, work[lane][0].fetch));
          end
          work[lane][0].rows++;
          busy_cycles[lane]++;
          if (first_row[lane] < 0) begin
            first_row[lane] = cycle;
          end
          last_row[lane] = cycle;
          if (work[lane][0].rows == 4) begin
            lane_done[lane] <= 1'b1;
            lane_done_set[lane] <= 1'(work[lane][0].set);
            units_done++;
            void'(work[lane].pop_front());
          end
        end else if (count_idle) begin
          count_idle_cycle(lane);
        end
        next_count = work[lane].size();
        job_ready[lane] <= next_count < 2 && (!lane_stalls || $urandom_range(0, 3) != 0);
      end
    end
  end

  // Sort the cycles in which a lane has no row to write, by what it waits for
  longint idle_no_job [LANES];
  longint idle_no_data [LANES];
  longint idle_no_set [LANES];
  longint idle_handoff [LANES];
  bit     count_idle = 1'b0;

  // Look into each lane queue of the issue unit
  logic [LANES-1:0] queue_empty;
  logic [LANES-1:0] data_missing;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_peek
    assign queue_empty[lane] = u_issue.g_lane[lane].u_lane.hand_q == u_issue.g_lane[lane].u_lane.write_q;
    assign data_missing[lane] = u_issue.g_lane[lane].u_lane.reads_q[u_issue.g_lane[lane].u_lane.hand_q[3:0]] != 2'd0;
  end

  // Classify an idle lane cycle from the issue unit's state before the edge
  task automatic count_idle_cycle(int lane);
    if (job_valid[lane]) begin
      idle_handoff[lane]++;
    end else if (queue_empty[lane]) begin
      idle_no_job[lane]++;
    end else if (data_missing[lane]) begin
      idle_no_data[lane]++;
    end else begin
      idle_handoff[lane]++;
    end
  endtask

  // Count the cycles in which each limit of the issue unit held it back
  int table_full_cycles = 0;
  int inbox_full_cycles = 0;
  int ids_out_cycles = 0;
  int lane_full_cycles = 0;

  always @(posedge clk) begin
    if (!rst_clk) begin
      table_full_cycles += u_issue.table_full;
      inbox_full_cycles += !rd_ready && phase[0];
      ids_out_cycles += !u_issue.next_id_valid_q;
      lane_full_cycles += u_issue.unit_valid && !u_issue.lane_room;
    end
  end

  // Lookups and payload reads hold valid and payload until taken
  logic        lk_waiting = 1'b0;
  logic [40:0] lk_before;
  logic        pr_waiting = 1'b0;
  logic [47:0] pr_before;
  int          hold_errors = 0;

  always @(posedge clk) begin
    if (!rst_clk) begin
      if (lk_waiting && (!lk_valid || {lk_addr, lk_id} != lk_before)) begin
        hold_errors++;
      end
      if (pr_waiting && (!pr_ar_valid || {pr_ar_addr, pr_ar_len, pr_ar_id} != pr_before)) begin
        hold_errors++;
      end
    end
    lk_waiting <= !rst_clk && lk_valid && !lk_ready;
    lk_before <= {lk_addr, lk_id};
    pr_waiting <= !rst_clk && pr_ar_valid && !pr_ar_ready;
    pr_before <= {pr_ar_addr, pr_ar_len, pr_ar_id};
  end

  // Count units read in two bursts
  always @(posedge clk) begin
    if (u_issue.read_take && u_issue.second_q) begin
      split_count++;
    end
  end

  // Time from the DIV2 edge that takes a request to AR valid at the port
  longint ar_seen_cycle = -1;
  bit     watch_latency = 1'b0;

  always @(posedge clk) begin
    if (phase[0] && fetch_req_valid && fetch_req_ready) begin
      accept_cycle = cycle;
    end
    if (watch_latency && axi_arvalid && ar_seen_cycle < 0) begin
      ar_seen_cycle = cycle - 1;
    end
  end

  // Crossing rule: the issue unit's outputs to DIV2 change only on DIV2 edges
  // A change seen now happened on the previous edge, which was a DIV2 edge when phase[0] is 0 now.
  logic             rd_ready_before;
  logic [LANES-1:0] job_valid_before;
  logic             reset_before;
  int               crossing_errors = 0;

  always @(posedge clk) begin
    if (phase[0] && !rst_clk && !reset_before && (rd_ready !== rd_ready_before || job_valid !== job_valid_before)) begin
      crossing_errors++;
    end
    rd_ready_before <= rd_ready;
    job_valid_before <= job_valid;
    reset_before <= rst_clk;
  end

  task automatic drain(input string what);
    longint start = cycle;
    while ((units_done != units_expected || !fetch_idle) && cycle - start < 40000) begin
      @(negedge clk_div2);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      check(jobs_left(lane) == 0, $sformatf("%s: lane %0d got every job, %0d missing", what, lane, jobs_left(lane)));
    end
    check(units_done == units_expected, $sformatf("%s: %0d of %0d units decoded", what, units_done, units_expected));
    check(fetch_idle, $sformatf("%s: fetch_idle once drained", what));
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_clk = 1'b1;
    rst_div2 = 1'b1;
    repeat (32) @(negedge clk);
    rst_clk = 1'b0;
    @(negedge clk_div2);
    rst_div2 = 1'b0;
    job_list.delete();
    units_expected = 0;
    units_done = 0;
    accepted = 0;
  endtask

  // Random block inside or around the frame
  task automatic random_block(int width, int height);
    int frame_w = 16 * int'(cfg_width);
    int frame_h = 16 * int'(cfg_height);
    send($urandom_range(0, frame_w + 40) - 20, $urandom_range(0, frame_h + 40) - 20, width, height,
         $urandom_range(0, 1), $urandom_range(0, 7));
  endtask

  initial begin
    int     seed;
    longint window_start;
    longint window_end;
    longint busy_total;
    real    occupancy;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    salt = {32'($urandom()), 32'($urandom())};
    for (int fb = 0; fb < 8; fb++) begin
      cfg_hdr_base[fb] = 28'($urandom());
      cfg_pay_base[fb] = 28'($urandom());
    end
    cfg_chroma_hdr = 24'($urandom());
    $display("fetch_path: LANES %0d, seed %0d", LANES, seed);

    repeat (40) @(negedge clk);
    rst_clk = 1'b0;
    @(negedge clk_div2);
    rst_div2 = 1'b0;
    cfg_fetch_en = 1'b1;
    repeat (8) @(negedge clk_div2);

    $display("fetch_path: header hit to AR valid, idle block, cache answering 2 or 3 cycles after the lookup");
    for (int i = 0; i < 4; i++) begin
      hit_latency = 2 + i / 2;
      ar_seen_cycle = -1;
      watch_latency = 1'b1;
      send(16 * i + 5, 16 * i + 3, 16, 16, 0, 0);
      repeat (20) @(negedge clk_div2);
      watch_latency = 1'b0;
      $display("fetch_path: cache latency %0d, request taken at CLK edge %0d, AR valid from edge %0d: %0d cycles",
               hit_latency, accept_cycle, ar_seen_cycle, ar_seen_cycle - accept_cycle);
      check(ar_seen_cycle - accept_cycle <= 10, "header hit reaches AR valid within 10 CLK cycles");
      if (i == 0) begin
        $display("FIGURE hit_to_arvalid_cycles %0d", ar_seen_cycle - accept_cycle);
      end
      drain("latency");
    end
    hit_latency = 2;

    $display("fetch_path: back-to-back 16x16 header hits on smooth content, lanes kept fed");
    memory_latency = 30;
    raw_rate = 0;
    longest = 200;
    for (int lane = 0; lane < LANES; lane++) begin
      busy_cycles[lane] = 0;
      first_row[lane] = -1;
      idle_no_job[lane] = 0;
      idle_no_data[lane] = 0;
      idle_no_set[lane] = 0;
      idle_handoff[lane] = 0;
    end
    count_idle = 1'b1;
    for (int i = 0; i < 120; i++) begin
      send($urandom_range(0, 16 * int'(cfg_width) - 16), $urandom_range(0, 16 * int'(cfg_height) - 16), 16, 16, 0,
           $urandom_range(0, 7));
    end
    while (units_done != units_expected) begin
      @(negedge clk_div2);
    end
    count_idle = 1'b0;
    drain("throughput");
    busy_total = 0;
    window_start = first_row[0];
    window_end = last_row[0];
    for (int lane = 0; lane < LANES; lane++) begin
      busy_total += busy_cycles[lane];
      window_start = (first_row[lane] < window_start) ? first_row[lane] : window_start;
      window_end = (last_row[lane] > window_end) ? last_row[lane] : window_end;
    end
    occupancy = real'(busy_total) / (real'((window_end - window_start) / 2 + 1) * LANES);
    $display("fetch_path: lanes wrote rows in %0.1f%% of DIV2 cycles over %0d cycles, %0.2f samples per cycle with stand-in lanes and aligner",
             100.0 * occupancy, (window_end - window_start) / 2 + 1, 16.0 * LANES * occupancy);
    $display("FIGURE stub_lane_occupancy_percent %0.1f", 100.0 * occupancy);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("fetch_path: lane %0d idle cycles: %0d no job queued, %0d data not in, %0d set not free, %0d job offered",
               lane, idle_no_job[lane], idle_no_data[lane], idle_no_set[lane], idle_handoff[lane]);
    end
    raw_rate = 10;
    longest = 639;

    $display("fetch_path: misses, reordered answers, stalls everywhere");
    miss_rate = 30;
    lookup_stalls = 1'b1;
    memory_jitter = 40;
    read_interleave = 1'b1;
    ar_stalls = 1'b1;
    lane_stalls = 1'b1;
    for (int i = 0; i < 150; i++) begin
      random_block($urandom_range(1, 23), $urandom_range(1, 23));
    end
    drain("stress");

    $display("fetch_path: fill errors, unwritten headers, read errors, frame buffer write errors");
    fill_error_rate = 30;
    invalid_rate = 30;
    read_error_rate = 20;
    cfg_fb_werr = 8'b0100_0000;
    error_units = 0;
    for (int i = 0; i < 120; i++) begin
      random_block($urandom_range(1, 23), $urandom_range(1, 23));
    end
    drain("errors");
    $display("fetch_path: %0d error units", error_units);
    check(error_units > 0, "the error run made error units");
    fill_error_rate = 0;
    invalid_rate = 0;
    read_error_rate = 0;
    cfg_fb_werr = 8'd0;

    $display("fetch_path: units across 4 KB lines");
    page_end = 1'b1;
    raw_rate = 50;
    for (int i = 0; i < 60; i++) begin
      random_block(23, 23);
    end
    drain("4 KB");
    $display("fetch_path: %0d units read in two bursts", split_count);
    check(split_count > 0, "some units crossed a 4 KB line");
    page_end = 1'b0;
    raw_rate = 10;

    $display("fetch_path: reset in mid-traffic, then a request right after it");
    fork
      begin
        for (int i = 0; i < 20; i++) begin
          random_block(23, 23);
        end
      end
      begin
        repeat (150) @(negedge clk);
      end
    join_any
    disable fork;
    fetch_req_valid = 1'b0;
    reset_all();
    for (int i = 0; i < 20; i++) begin
      random_block($urandom_range(1, 23), $urandom_range(1, 23));
    end
    drain("after reset");

    $display("fetch_path: cycles held back by a full region table %0d, full inbox %0d, no free read ID %0d, full lane queue or ring %0d",
             table_full_cycles, inbox_full_cycles, ids_out_cycles, lane_full_cycles);
    check(hold_errors == 0, $sformatf("lookups and payload reads hold until taken, %0d breaks", hold_errors));
    check(read_error_pulses == error_beats, $sformatf("%0d read_error pulses for %0d error beats", read_error_pulses, error_beats));
    check(crossing_errors == 0, $sformatf("rd_ready and job_valid change only on DIV2 edges, %0d changes off them", crossing_errors));
    $display("fetch_path: %0d lookups, %0d reads, %0d beats, %0d jobs checked", lookups, ar_count, r_beats, jobs_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fetch_path failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #3000000;
    $display("fetch_path: watchdog expired, %0d of %0d units decoded", units_done, units_expected);
    $fatal(1, "fetch_path: watchdog expired");
  end

endmodule
