// AXI switch bench

`timescale 1ns / 1ps

module fetch_axi_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;

  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [5:0]   axi_bid = 6'd0;
  logic [1:0]   axi_bresp = 2'd0;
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

  logic         pw_aw_valid = 1'b0;
  logic         pw_aw_ready;
  logic [39:0]  pw_aw_addr = '0;
  logic [3:0]   pw_aw_len = '0;
  logic         pw_w_valid = 1'b0;
  logic         pw_w_ready;
  logic [127:0] pw_w_data = '0;
  logic         pw_w_last = 1'b0;
  logic         pw_b_valid;
  logic [1:0]   pw_b_resp;
  logic         hf_ar_valid = 1'b0;
  logic         hf_ar_ready;
  logic [39:0]  hf_ar_addr = '0;
  logic [2:0]   hf_ar_id = '0;
  logic         hf_r_valid;
  logic [2:0]   hf_r_id;
  logic [63:0]  hf_r_data;
  logic [1:0]   hf_r_resp;
  logic         hw_aw_valid = 1'b0;
  logic         hw_aw_ready;
  logic [39:0]  hw_aw_addr = '0;
  logic         hw_w_valid = 1'b0;
  logic         hw_w_ready;
  logic [63:0]  hw_w_data = '0;
  logic         hw_b_valid;
  logic [1:0]   hw_b_resp;
  logic         pr_ar_valid = 1'b0;
  logic         pr_ar_ready;
  logic [39:0]  pr_ar_addr = '0;
  logic [2:0]   pr_ar_len = '0;
  logic [4:0]   pr_ar_id = '0;
  logic         pr_r_valid;
  logic [4:0]   pr_r_id;
  logic [127:0] pr_r_data;
  logic [1:0]   pr_r_resp;
  logic         pr_r_last;

  rfc_axi dut (.*);

  always #0.444444 clk = !clk;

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

  bit busy_port = 1'b0;
  bit sources_on = 1'b0;

  // Payload write source: bursts in order, data offered as it comes
  typedef struct {
    logic [39:0] addr;
    int          len;
    int          sent;
  } burst_t;

  burst_t pw_bursts [$];
  int     pw_w_beat = 0;
  int     pw_aw_next = 0;
  int     pw_made = 0;

  function automatic logic [127:0] payload_beat(logic [39:0] addr, int beat);
    return {addr, 24'(beat), 64'hfeed_0000_0000_0000 ^ {addr, 24'(beat)}};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      pw_aw_valid <= 1'b0;
      pw_w_valid <= 1'b0;
      pw_bursts.delete();
      pw_w_beat = 0;
      pw_aw_next = 0;
    end else begin
      if (sources_on && pw_bursts.size() < 8 && $urandom_range(0, 3) == 0) begin
        burst_t burst;
        burst.addr = {24'($urandom()), 12'($urandom_range(0, 255)) << 4};
        burst.len = $urandom_range(0, 15);
        burst.sent = 0;
        pw_bursts.push_back(burst);
        pw_made++;
      end
      if (pw_aw_valid && pw_aw_ready) begin
        pw_aw_next++;
      end
      if (!pw_aw_valid || pw_aw_ready) begin
        pw_aw_valid <= 1'b0;
        if (pw_aw_next < pw_bursts.size() && $urandom_range(0, 2) != 0) begin
          pw_aw_valid <= 1'b1;
          pw_aw_addr <= pw_bursts[pw_aw_next].addr;
          pw_aw_len <= 4'(pw_bursts[pw_aw_next].len);
        end
      end
      if (pw_w_valid && pw_w_ready) begin
        if (pw_w_last) begin
          pw_bursts.pop_front();
          pw_aw_next--;
          pw_w_beat = 0;
        end else begin
          pw_w_beat++;
        end
      end
      if (!pw_w_valid || pw_w_ready) begin
        pw_w_valid <= 1'b0;
        if (pw_bursts.size() != 0 && $urandom_range(0, 3) != 0) begin
          pw_w_valid <= 1'b1;
          pw_w_data <= payload_beat(pw_bursts[0].addr, pw_w_beat);
          pw_w_last <= pw_w_beat == pw_bursts[0].len;
        end
      end
    end
  end

  // Header write-back source: address and data of one header each
  typedef struct {
    logic [39:0] addr;
    logic [63:0] data;
  } header_t;

  header_t hw_list [$];
  header_t hw_data_seen [$];
  int      hw_aw_next = 0;

  always @(posedge clk) begin
    if (rst) begin
      hw_aw_valid <= 1'b0;
      hw_w_valid <= 1'b0;
      hw_list.delete();
      hw_data_seen.delete();
      hw_aw_next = 0;
    end else begin
      if (sources_on && hw_list.size() < 6 && $urandom_range(0, 3) == 0) begin
        header_t header;
        header.addr = {29'($urandom()), 8'($urandom()), 3'd0};
        header.data = {32'($urandom()), 32'($urandom())};
        hw_list.push_back(header);
      end
      if (hw_aw_valid && hw_aw_ready) begin
        hw_aw_next++;
      end
      if (!hw_aw_valid || hw_aw_ready) begin
        hw_aw_valid <= 1'b0;
        if (hw_aw_next < hw_list.size() && $urandom_range(0, 2) != 0) begin
          hw_aw_valid <= 1'b1;
          hw_aw_addr <= hw_list[hw_aw_next].addr;
        end
      end
      if (hw_w_valid && hw_w_ready) begin
        header_t seen;
        seen.addr = hw_list[0].addr;
        seen.data = hw_w_data;
        hw_data_seen.push_back(seen);
        void'(hw_list.pop_front());
        hw_aw_next--;
      end
      if (!hw_w_valid || hw_w_ready) begin
        hw_w_valid <= 1'b0;
        if (hw_list.size() != 0 && $urandom_range(0, 2) != 0) begin
          hw_w_valid <= 1'b1;
          hw_w_data <= hw_list[0].data;
        end
      end
    end
  end

  // Read sources: header fills on IDs 0 to 7, payload reads on IDs 0 to 31
  bit          fill_busy [8];
  logic [39:0] fill_addr [8];
  bit          read_busy [32];
  int          fills_made = 0;
  int          reads_made = 0;

  always @(posedge clk) begin
    if (rst) begin
      hf_ar_valid <= 1'b0;
      pr_ar_valid <= 1'b0;
      for (int id = 0; id < 8; id++) begin
        fill_busy[id] = 1'b0;
      end
      for (int id = 0; id < 32; id++) begin
        read_busy[id] = 1'b0;
      end
    end else begin
      if (hf_ar_valid && hf_ar_ready) begin
        fill_busy[hf_ar_id] = 1'b1;
        fill_addr[hf_ar_id] = hf_ar_addr;
        fills_made++;
      end
      if (!hf_ar_valid || hf_ar_ready) begin
        int id;
        id = $urandom_range(0, 7);
        hf_ar_valid <= 1'b0;
        if (sources_on && !fill_busy[id] && $urandom_range(0, 3) == 0) begin
          hf_ar_valid <= 1'b1;
          hf_ar_id <= 3'(id);
          hf_ar_addr <= {29'($urandom()), 8'($urandom()), 3'd0};
        end
      end
      if (pr_ar_valid && pr_ar_ready) begin
        read_busy[pr_ar_id] = 1'b1;
        reads_made++;
      end
      if (!pr_ar_valid || pr_ar_ready) begin
        int id;
        id = $urandom_range(0, 31);
        pr_ar_valid <= 1'b0;
        if (sources_on && !read_busy[id] && $urandom_range(0, 1) == 0) begin
          pr_ar_valid <= 1'b1;
          pr_ar_id <= 5'(id);
          pr_ar_len <= 3'($urandom_range(0, 4));
          pr_ar_addr <= {28'($urandom()), 8'($urandom_range(0, 200)), 4'd0};
        end
      end
    end
  end

  // Hold checks on every master channel
  logic [56:0]  ar_before;
  logic [56:0]  aw_before;
  logic [144:0] w_before;
  bit           ar_waiting = 1'b0;
  bit           aw_waiting = 1'b0;
  bit           w_waiting = 1'b0;
  int           hold_errors = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (ar_waiting && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen, axi_arsize} != ar_before)) begin
        hold_errors++;
      end
      if (aw_waiting && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize} != aw_before)) begin
        hold_errors++;
      end
      if (w_waiting && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_before)) begin
        hold_errors++;
      end
    end
    ar_waiting = !rst && axi_arvalid && !axi_arready;
    aw_waiting = !rst && axi_awvalid && !axi_awready;
    w_waiting = !rst && axi_wvalid && !axi_wready;
    ar_before = {axi_arid, axi_araddr, axi_arlen, axi_arsize};
    aw_before = {axi_awid, axi_awaddr, axi_awlen, axi_awsize};
    w_before = {axi_wdata, axi_wstrb, axi_wlast};
  end

  // Fills go before payload reads
  int fill_first_errors = 0;

  always @(posedge clk) begin
    if (!rst && hf_ar_valid && pr_ar_ready) begin
      fill_first_errors++;
    end
  end

  // Expected write order, recorded where the switch takes each address
  typedef struct {
    bit          header;
    logic [39:0] addr;
    int          len;
    logic [63:0] data;
  } write_t;

  write_t writes [$];
  write_t w_writes [$];
  int     w_beat = 0;
  bit     last_header = 1'b0;
  bit     have_last = 1'b0;
  int     alternation_errors = 0;
  int     alternations = 0;
  int     payload_writes = 0;
  int     header_writes = 0;

  always @(posedge clk) begin
    if (rst) begin
      writes.delete();
      w_writes.delete();
      w_beat = 0;
      have_last = 1'b0;
    end else begin
      if ((pw_aw_valid && pw_aw_ready) || (hw_aw_valid && hw_aw_ready)) begin
        write_t write;
        write.header = hw_aw_valid && hw_aw_ready;
        write.addr = write.header ? hw_aw_addr : pw_aw_addr;
        write.len = write.header ? 0 : int'(pw_aw_len);
        write.data = 64'd0;
        if (pw_aw_valid && hw_aw_valid && have_last) begin
          alternations++;
          if (write.header == last_header) begin
            alternation_errors++;
          end
        end
        last_header = write.header;
        have_last = 1'b1;
        writes.push_back(write);
        w_writes.push_back(write);
        payload_writes += !write.header;
        header_writes += write.header;
      end
    end
  end

  // Slave side: address channel order and W beats against it
  int w_checked = 0;
  int w_done = 0;

  always @(posedge clk) begin
    axi_awready <= !busy_port || $urandom_range(0, 2) == 0;
    axi_wready <= !busy_port || $urandom_range(0, 2) == 0;
    axi_arready <= !busy_port || $urandom_range(0, 2) == 0;
    if (rst) begin
      w_done = 0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_t want;
        if (writes.size() == 0) begin
          check(1'b0, "write address that no source sent");
        end else begin
          want = writes.pop_front();
          check(axi_awid == (want.header ? 6'd1 : 6'd0) && axi_awaddr == want.addr && int'(axi_awlen) == want.len
                && axi_awsize == (want.header ? 3'b011 : 3'b100) && axi_awburst == 2'b01
                && axi_awcache == 4'b0011 && axi_awprot == 3'b000,
                $sformatf("write address %h in order, id %0d len %0d", axi_awaddr, axi_awid, axi_awlen));
        end
      end
      if (axi_wvalid && axi_wready) begin
        write_t want;
        if (w_writes.size() == 0) begin
          check(1'b0, "write data ahead of every address");
        end else begin
          want = w_writes[0];
          if (want.header) begin
            header_t header;
            bit      ok;
            ok = hw_data_seen.size() != 0;
            if (ok) begin
              header = hw_data_seen.pop_front();
              ok = header.addr == want.addr && axi_wlast
                && axi_wstrb == (want.addr[3] ? 16'hff00 : 16'h00ff)
                && (want.addr[3] ? axi_wdata[127:64] : axi_wdata[63:0]) == header.data;
            end
            check(ok, $sformatf("write-back data for %h", want.addr));
            void'(w_writes.pop_front());
            w_done++;
          end else begin
            check(axi_wdata == payload_beat(want.addr, w_beat) && axi_wstrb == 16'hffff
                  && axi_wlast == (w_beat == want.len),
                  $sformatf("payload beat %0d of burst %h", w_beat, want.addr));
            if (w_beat == want.len) begin
              void'(w_writes.pop_front());
              w_beat = 0;
              w_done++;
            end else begin
              w_beat++;
            end
          end
          w_checked++;
        end
      end
    end
  end

  // Slave side: answer writes in order with a random response
  typedef struct {
    int          id;
    logic [1:0]  resp;
  } response_t;

  response_t b_list [$];
  response_t b_expected [$];
  int        b_checked = 0;
  int        b_sent = 0;

  always @(posedge clk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
      b_list.delete();
      b_expected.delete();
      b_sent = 0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        response_t response;
        response.id = int'(axi_awid);
        response.resp = ($urandom_range(0, 9) == 0) ? 2'b10 : 2'b00;
        b_list.push_back(response);
      end
      axi_bvalid <= 1'b0;
      if (b_list.size() != 0 && b_sent < w_done && $urandom_range(0, 2) == 0) begin
        response_t response;
        response = b_list.pop_front();
        b_sent++;
        axi_bvalid <= 1'b1;
        axi_bid <= 6'(response.id);
        axi_bresp <= response.resp;
        b_expected.push_back(response);
      end
      if (pw_b_valid || hw_b_valid) begin
        response_t want;
        want = b_expected.pop_front();
        check(pw_b_valid != hw_b_valid && hw_b_valid == (want.id == 1)
              && (hw_b_valid ? hw_b_resp : pw_b_resp) == want.resp, "write response routed by ID");
        b_checked++;
      end
    end
  end

  // Slave side: reads answered out of order, fills in their half of the beat
  typedef struct {
    int          id;
    int          beats;
    int          sent;
    logic [39:0] addr;
    logic [1:0]  resp;
  } read_t;

  read_t        r_list [$];
  int           r_current = -1;
  read_t        r_expected [$];
  logic [127:0] r_data_expected [$];
  int           r_checked = 0;
  int           fill_checked = 0;

  always @(posedge clk) begin
    if (rst) begin
      axi_rvalid <= 1'b0;
      r_list.delete();
      r_current = -1;
      r_expected.delete();
      r_data_expected.delete();
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_t read;
        bit    fill;
        fill = axi_arid[5];
        check(fill ? (axi_arid[4:3] == 2'd0 && axi_arsize == 3'b011 && axi_arlen == 8'd0)
                   : (axi_arsize == 3'b100 && axi_arlen <= 8'd4),
              $sformatf("read address fields, id %0d size %0d len %0d", axi_arid, axi_arsize, axi_arlen));
        check(axi_arburst == 2'b01 && axi_arcache == 4'b0011 && axi_arprot == 3'b000, "read address constants");
        read.id = int'(axi_arid);
        read.beats = int'(axi_arlen) + 1;
        read.sent = 0;
        read.addr = axi_araddr;
        r_list.push_back(read);
      end
      if (axi_rvalid && axi_rready) begin
        r_list[r_current].sent++;
        if (r_list[r_current].sent == r_list[r_current].beats) begin
          r_list.delete(r_current);
        end
        r_current = -1;
      end
      axi_rvalid <= 1'b0;
      if (r_list.size() != 0 && $urandom_range(0, 1) == 0) begin
        read_t        read;
        logic [127:0] data;
        r_current = $urandom_range(0, r_list.size() - 1);
        read = r_list[r_current];
        data = {read.addr, 24'(read.sent), 64'(read.id) ^ 64'h0123_4567_89ab_cdef};
        axi_rvalid <= 1'b1;
        axi_rid <= 6'(read.id);
        axi_rdata <= data;
        read.resp = ($urandom_range(0, 9) == 0) ? 2'b10 : 2'b00;
        axi_rresp <= read.resp;
        axi_rlast <= read.sent + 1 == read.beats;
        read.sent = read.sent + 1;
        r_expected.push_back(read);
        r_data_expected.push_back(data);
      end
      if (pr_r_valid || hf_r_valid) begin
        read_t        want;
        logic [127:0] data;
        want = r_expected.pop_front();
        data = r_data_expected.pop_front();
        if (want.id >= 32) begin
          check(hf_r_valid && !pr_r_valid && int'(hf_r_id) == want.id - 32 && hf_r_resp == want.resp
                && hf_r_data == (fill_addr[want.id - 32][3] ? data[127:64] : data[63:0]),
                $sformatf("fill data for ID %0d from its half", want.id - 32));
          fill_busy[want.id - 32] = 1'b0;
          fill_checked++;
        end else begin
          check(pr_r_valid && !hf_r_valid && int'(pr_r_id) == want.id && pr_r_data == data && pr_r_resp == want.resp
                && pr_r_last == (want.sent == want.beats), $sformatf("payload read beat for ID %0d", want.id));
          if (pr_r_last) begin
            read_busy[want.id] = 1'b0;
          end
        end
        r_checked++;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("fetch_axi: seed %0d", seed);
    repeat (8) @(negedge clk);
    check(!axi_bready && !axi_rready, "response channels not ready in reset");
    rst = 1'b0;
    repeat (2) @(negedge clk);
    check(axi_bready && axi_rready, "response channels ready outside reset");

    $display("fetch_axi: all sources, port always ready");
    sources_on = 1'b1;
    repeat (3000) @(negedge clk);

    $display("fetch_axi: all sources, port back-pressure");
    busy_port = 1'b1;
    repeat (6000) @(negedge clk);
    sources_on = 1'b0;
    repeat (400) @(negedge clk);

    check(writes.size() == 0 && w_writes.size() == 0, "every write went out");
    check(hold_errors == 0, $sformatf("valid and payload hold until ready, %0d breaks", hold_errors));
    check(fill_first_errors == 0, $sformatf("fills go before payload reads, %0d breaks", fill_first_errors));
    check(alternation_errors == 0, $sformatf("payload and write-back addresses alternate, %0d of %0d breaks",
                                             alternation_errors, alternations));
    check(alternations > 10, "both write sources competed");
    $display("fetch_axi: %0d payload bursts, %0d write-backs, %0d W beats, %0d B, %0d R beats, %0d fills, %0d reads",
             payload_writes, header_writes, w_checked, b_checked, r_checked, fill_checked, reads_made);

    $display("fetch_axi: reset in mid-traffic");
    sources_on = 1'b1;
    repeat (300) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(!axi_awvalid && !axi_wvalid && !axi_arvalid && !axi_bready && !axi_rready, "port idle in reset");
    rst = 1'b0;
    repeat (2000) @(negedge clk);
    sources_on = 1'b0;
    busy_port = 1'b0;
    repeat (400) @(negedge clk);
    check(writes.size() == 0 && w_writes.size() == 0, "every write after the reset went out");
    check(hold_errors == 0, "valid and payload hold after the reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fetch_axi failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "fetch_axi: watchdog expired");
  end

endmodule
