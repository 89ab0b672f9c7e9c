// AHB, crossing and register bench

`timescale 1ns / 1ps

module infra_cfg_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic div_sync = 1'b0;

  logic             clk_main;
  logic             clk_div2;
  logic             clk_div4;
  logic [1:0]       phase;
  logic [1:0]       div_phase;
  logic             sync_error;
  logic             rst_clk;
  logic             rst_div2;
  logic             rst_div4;
  logic             rst_hclk;
  logic             rst_start;

  logic             ahb_hsel = 1'b0;
  logic [11:0]      ahb_haddr = '0;
  logic [1:0]       ahb_htrans = 2'd0;
  logic             ahb_hwrite = 1'b0;
  logic [2:0]       ahb_hsize = 3'b010;
  logic [31:0]      ahb_hwdata = '0;
  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic             ahb_irq;

  logic             acc_valid;
  logic             acc_write;
  logic [11:2]      acc_addr;
  logic [31:0]      acc_wdata;
  logic             acc_done;
  logic [31:0]      acc_rdata;
  logic             acc_error;
  logic             reg_req;
  logic             reg_write;
  logic [11:2]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             reg_error;
  logic             irq;

  logic             cfg_comp_en;
  logic             cfg_fetch_en;
  logic [9:0]       cfg_width;
  logic [9:0]       cfg_height;
  logic [23:0]      cfg_chroma_hdr;
  logic [23:0]      cfg_chroma_pay;
  logic [7:0][27:0] cfg_hdr_base;
  logic [7:0][27:0] cfg_pay_base;
  logic [7:0]       cfg_fb_werr;
  logic             flush_start;

  logic             flush_busy = 1'b0;
  logic             flush_done = 1'b0;
  logic             init_busy = 1'b0;
  logic             read_error = 1'b0;
  logic             payload_write_error = 1'b0;
  logic [2:0]       payload_write_error_fb = 3'd0;
  logic             writeback_error = 1'b0;
  logic             region_installed = 1'b0;
  logic             fetch_done = 1'b0;
  logic             lookup_hit = 1'b0;
  logic             lookup_miss = 1'b0;
  logic             comp_idle = 1'b1;
  logic             fetch_idle = 1'b1;

  int passed = 0;
  int failed = 0;

  // Units under test
  rfc_clk_unit u_clk (
    .clk        (clk),
    .scan_clk   (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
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

  rfc_reset u_rst (
    .clk_main  (clk_main),
    .clk_div2  (clk_div2),
    .clk_div4  (clk_div4),
    .rst_n     (rst_n),
    .hrst_n    (hrst_n),
    .scan_mode (1'b0),
    .rst_clk   (rst_clk),
    .rst_div2  (rst_div2),
    .rst_div4  (rst_div4),
    .rst_hclk  (rst_hclk),
    .rst_start (rst_start)
  );

  rfc_ahb u_ahb (
    .hclk          (hclk),
    .rst           (rst_hclk),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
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

  rfc_cfg_cross u_cfgx (
    .hclk         (hclk),
    .rst_hclk     (rst_hclk),
    .scan_en      (1'b0),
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

  rfc_regs u_regs (
    .clk                    (clk_main),
    .rst                    (rst_clk),
    .scan_en                (1'b0),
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

  // Clocks, with HCLK offset so that the two never keep a fixed relation
  always #0.444 clk = !clk;

  initial begin
    #0.37;
    forever #1.25 hclk = !hclk;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FLUSH = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] IRQ_EN = 12'h010;
  localparam logic [11:0] FB_WERR = 12'h014;
  localparam logic [11:0] FRAME = 12'h018;
  localparam logic [11:0] CHROMA_HDR = 12'h01C;
  localparam logic [11:0] CHROMA_PAY = 12'h020;
  localparam logic [11:0] HDR_BASE0 = 12'h040;
  localparam logic [11:0] PAY_BASE0 = 12'h060;
  localparam logic [11:0] CNT_REGIONS = 12'h080;
  localparam logic [11:0] CNT_FETCHES = 12'h084;
  localparam logic [11:0] CNT_HITS = 12'h088;
  localparam logic [11:0] CNT_MISSES = 12'h08C;

  // AHB master, one transfer at a time
  // With start_now set, the address phase is driven in the current cycle, which must follow an hclk edge.
  int protocol_errors = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input bit start_now,
                              output logic [31:0] rdata, output bit error, output bit hung);
    bit ready;
    bit resp;
    bit first_error_cycle;
    int waits;
    if (!start_now) begin
      @(posedge hclk);
      #0.1;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    hung = 1'b0;
    waits = 0;
    do begin
      @(posedge hclk);
      ready = ahb_hreadyout;
      waits++;
    end while (!ready && waits < 400);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    first_error_cycle = 1'b0;
    waits = 0;
    do begin
      @(posedge hclk);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      waits++;
      if (resp && !ready) begin
        first_error_cycle = 1'b1;
      end
    end while (!ready && waits < 400);
    hung = !ready;
    error = resp;
    if (error && !first_error_cycle) begin
      protocol_errors++;
      $display("FAIL %0.3f ns: ERROR response without its first cycle", $realtime);
    end
    #0.1;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit hung;
    ahb_transfer(1'b1, addr, data, 3'b010, 1'b0, rdata, error, hung);
    check(!error && !hung, $sformatf("write 0x%03h", addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit hung;
    ahb_transfer(1'b0, addr, 32'd0, 3'b010, 1'b0, data, error, hung);
    check(!error && !hung, $sformatf("read 0x%03h", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data);
    check(data === value, $sformatf("0x%03h reads 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    bit hung;
    ahb_transfer(write, addr, 32'hFFFF_FFFF, size, 1'b0, rdata, error, hung);
    check(error && !hung, $sformatf("ERROR for %s 0x%03h size %0d", write ? "write" : "read", addr, size));
  endtask

  // Event pulses on CLK
  task automatic pulse_event(ref logic signal, input int count);
    repeat (count) begin
      @(posedge clk_main);
      #0.05;
      signal = 1'b1;
      @(posedge clk_main);
      #0.05;
      signal = 1'b0;
    end
  endtask

  // A fetch_done pulse lasts one DIV2 cycle
  task automatic pulse_fetch_done(input int count);
    repeat (count) begin
      @(posedge clk_div2);
      #0.05;
      fetch_done = 1'b1;
      @(posedge clk_div2);
      #0.05;
      fetch_done = 1'b0;
      @(posedge clk_div2);
    end
  endtask

  int flush_starts = 0;

  always @(posedge clk_main) begin
    if (flush_start) begin
      flush_starts++;
    end
  end

  // Reset sequences at the specification's minimum lengths
  task automatic hold_rst_n();
    repeat (32) @(posedge clk);
    #0.13;
    rst_n = 1'b1;
  endtask

  task automatic hold_hrst_n();
    repeat (4) @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Read until the CLK side answers after rst_n, counting ERROR responses
  task automatic read_after_rst_n(input logic [11:0] addr, output logic [31:0] data, output int refused);
    bit error;
    bit hung;
    refused = 0;
    do begin
      ahb_transfer(1'b0, addr, 32'd0, 3'b010, 1'b0, data, error, hung);
      refused += error ? 1 : 0;
    end while (error && !hung && refused < 20);
    check(!error && !hung, $sformatf("read 0x%03h answered after rst_n, %0d refused", addr, refused));
  endtask

  logic [31:0] data;
  logic [31:0] first_read;
  bit          error;
  bit          hung;
  int          refused;
  int          max_refused;
  int          responses_ok;
  int          responses_error;
  bit          done_flag;

  initial begin
    $display("infra_cfg: both resets from power-up");
    repeat (6) @(posedge clk);
    @(negedge clk);
    div_sync = 1'b1;
    @(negedge clk);
    div_sync = 1'b0;
    fork
      hold_rst_n();
      hold_hrst_n();
    join
    repeat (4) @(posedge hclk);

    $display("infra_cfg: reset values");
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_irq === 1'b0, "AHB outputs known and idle after reset");
    expect_reg(CTRL, 32'd0);
    expect_reg(FLUSH, 32'd0);
    expect_reg(ERROR, 32'd0);
    expect_reg(IRQ_EN, 32'd0);
    expect_reg(FB_WERR, 32'd0);
    expect_reg(FRAME, 32'd0);
    expect_reg(CHROMA_HDR, 32'd0);
    expect_reg(CHROMA_PAY, 32'd0);
    expect_reg(CNT_REGIONS, 32'd0);
    expect_reg(CNT_FETCHES, 32'd0);
    expect_reg(CNT_HITS, 32'd0);
    expect_reg(CNT_MISSES, 32'd0);
    for (int n = 0; n < 8; n++) begin
      expect_reg(HDR_BASE0 + 12'(4 * n), 32'd0);
      expect_reg(PAY_BASE0 + 12'(4 * n), 32'd0);
    end
    check(ahb_irq === 1'b0, "no interrupt after reset");

    $display("infra_cfg: read and write every field");
    write_reg(CTRL, 32'hFFFF_FFFF);
    expect_reg(CTRL, 32'h0000_0003);
    check(cfg_comp_en && cfg_fetch_en, "CTRL drives the enables");
    write_reg(FRAME, 32'hFFFF_FFFF);
    expect_reg(FRAME, 32'h03FF_03FF);
    write_reg(FRAME, 32'h0021_0078);
    check(cfg_width == 10'd120 && cfg_height == 10'd33, "FRAME drives width and height");
    write_reg(CHROMA_HDR, 32'hFFFF_FFFF);
    expect_reg(CHROMA_HDR, 32'h00FF_FFFF);
    write_reg(CHROMA_PAY, 32'hA5A5_A5A5);
    expect_reg(CHROMA_PAY, 32'h00A5_A5A5);
    check(cfg_chroma_hdr == 24'hFF_FFFF && cfg_chroma_pay == 24'hA5_A5A5, "chroma offsets drive their outputs");
    for (int n = 0; n < 8; n++) begin
      write_reg(HDR_BASE0 + 12'(4 * n), 32'hF000_0000 | (32'h0123_4560 + n));
      write_reg(PAY_BASE0 + 12'(4 * n), 32'hF000_0000 | (32'h0FED_CBA0 + n));
    end
    for (int n = 0; n < 8; n++) begin
      expect_reg(HDR_BASE0 + 12'(4 * n), 32'h0123_4560 + n);
      expect_reg(PAY_BASE0 + 12'(4 * n), 32'h0FED_CBA0 + n);
      check(cfg_hdr_base[n] == 28'h123_4560 + n && cfg_pay_base[n] == 28'hFED_CBA0 + n, $sformatf("base %0d drives its output", n));
    end
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(IRQ_EN, 32'hFFFF_FFFF);
    expect_reg(IRQ_EN, 32'h0000_000F);

    $display("infra_cfg: ERROR responses");
    expect_error(1'b1, 12'h024, 3'b010);
    expect_error(1'b0, 12'h03C, 3'b010);
    expect_error(1'b0, 12'h090, 3'b010);
    expect_error(1'b1, 12'h100, 3'b010);
    expect_error(1'b0, 12'hFFC, 3'b010);
    expect_error(1'b1, CTRL, 3'b000);
    expect_error(1'b1, CTRL, 3'b001);
    expect_error(1'b0, CTRL, 3'b011);
    expect_reg(CTRL, 32'h0000_0003);
    check(protocol_errors == 0, "every ERROR response takes two cycles");

    $display("infra_cfg: status inputs");
    init_busy = 1'b1;
    flush_busy = 1'b1;
    comp_idle = 1'b0;
    fetch_idle = 1'b0;
    read_reg(STATUS, data);
    check(data[3:0] == 4'b0011, $sformatf("STATUS busy bits 0x%0h", data[3:0]));
    init_busy = 1'b0;
    flush_busy = 1'b0;
    comp_idle = 1'b1;
    fetch_idle = 1'b1;
    read_reg(STATUS, data);
    check(data[3:0] == 4'b1100 && data[31:6] == 26'd0, $sformatf("STATUS idle bits 0x%0h", data[3:0]));

    $display("infra_cfg: error bits and interrupt");
    pulse_event(read_error, 1);
    repeat (8) @(posedge hclk);
    check(ahb_irq === 1'b1, "RERR raises the interrupt");
    expect_reg(ERROR, 32'h1);
    write_reg(ERROR, 32'h1);
    repeat (8) @(posedge hclk);
    check(ahb_irq === 1'b0, "W1C clears the interrupt");
    expect_reg(ERROR, 32'h0);
    payload_write_error_fb = 3'd5;
    pulse_event(payload_write_error, 1);
    expect_reg(FB_WERR, 32'h20);
    expect_reg(ERROR, 32'h2);
    check(cfg_fb_werr == 8'h20, "FB_WERR drives its output");
    pulse_event(writeback_error, 1);
    expect_reg(FB_WERR, 32'hFF);
    write_reg(FB_WERR, 32'h0F);
    expect_reg(FB_WERR, 32'hF0);
    write_reg(FB_WERR, 32'hFF);
    write_reg(ERROR, 32'hF);
    write_reg(IRQ_EN, 32'h4);
    wait (phase == 2'd0);
    @(negedge clk);
    div_sync = 1'b1;
    @(negedge clk);
    div_sync = 1'b0;
    expect_reg(ERROR, 32'h4);
    repeat (8) @(posedge hclk);
    check(ahb_irq === 1'b1, "SYNC raises the interrupt when enabled");
    write_reg(ERROR, 32'h4);
    write_reg(IRQ_EN, 32'h0);

    $display("infra_cfg: event set wins over W1C in the same cycle");
    fork
      begin
        ahb_transfer(1'b1, ERROR, 32'h1, 3'b010, 1'b0, data, error, hung);
      end
      begin
        wait (reg_req && !reg_ack);
        read_error = 1'b1;
        @(posedge clk_main);
        #0.05;
        read_error = 1'b0;
      end
    join
    expect_reg(ERROR, 32'h1);
    write_reg(ERROR, 32'h1);
    expect_reg(ERROR, 32'h0);

    $display("infra_cfg: counters");
    pulse_event(lookup_hit, 5);
    pulse_event(lookup_miss, 3);
    pulse_event(region_installed, 2);
    pulse_fetch_done(4);
    expect_reg(CNT_HITS, 32'd5);
    expect_reg(CNT_MISSES, 32'd3);
    expect_reg(CNT_REGIONS, 32'd2);
    expect_reg(CNT_FETCHES, 32'd4);
    write_reg(CNT_HITS, 32'h1234);
    write_reg(CNT_FETCHES, 32'h0);
    expect_reg(CNT_HITS, 32'd0);
    expect_reg(CNT_FETCHES, 32'd0);
    expect_reg(CNT_MISSES, 32'd3);

    $display("infra_cfg: flush");
    write_reg(FLUSH, 32'h1);
    expect_reg(FLUSH, 32'h1);
    write_reg(FLUSH, 32'h1);
    check(flush_starts == 1, $sformatf("one flush start for two writes, %0d seen", flush_starts));
    pulse_event(flush_done, 1);
    expect_reg(FLUSH, 32'h0);
    expect_reg(ERROR, 32'h8);
    write_reg(ERROR, 32'h8);

    $display("infra_cfg: hrst_n in each cycle of a write");
    write_reg(HDR_BASE0 + 12'd12, 32'h0ABC_DEF3);
    for (int offset = 0; offset < 16; offset++) begin
      write_reg(CTRL, 32'h1);
      fork
        begin
          ahb_transfer(1'b1, CTRL, 32'h2, 3'b010, 1'b0, data, error, hung);
        end
        begin
          @(posedge hclk);
          repeat (offset) @(posedge hclk);
          #0.1;
          hrst_n = 1'b0;
        end
      join_any
      disable fork;
      if (hrst_n) begin
        @(posedge hclk);
        #0.1;
        hrst_n = 1'b0;
      end
      bus_idle();
      repeat (4) @(posedge hclk);
      #0.1;
      hrst_n = 1'b1;
      ahb_transfer(1'b0, HDR_BASE0 + 12'd12, 32'd0, 3'b010, 1'b1, data, error, hung);
      check(!error && !hung && data === 32'h0ABC_DEF3, $sformatf("first read after hrst_n at write cycle %0d: 0x%08h", offset, data));
      read_reg(CTRL, first_read);
      check(first_read === 32'h1 || first_read === 32'h2, $sformatf("CTRL after cut write at cycle %0d: 0x%08h", offset, first_read));
      expect_reg(CTRL, first_read);
    end

    $display("infra_cfg: hrst_n in each cycle of a read");
    write_reg(PAY_BASE0 + 12'd8, 32'h0555_0002);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          ahb_transfer(1'b0, PAY_BASE0 + 12'd8, 32'd0, 3'b010, 1'b0, data, error, hung);
        end
        begin
          @(posedge hclk);
          repeat (offset) @(posedge hclk);
          #0.1;
          hrst_n = 1'b0;
        end
      join_any
      disable fork;
      if (hrst_n) begin
        @(posedge hclk);
        #0.1;
        hrst_n = 1'b0;
      end
      bus_idle();
      repeat (4) @(posedge hclk);
      #0.1;
      hrst_n = 1'b1;
      ahb_transfer(1'b0, HDR_BASE0 + 12'd12, 32'd0, 3'b010, 1'b1, data, error, hung);
      check(!error && !hung && data === 32'h0ABC_DEF3, $sformatf("first read after hrst_n at read cycle %0d: 0x%08h", offset, data));
    end

    $display("infra_cfg: rst_n in each cycle of a write");
    max_refused = 0;
    responses_ok = 0;
    responses_error = 0;
    for (int offset = 0; offset < 16; offset++) begin
      write_reg(CTRL, 32'h1);
      done_flag = 1'b0;
      fork
        begin
          ahb_transfer(1'b1, CTRL, 32'h2, 3'b010, 1'b0, data, error, hung);
          done_flag = 1'b1;
        end
        begin
          @(posedge hclk);
          repeat (offset) @(posedge hclk);
          #(0.05 * (offset % 8));
          rst_n = 1'b0;
        end
      join
      check(!hung, $sformatf("write cut by rst_n at cycle %0d completes", offset));
      responses_ok += error ? 0 : 1;
      responses_error += error ? 1 : 0;
      ahb_transfer(1'b0, CTRL, 32'd0, 3'b010, 1'b0, data, error, hung);
      check(error && !hung, $sformatf("read during rst_n after cycle %0d gets ERROR", offset));
      hold_rst_n();
      read_after_rst_n(CTRL, data, refused);
      check(data === 32'h0, $sformatf("CTRL reset by rst_n at cycle %0d", offset));
      max_refused = refused > max_refused ? refused : max_refused;
    end
    $display("infra_cfg: writes cut by rst_n ended with %0d OKAY and %0d ERROR, at most %0d reads refused after the release",
             responses_ok, responses_error, max_refused);

    $display("infra_cfg: both resets together");
    write_reg(CTRL, 32'h3);
    fork
      begin
        ahb_transfer(1'b0, CTRL, 32'd0, 3'b010, 1'b0, data, error, hung);
      end
      begin
        repeat (3) @(posedge hclk);
        #0.1;
        hrst_n = 1'b0;
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    bus_idle();
    fork
      hold_rst_n();
      hold_hrst_n();
    join
    read_after_rst_n(CTRL, data, refused);
    check(data === 32'h0, "CTRL reset after both resets");
    write_reg(CTRL, 32'h2);
    expect_reg(CTRL, 32'h2);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "infra_cfg failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "infra_cfg timed out");
  end

endmodule
