// Header cache unit testbench

`timescale 1ns / 1ps

module hc_tb;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          scan_en = 1'b0;

  logic          lk_valid = 1'b0;
  logic          lk_ready;
  logic [36:0]   lk_addr = '0;
  logic [3:0]    lk_id = '0;
  logic          lk_rsp_valid;
  logic [3:0]    lk_rsp_id;
  logic [63:0]   lk_rsp_data;
  logic          lk_rsp_error;
  logic          ins_valid = 1'b0;
  logic          ins_lost = 1'b0;
  logic          ins_ready;
  logic [36:0]   ins_addr = '0;
  logic [63:0]   ins_data = '0;
  logic [7:0]    pend_valid = '0;
  logic [7:0][36:0] pend_addr = '0;
  logic          flush_start = 1'b0;
  logic          flush_busy;
  logic          flush_done;
  logic          init_busy;
  logic          read_error;
  logic          writeback_error;
  logic          lookup_hit;
  logic          lookup_miss;
  logic          hf_ar_valid;
  logic          hf_ar_ready = 1'b0;
  logic [39:0]   hf_ar_addr;
  logic [2:0]    hf_ar_id;
  logic          hf_r_valid = 1'b0;
  logic [2:0]    hf_r_id = '0;
  logic [63:0]   hf_r_data = '0;
  logic [1:0]    hf_r_resp = '0;
  logic          hw_aw_valid;
  logic          hw_aw_ready = 1'b0;
  logic [39:0]   hw_aw_addr;
  logic          hw_w_valid;
  logic          hw_w_ready = 1'b0;
  logic [63:0]   hw_w_data;
  logic          hw_b_valid = 1'b0;
  logic [1:0]    hw_b_resp = '0;

  rfc_hdr_cache dut (.*);

  always #0.444 clk = !clk;

  // Test settings
  string   test_name;
  int      seed;
  int      cycles_max;
  int      lookup_rate;
  int      region_rate;
  int      flush_rate;
  int      r_error_rate;
  int      b_error_rate;
  int      payload_error_rate;
  int      latency_min;
  int      latency_max;
  int      ready_rate;
  bit      random_traffic;
  bit      verbose;

  // Bookkeeping
  int      cycle;
  int      errors;
  int      lookups_taken;
  int      answers;
  int      hit_pulses;
  int      miss_pulses;
  int      read_error_pulses;
  int      writeback_error_pulses;
  int      r_errors_sent;
  int      b_errors_sent;
  int      flushes_started;
  int      flushes_done;
  int      ar_count;
  int      wb_writes;

  typedef struct {
    bit          busy;
    logic [36:0] addr;
    int          min_seq;
    int          taken_at;
  } lookup_t;
  lookup_t outstanding [16];

  int      taken_seq [logic [36:0]];
  int      accepted_seq [logic [36:0]];
  bit      poisoned [logic [36:0]];
  logic [63:0] mem [logic [36:0]];
  int      flush_need [logic [36:0]];

  // Requests from directed scenarios, pushed at the falling edge
  typedef struct {
    logic [36:0] addr;
    logic [3:0]  id;
  } lookup_req_t;
  lookup_req_t lookup_queue [$];
  logic [36:0] region_queue [$];
  bit          flush_request;

  // Compressor regions in take order
  typedef struct {
    logic [36:0] addr;
    int          seq;
    int          slot;
    int          due;
    bit          failed;
  } region_t;
  region_t regions [$];

  // Memory model
  typedef struct {
    logic [2:0]  id;
    logic [36:0] addr;
    int          due;
  } read_t;
  read_t   reads [$];
  typedef struct {
    logic [36:0] addr;
    logic [63:0] data;
    int          due;
  } write_t;
  logic [36:0] aw_queue [$];
  write_t  writes [$];
  bit      hold_r [logic [36:0]];
  bit      hold_b;
  bit      hold_aw;
  bit      hold_payload;
  bit      ar_seen [8];
  bit      r_force_error;
  bit      b_force_error;
  bit      lose_payload [logic [36:0]];
  bit      answer_error [16];
  bit      written_back [logic [36:0]];
  bit      busy_before;
  int      init_end;
  int      first_lookup;

  // AXI hold rule
  bit          ar_wait;
  logic [39:0] ar_wait_addr;
  logic [2:0]  ar_wait_id;
  bit          aw_wait;
  logic [39:0] aw_wait_addr;
  bit          w_wait;
  logic [63:0] w_wait_data;

  // Outputs as they stand before the rising edge
  typedef struct {
    logic        lk_ready;
    logic        lk_rsp_valid;
    logic [3:0]  lk_rsp_id;
    logic [63:0] lk_rsp_data;
    logic        lk_rsp_error;
    logic        ins_ready;
    logic        flush_busy;
    logic        flush_done;
    logic        init_busy;
    logic        read_error;
    logic        writeback_error;
    logic        lookup_hit;
    logic        lookup_miss;
    logic        hf_ar_valid;
    logic [39:0] hf_ar_addr;
    logic [2:0]  hf_ar_id;
    logic        hw_aw_valid;
    logic [39:0] hw_aw_addr;
    logic        hw_w_valid;
    logic [63:0] hw_w_data;
  } outputs_t;
  outputs_t out_q;

  function automatic logic [63:0] header(logic [36:0] a, int seq);
    return {a[31:0] ^ 32'h5a5a_0f0f, 32'(seq)};
  endfunction

  function automatic logic [36:0] pool_addr(int index);
    logic [28:0] tag;
    logic [7:0]  set;
    tag = 29'h0123_4567 + 29'(index / 2) * 29'h0080_1001;
    set = 8'h10 + 8'(index % 2);
    return {tag, set};
  endfunction

  function automatic int seq_of(logic [36:0] a);
    return taken_seq.exists(a) ? taken_seq[a] : 0;
  endfunction

  function automatic int accepted_of(logic [36:0] a);
    return accepted_seq.exists(a) ? accepted_seq[a] : 0;
  endfunction

  function automatic logic [63:0] mem_read(logic [36:0] a);
    return mem.exists(a) ? mem[a] : header(a, 0);
  endfunction

  function automatic bit is_poisoned(logic [36:0] a);
    return poisoned.exists(a) && poisoned[a];
  endfunction

  function automatic int chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int latency();
    return latency_min + int'($urandom % (latency_max - latency_min + 1));
  endfunction

  task automatic fail(string text);
    errors++;
    $display("hc_tb: cycle %0d: ERROR %s", cycle, text);
  endtask

  function automatic bit pending_addr(logic [36:0] a);
    for (int k = 0; k < 8; k++) begin
      if (pend_valid[k] && pend_addr[k] == a) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int free_slot();
    for (int k = 0; k < 8; k++) begin
      if (!pend_valid[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Check an answer against what the compressor had installed
  task automatic check_answer(logic [3:0] id, logic [63:0] data, logic err);
    int seq;
    if (!outstanding[id].busy) begin
      fail($sformatf("answer for id %0d that is not outstanding", id));
      return;
    end
    if (err) begin
      if (data != 64'd0) begin
        fail("failed fill answered with nonzero data");
      end
    end else if (!is_poisoned(outstanding[id].addr)) begin
      seq = int'(data[31:0]);
      if (data[63:32] != (outstanding[id].addr[31:0] ^ 32'h5a5a_0f0f)) begin
        fail($sformatf("id %0d got a header of another address", id));
      end else if (seq < outstanding[id].min_seq) begin
        fail($sformatf("id %0d addr %h got stale header %0d, needs %0d", id, outstanding[id].addr, seq, outstanding[id].min_seq));
      end else if (seq > accepted_of(outstanding[id].addr)) begin
        fail($sformatf("id %0d got header %0d that was never installed", id, seq));
      end
    end
    outstanding[id].busy = 1'b0;
    answers++;
  endtask

  // Check memory against the flush that just completed
  task automatic check_flush();
    foreach (flush_need[a]) begin
      if (!is_poisoned(a) && flush_need[a] > 0 && int'(mem_read(a)[31:0]) < flush_need[a]) begin
        fail($sformatf("flush done but %h holds %0d in memory, needs %0d", a, int'(mem_read(a)[31:0]), flush_need[a]));
      end
    end
  endtask

  // Find a duplicate header or a dirty line in the tag macros
  task automatic check_tags(bit expect_clean);
    logic [31:0] word [4];
    for (int s = 0; s < 256; s++) begin
      word[0] = dut.g_way[0].u_tag.u_macro.mem[s];
      word[1] = dut.g_way[1].u_tag.u_macro.mem[s];
      word[2] = dut.g_way[2].u_tag.u_macro.mem[s];
      word[3] = dut.g_way[3].u_tag.u_macro.mem[s];
      for (int i = 0; i < 4; i++) begin
        if (word[i][29] && word[i][30] && expect_clean) begin
          fail($sformatf("set %0d way %0d still dirty after the final flush", s, i));
        end
        for (int j = i + 1; j < 4; j++) begin
          if (word[i][29] && word[j][29] && word[i][28:0] == word[j][28:0]) begin
            fail($sformatf("set %0d holds one header in ways %0d and %0d", s, i, j));
          end
        end
      end
    end
  endtask

  // Sample the last cycle and drive the next one
  task automatic step();
    int slot;
    int pick;
    bit have_region;
    bit start_sent;
    logic [36:0] a;
    logic [3:0] id;

    cycle++;
    start_sent = flush_start;

    // Print every handshake when asked
    if (verbose) begin
      if (lk_valid && out_q.lk_ready) $display("hc_tb: %0d lookup id %0d addr %h", cycle, lk_id, lk_addr);
      if (out_q.lk_rsp_valid) $display("hc_tb: %0d answer id %0d data %h error %0d", cycle, out_q.lk_rsp_id, out_q.lk_rsp_data, out_q.lk_rsp_error);
      if (ins_valid && out_q.ins_ready) $display("hc_tb: %0d insert addr %h data %h", cycle, ins_addr, ins_data);
      if (out_q.hf_ar_valid && hf_ar_ready) $display("hc_tb: %0d AR id %0d addr %h", cycle, out_q.hf_ar_id, out_q.hf_ar_addr);
      if (hf_r_valid) $display("hc_tb: %0d R id %0d resp %0d", cycle, hf_r_id, hf_r_resp);
      if (out_q.hw_aw_valid && hw_aw_ready) $display("hc_tb: %0d AW addr %h", cycle, out_q.hw_aw_addr);
      if (out_q.hw_w_valid && hw_w_ready) $display("hc_tb: %0d W data %h", cycle, out_q.hw_w_data);
      if (hw_b_valid) $display("hc_tb: %0d B resp %0d", cycle, hw_b_resp);
      if (flush_start) $display("hc_tb: %0d flush start", cycle);
      if (out_q.flush_done) $display("hc_tb: %0d flush done", cycle);
    end

    // No unknown control output after reset, seen only in a four-state simulator
    if ($isunknown({out_q.lk_ready, out_q.lk_rsp_valid, out_q.ins_ready, out_q.flush_busy, out_q.flush_done,
                    out_q.init_busy, out_q.read_error, out_q.writeback_error, out_q.lookup_hit,
                    out_q.lookup_miss, out_q.hf_ar_valid, out_q.hw_aw_valid, out_q.hw_w_valid})) begin
      fail("a control output is unknown");
    end

    // Responses and pulses
    if (out_q.lk_rsp_valid) begin
      answer_error[out_q.lk_rsp_id] = out_q.lk_rsp_error;
      check_answer(out_q.lk_rsp_id, out_q.lk_rsp_data, out_q.lk_rsp_error);
    end
    hit_pulses += int'(out_q.lookup_hit);
    miss_pulses += int'(out_q.lookup_miss);
    read_error_pulses += int'(out_q.read_error);
    writeback_error_pulses += int'(out_q.writeback_error);
    if (out_q.flush_done) begin
      flushes_done++;
      if (out_q.flush_busy || !busy_before) begin
        fail("out_q.flush_done must follow the last cycle of out_q.flush_busy");
      end
      check_flush();
      flush_need.delete();
    end
    busy_before = out_q.flush_busy;
    if (out_q.init_busy && (out_q.lk_ready || out_q.ins_ready)) begin
      fail("a port is ready during invalidation");
    end

    // AXI hold rule
    if (ar_wait && !(out_q.hf_ar_valid && out_q.hf_ar_addr == ar_wait_addr && out_q.hf_ar_id == ar_wait_id)) begin
      fail("AR changed before it was taken");
    end
    if (aw_wait && !(out_q.hw_aw_valid && out_q.hw_aw_addr == aw_wait_addr)) begin
      fail("AW changed before it was taken");
    end
    if (w_wait && !(out_q.hw_w_valid && out_q.hw_w_data == w_wait_data)) begin
      fail("W changed before it was taken");
    end
    ar_wait = out_q.hf_ar_valid && !hf_ar_ready;
    ar_wait_addr = out_q.hf_ar_addr;
    ar_wait_id = out_q.hf_ar_id;
    aw_wait = out_q.hw_aw_valid && !hw_aw_ready;
    aw_wait_addr = out_q.hw_aw_addr;
    w_wait = out_q.hw_w_valid && !hw_w_ready;
    w_wait_data = out_q.hw_w_data;

    // Lookup handshake
    if (lk_valid && out_q.lk_ready) begin
      if (outstanding[lk_id].busy) begin
        fail("bench reused a busy id");
      end
      outstanding[lk_id].busy = 1'b1;
      outstanding[lk_id].addr = lk_addr;
      outstanding[lk_id].min_seq = seq_of(lk_addr);
      outstanding[lk_id].taken_at = cycle;
      lookups_taken++;
      if (first_lookup == 0) begin
        first_lookup = cycle;
      end
      lk_valid <= 1'b0;
    end

    // Insert handshake clears the pending entry on the same edge
    if (ins_valid && out_q.ins_ready) begin
      if (!regions[0].failed) begin
        accepted_seq[regions[0].addr] = regions[0].seq;
      end
      pend_valid[regions[0].slot] <= 1'b0;
      regions.pop_front();
      ins_valid <= 1'b0;
    end

    // Fill requests
    if (out_q.hf_ar_valid && hf_ar_ready) begin
      if (ar_seen[out_q.hf_ar_id]) begin
        fail($sformatf("AR on id %0d that is still in flight", out_q.hf_ar_id));
      end
      if (out_q.hf_ar_addr[2:0] != 3'd0) begin
        fail("AR address not aligned to a header");
      end
      ar_seen[out_q.hf_ar_id] = 1'b1;
      reads.push_back('{out_q.hf_ar_id, out_q.hf_ar_addr[39:3], cycle + latency()});
      ar_count++;
    end

    // Write-backs: W follows AW
    if (out_q.hw_aw_valid && hw_aw_ready) begin
      aw_queue.push_back(out_q.hw_aw_addr[39:3]);
    end
    if (out_q.hw_w_valid && hw_w_ready) begin
      if (aw_queue.size() == 0) begin
        fail("W before its AW");
      end else begin
        a = aw_queue.pop_front();
        if (out_q.hw_w_data[63:32] != (a[31:0] ^ 32'h5a5a_0f0f)) begin
          fail($sformatf("write-back of %h carries another header", a));
        end
        writes.push_back('{a, out_q.hw_w_data, cycle + latency()});
        written_back[a] = 1'b1;
        wb_writes++;
      end
    end

    // R: any read that is due, in random order across IDs
    hf_r_valid <= 1'b0;
    pick = -1;
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].due <= cycle && !(hold_r.exists(reads[i].addr) && hold_r[reads[i].addr])) begin
        if (pick < 0 || chance(50)) begin
          pick = i;
        end
      end
    end
    if (pick >= 0) begin
      hf_r_valid <= 1'b1;
      hf_r_id <= reads[pick].id;
      ar_seen[reads[pick].id] = 1'b0;
      if (r_force_error || chance(r_error_rate)) begin
        hf_r_resp <= chance(50) ? 2'b10 : 2'b11;
        hf_r_data <= 64'd0;
        r_errors_sent++;
      end else begin
        hf_r_resp <= 2'b00;
        hf_r_data <= mem_read(reads[pick].addr);
      end
      reads.delete(pick);
    end

    // B: in order, memory written when it answers OKAY
    hw_b_valid <= 1'b0;
    if (writes.size() > 0 && writes[0].due <= cycle && !hold_b) begin
      hw_b_valid <= 1'b1;
      if (chance(b_error_rate) || b_force_error) begin
        hw_b_resp <= 2'b10;
        poisoned[writes[0].addr] = 1'b1;
        b_errors_sent++;
      end else begin
        hw_b_resp <= 2'b00;
        if (mem.exists(writes[0].addr) && int'(writes[0].data[31:0]) < int'(mem[writes[0].addr][31:0])) begin
          fail($sformatf("memory at %h moved back to an older header", writes[0].addr));
        end
        mem[writes[0].addr] = writes[0].data;
      end
      void'(writes.pop_front());
    end

    hf_ar_ready <= chance(ready_rate);
    hw_aw_ready <= !hold_aw && chance(ready_rate);
    hw_w_ready <= chance(ready_rate);

    // Compressor: take a region
    slot = free_slot();
    have_region = 1'b0;
    a = '0;
    if (region_queue.size() > 0) begin
      a = region_queue[0];
      have_region = 1'b1;
    end else if (random_traffic && chance(region_rate)) begin
      a = pool_addr($urandom % 12);
      have_region = 1'b1;
    end
    if (slot >= 0 && have_region && !pending_addr(a)) begin
      if (region_queue.size() > 0) begin
        void'(region_queue.pop_front());
      end
      taken_seq[a] = seq_of(a) + 1;
      pend_valid[slot] <= 1'b1;
      pend_addr[slot] <= a;
      regions.push_back('{a, taken_seq[a], slot, cycle + 4 + latency(), 1'b0});
    end

    // Compressor: a failed payload loses its region, which stays pending until its lost insert
    for (int i = 0; i < regions.size(); i++) begin
      if (!regions[i].failed && regions[i].due == cycle
          && (chance(payload_error_rate) || lose_payload.exists(regions[i].addr))) begin
        regions[i].failed = 1'b1;
        poisoned[regions[i].addr] = 1'b1;
      end
    end

    // Compressor: offer the oldest header whose payload is written
    if (!(ins_valid && !out_q.ins_ready) && regions.size() > 0 && regions[0].due <= cycle && !hold_payload
        && !(ins_valid && out_q.ins_ready)) begin
      ins_valid <= 1'b1;
      ins_addr <= regions[0].addr;
      ins_data <= header(regions[0].addr, regions[0].seq);
      ins_lost <= regions[0].failed;
    end

    // Fetch: offer a lookup
    if (!lk_valid || out_q.lk_ready) begin
      if (lookup_queue.size() > 0 && !outstanding[lookup_queue[0].id].busy) begin
        lk_valid <= 1'b1;
        lk_addr <= lookup_queue[0].addr;
        lk_id <= lookup_queue[0].id;
        void'(lookup_queue.pop_front());
      end else if (random_traffic && chance(lookup_rate)) begin
        id = 4'($urandom % 16);
        if (!outstanding[id].busy && !(lk_valid && lk_id == id)) begin
          lk_valid <= 1'b1;
          lk_addr <= pool_addr($urandom % 12);
          lk_id <= id;
        end
      end
    end

    // Flush request
    flush_start <= 1'b0;
    if (!out_q.flush_busy && !start_sent && (flush_request || (random_traffic && chance(flush_rate)))) begin
      flush_start <= 1'b1;
      flush_request = 1'b0;
      flushes_started++;
      foreach (taken_seq[k]) begin
        flush_need[k] = taken_seq[k];
      end
    end
  endtask

  // Sample at the falling edge, act just after the rising edge
  initial begin
    forever begin
      @(negedge clk);
      out_q = '{lk_ready, lk_rsp_valid, lk_rsp_id, lk_rsp_data, lk_rsp_error, ins_ready, flush_busy,
                flush_done, init_busy, read_error, writeback_error, lookup_hit, lookup_miss,
                hf_ar_valid, hf_ar_addr, hf_ar_id, hw_aw_valid, hw_aw_addr, hw_w_valid, hw_w_data};
      @(posedge clk);
      #0.1;
      if (!rst) begin
        step();
      end
    end
  end

  // Scenario helpers, used at the falling edge
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic lookup(logic [36:0] a, logic [3:0] id);
    lookup_queue.push_back('{a, id});
  endtask

  task automatic wait_answer(logic [3:0] id, int limit);
    int start;
    start = cycle;
    @(negedge clk);
    while (outstanding[id].busy || lookup_queue.size() > 0 || (lk_valid && lk_id == id)) begin
      if (cycle - start > limit) begin
        fail($sformatf("id %0d not answered in %0d cycles", id, limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(int limit);
    int start;
    bit busy;
    start = cycle;
    do begin
      @(negedge clk);
      busy = lookup_queue.size() > 0 || region_queue.size() > 0 || regions.size() > 0 || lk_valid
          || ins_valid || reads.size() > 0 || writes.size() > 0 || flush_busy || flush_request || flush_start
          || hf_ar_valid || hw_aw_valid || hw_w_valid;
      for (int i = 0; i < 16; i++) begin
        busy = busy || outstanding[i].busy;
      end
      if (cycle - start > limit) begin
        fail("traffic did not drain");
        return;
      end
    end while (busy);
  endtask

  task automatic flush_and_wait(int limit);
    while (flush_busy || flush_start || flush_request) @(negedge clk);
    flush_request = 1'b1;
    do begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("flush did not complete");
        return;
      end
    end while (flush_request || flush_start || flush_busy || flushes_done != flushes_started);
  endtask

  // Dirty a header in a set and push it out with four more inserts
  task automatic evict_dirty(logic [36:0] victim);
    int start;
    start = cycle;
    region_queue.push_back(victim);
    for (int i = 1; i <= 4; i++) begin
      region_queue.push_back({victim[36:8] + 29'(i * 64), victim[7:0]});
    end
    while (!(written_back.exists(victim) && written_back[victim])) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%h was not written back", victim));
        return;
      end
    end
  endtask

  task automatic scenario_hit_latency();
    logic [36:0] a;
    int start;
    a = pool_addr(0);
    region_queue.push_back(a);
    wait_idle(2000);
    wait_cycles(8);
    lookup(a, 4'd1);
    @(negedge clk);
    while (!(lk_valid && lk_ready)) @(negedge clk);
    @(negedge clk);
    start = cycle;
    while (!lk_rsp_valid) @(negedge clk);
    $display("hc_tb: hit answered %0d cycles after the handshake", cycle - start);
    if (cycle - start != 3) begin
      fail($sformatf("hit took %0d cycles, expected 3", cycle - start));
    end
    wait_idle(2000);
  endtask

  // Second lookup reaches the action stage as the first one's fill enters the compare stage
  task automatic scenario_fill_collide();
    logic [36:0] a;
    int ars;
    a = pool_addr(3);
    for (int gap = 0; gap < 8; gap++) begin
      a = pool_addr(3) + 37'(gap * 512);
      hold_r[a] = 1'b1;
      lookup(a, 4'd2);
      wait_cycles(latency_max + 10);
      ars = ar_count;
      lookup(a, 4'd3);
      wait_cycles(gap);
      hold_r[a] = 1'b0;
      wait_answer(4'd2, 500);
      wait_answer(4'd3, 500);
      if (ar_count != ars) begin
        fail($sformatf("gap %0d: a second fill was sent for one header", gap));
      end
    end
    wait_idle(2000);
  endtask

  // Lookups of one missing header a few cycles apart share one fill
  task automatic scenario_back_to_back();
    logic [36:0] a;
    int ars;
    wait_idle(2000);
    for (int gap = 0; gap < 4; gap++) begin
      a = pool_addr(1) + 37'((gap + 1) * 1024);
      ars = ar_count;
      lookup(a, 4'd11);
      wait_cycles(gap);
      lookup(a, 4'd12);
      wait_answer(4'd11, 500);
      wait_answer(4'd12, 500);
      if (ar_count - ars != 1) begin
        fail($sformatf("gap %0d: %0d fills sent for one header", gap, ar_count - ars));
      end
    end
    wait_idle(2000);
  endtask

  // B of a write-back arrives while the lookup of its header is compared
  task automatic scenario_wb_pop_race();
    logic [36:0] a;
    for (int gap = 0; gap < 7; gap++) begin
      a = {pool_addr(2)[36:8], 8'h40 + 8'(gap)};
      wait_idle(4000);
      hold_b = 1'b1;
      evict_dirty(a);
      wait_cycles(latency_max + 10);
      lookup(a, 4'd13);
      wait_cycles(gap);
      hold_b = 1'b0;
      wait_answer(4'd13, 500);
    end
    wait_idle(4000);
  endtask

  // Insert of a header whose fill is in flight: before R, with R, and after R
  task automatic scenario_insert_wins();
    logic [36:0] a;
    latency_min = 10;
    latency_max = 10;
    for (int gap = 0; gap < 24; gap++) begin
      a = pool_addr(5) + 37'(gap * 512);
      hold_r[a] = 1'b1;
      lookup(a, 4'd4);
      wait_cycles(12);
      region_queue.push_back(a);
      wait_cycles(gap + 4);
      hold_r[a] = 1'b0;
      wait_answer(4'd4, 500);
      wait_idle(2000);
      lookup(a, 4'd5);
      wait_answer(4'd5, 500);
    end
    wait_idle(2000);
  endtask

  // Miss on a header whose write-back waits for B
  task automatic scenario_wb_inflight();
    logic [36:0] a;
    int ars;
    a = pool_addr(6);
    hold_b = 1'b1;
    evict_dirty(a);
    wait_cycles(10);
    ars = ar_count;
    lookup(a, 4'd6);
    wait_cycles(60);
    if (!outstanding[6].busy) begin
      fail("lookup answered while the write-back of its header waited for B");
    end
    if (ar_count != ars) begin
      fail("fill sent while the write-back of its header waited for B");
    end
    hold_b = 1'b0;
    wait_answer(4'd6, 500);
    wait_idle(4000);
  endtask

  // Lookup behind a pending region, and behind an insert held in the cache
  task automatic scenario_pend_wait();
    logic [36:0] a;
    a = pool_addr(7);
    region_queue.push_back(a);
    wait_cycles(2);
    lookup(a, 4'd7);
    wait_answer(4'd7, 500);
    wait_idle(2000);

    // Fill the write-back buffer so that the insert waits in its register
    hold_aw = 1'b1;
    for (int i = 1; i <= 12 && dut.wb_count < 3; i++) begin
      region_queue.push_back({a[36:8] + 29'(i * 64), a[7:0] ^ 8'd1});
      wait_cycles(40);
    end
    if (dut.wb_count != 3 || dut.insert_q_valid) begin
      fail("write-back buffer not at three entries");
    end
    region_queue.push_back(a);
    while (region_queue.size() > 0 || regions.size() > 0) @(negedge clk);
    wait_cycles(2);
    if (!dut.insert_q_valid) begin
      fail("insert did not wait in its register");
    end
    lookup(a, 4'd8);
    wait_cycles(40);
    if (!outstanding[8].busy) begin
      fail("lookup passed an insert of its header held in the cache");
    end
    hold_aw = 1'b0;
    wait_answer(4'd8, 2000);
    wait_idle(4000);
  endtask

  // Region taken before the flush whose header arrives after the scan
  task automatic scenario_flush_pend();
    logic [36:0] a;
    a = pool_addr(2);
    region_queue.push_back(a);
    wait_idle(2000);
    hold_payload = 1'b1;
    region_queue.push_back(a);
    while (region_queue.size() > 0) @(negedge clk);
    flush_request = 1'b1;
    wait_cycles(1500);
    if (!flush_busy) begin
      fail("flush completed while a region taken before it was pending");
    end
    hold_payload = 1'b0;
    while (flush_request || flush_start || flush_busy) @(negedge clk);
    wait_idle(4000);
  endtask

  // Insert during a flush with a dirty victim and three write-backs buffered
  task automatic scenario_flush_full_buffer();
    logic [36:0] a;
    a = pool_addr(4);
    hold_aw = 1'b1;
    for (int i = 1; i <= 12 && dut.wb_count < 3; i++) begin
      region_queue.push_back({a[36:8] + 29'(i * 64), a[7:0]});
      wait_cycles(40);
    end
    if (dut.wb_count != 3) begin
      fail("write-back buffer not at three entries");
    end
    flush_request = 1'b1;
    wait_cycles(4);
    region_queue.push_back({a[36:8] + 29'(13 * 64), a[7:0]});
    while (region_queue.size() > 0 || regions.size() > 0) @(negedge clk);
    wait_cycles(20);
    hold_aw = 1'b0;
    wait_idle(8000);
  endtask

  // Reset in mid-traffic for the specification's minimum of 32 cycles.
  // Dirty headers are lost, so memory becomes the reference again.
  task automatic scenario_reset_mid();
    int start;
    random_traffic = 1'b1;
    wait_cycles(3000);
    random_traffic = 1'b0;
    rst = 1'b1;
    lk_valid = 1'b0;
    ins_valid = 1'b0;
    pend_valid = '0;
    flush_start = 1'b0;
    hf_r_valid = 1'b0;
    hw_b_valid = 1'b0;
    lookup_queue.delete();
    region_queue.delete();
    regions.delete();
    reads.delete();
    writes.delete();
    aw_queue.delete();
    flush_request = 1'b0;
    flush_need.delete();
    for (int i = 0; i < 16; i++) begin
      outstanding[i].busy = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      ar_seen[i] = 1'b0;
    end
    foreach (taken_seq[k]) begin
      taken_seq[k] = int'(mem_read(k)[31:0]);
      accepted_seq[k] = taken_seq[k];
    end
    poisoned.delete();
    ar_wait = 1'b0;
    aw_wait = 1'b0;
    w_wait = 1'b0;
    wait_cycles(32);
    lookups_taken = 0;
    hit_pulses = 0;
    miss_pulses = 0;
    read_error_pulses = 0;
    r_errors_sent = 0;
    writeback_error_pulses = 0;
    b_errors_sent = 0;
    flushes_started = 0;
    flushes_done = 0;
    first_lookup = 0;
    lookup(pool_addr(3), 4'd0);
    rst = 1'b0;
    start = cycle;

    // A flush requested during invalidation runs once it ends
    wait_cycles(10);
    flush_request = 1'b1;
    while (init_busy || cycle == start) @(negedge clk);
    $display("hc_tb: invalidation after the second reset took %0d cycles", cycle - start);
    if (cycle - start < 255) begin
      fail("invalidation after the second reset ended early");
    end
    init_end = cycle;
    wait_cycles(2);
    if (first_lookup != init_end + 1) begin
      fail("lookup not taken in the first cycle after the second reset");
    end
    if (flushes_started != 1 || !flush_busy) begin
      fail("flush requested during invalidation was not taken");
    end
    random_traffic = 1'b1;
    wait_cycles(3000);
    random_traffic = 1'b0;
  endtask

  task automatic scenario_errors();
    logic [36:0] a;
    int ars;
    a = pool_addr(9);
    r_force_error = 1'b1;
    lookup(a, 4'd9);
    wait_answer(4'd9, 500);
    r_force_error = 1'b0;
    ars = ar_count;
    lookup(a, 4'd10);
    wait_answer(4'd10, 500);
    if (ar_count == ars) begin
      fail("a failed fill was installed");
    end
    b_error_rate = 100;
    evict_dirty(pool_addr(10));
    wait_idle(4000);
    b_error_rate = 0;
  endtask

  // Look a header up and require an answer with or without lk_rsp_error
  task automatic expect_lookup(logic [36:0] a, logic [3:0] id, bit want_error, string label);
    lookup(a, id);
    wait_answer(id, 500);
    if (outstanding[id].busy) begin
      return;
    end
    $display("hc_tb: lookup of %s (%h) answered with lk_rsp_error %0d", label, a, answer_error[id]);
    if (answer_error[id] != want_error) begin
      fail($sformatf("lookup of %s (%h) answered with lk_rsp_error %0d, expected %0d",
                     label, a, answer_error[id], want_error));
    end
  endtask

  // Take a region whose payload write fails and wait for its lost insert to pass the action stage
  task automatic lose_region(logic [36:0] a);
    lose_payload[a] = 1'b1;
    region_queue.push_back(a);
    while (region_queue.size() > 0 || regions.size() > 0 || ins_valid || dut.insert_q_valid) @(negedge clk);
    wait_cycles(4);
  endtask

  // Fill the lost-header registers
  // Mode 0 meets a failed write-back with a lost insert of a header already held, mode 1 fails the
  // write-back alone, and mode 2 then loses a fifth header.
  task automatic scenario_lost_registers(int mode);
    logic [36:0] lost [4];
    logic [36:0] cached;
    logic [36:0] other;
    int insert_cycle;
    int action_cycle;
    int b_cycle;
    int start;

    for (int k = 0; k < 3; k++) begin
      lost[k] = {29'h0abc_0100 + 29'(k), 8'h70 + 8'(k)};
    end
    lost[3] = {29'h0abc_0200, 8'h60};
    cached = {29'h0abc_0300, 8'h74};
    other = {29'h0abc_0400, 8'h75};

    // Install the headers that stay readable
    region_queue.push_back(cached);
    region_queue.push_back(other);
    wait_idle(2000);

    // Dirty H4, evict it and hold its B
    hold_b = 1'b1;
    evict_dirty(lost[3]);
    while (region_queue.size() > 0 || regions.size() > 0 || ins_valid || dut.insert_q_valid) @(negedge clk);
    wait_cycles(latency_max + 10);
    if (writes.size() != 1 || writes[0].addr != lost[3] || dut.wb_count != 3'd1) begin
      fail("the write-back of H4 is not the only one waiting for B");
    end

    // Lose H1 to H3, which take registers 0 to 2
    for (int k = 0; k < 3; k++) begin
      lose_region(lost[k]);
    end
    for (int k = 0; k < 3; k++) begin
      if (!dut.lost_valid[k] || dut.lost_addr[k] != lost[k]) begin
        fail($sformatf("lost-header register %0d does not hold H%0d", k, k + 1));
      end
    end
    if (dut.lost_valid != 4'b0111 || dut.lost_flood) begin
      fail($sformatf("lost-header registers %b, fallback %0d, before the write-back fails", dut.lost_valid, dut.lost_flood));
    end

    // Bring back a lost insert of H1 to meet the failed B
    if (mode == 0) begin
      hold_payload = 1'b1;
      lose_payload[lost[0]] = 1'b1;
      region_queue.push_back(lost[0]);
      while (!(regions.size() > 0 && regions[0].failed && regions[0].due < cycle)) @(negedge clk);
      hold_payload = 1'b0;
      while (!(ins_valid && ins_ready)) @(negedge clk);

      // The insert reaches the action stage in the cycle after the second edge that follows its handshake.
      // The B that the bench drives after that second edge is seen in the same cycle.
      insert_cycle = cycle + 1;
      wait_cycles(2);
      b_force_error = 1'b1;
      hold_b = 1'b0;
    end else begin
      b_force_error = 1'b1;
      hold_b = 1'b0;
    end

    // Find the cycles of the lost insert and the failed B in the design
    action_cycle = -1;
    b_cycle = -1;
    start = cycle;
    while (cycle - start < 8) begin
      @(negedge clk);
      if (dut.mark_insert && dut.action_addr == lost[0] && action_cycle < 0) begin
        action_cycle = cycle;
        if (!dut.insert_known) begin
          fail("the lost insert of H1 did not find H1 held");
        end
      end
      if (dut.wb_lost && b_cycle < 0) begin
        b_cycle = cycle;
        if (dut.wb_lost_addr != lost[3]) begin
          fail($sformatf("the failed B lost %h instead of H4", dut.wb_lost_addr));
        end
        if (dut.lost_valid != 4'b0111) begin
          fail($sformatf("lost-header registers %b when the B failed", dut.lost_valid));
        end
      end
    end
    b_force_error = 1'b0;
    if (b_cycle < 0) begin
      fail("the write-back of H4 did not fail");
    end
    if (mode == 0) begin
      $display("hc_tb: insert taken after cycle %0d, lost insert in the action stage in cycle %0d, failed B in cycle %0d",
               insert_cycle, action_cycle, b_cycle);
      if (action_cycle < 0 || action_cycle != b_cycle) begin
        fail("the lost insert of H1 and the failed B of H4 did not meet in one cycle");
      end
    end else if (action_cycle >= 0) begin
      fail("a lost insert of H1 reached the action stage");
    end
    wait_cycles(4);
    $display("hc_tb: lost-header registers %b, fallback %0d", dut.lost_valid, dut.lost_flood);
    if (dut.lost_valid != 4'b1111 || dut.lost_addr[3] != lost[3] || dut.lost_flood) begin
      fail("H4 did not take the free register 3 without the fallback");
    end

    // Lose a fifth header
    if (mode == 2) begin
      lose_region(cached);
      $display("hc_tb: after the fifth loss, registers %b, fallback %0d", dut.lost_valid, dut.lost_flood);
    end

    // Answer the unrelated header, then the lost ones
    expect_lookup(other, 4'd1, mode == 2, "unrelated header");
    expect_lookup(cached, 4'd2, mode == 2, "H5");
    for (int k = 0; k < 4; k++) begin
      expect_lookup(lost[k], 4'(3 + k), 1'b1, $sformatf("H%0d", k + 1));
    end

    // The registers retire 32 lookups after the last loss
    for (int i = 0; i < 32; i++) begin
      lookup(other, 4'(8 + i % 4));
      if (i % 4 == 3) begin
        wait_answer(4'd11, 500);
      end
    end
    expect_lookup(other, 4'd1, 1'b0, "unrelated header after the window");
    if (dut.lost_valid != 4'b0000 || dut.lost_flood) begin
      fail($sformatf("lost-header registers %b, fallback %0d, after the window", dut.lost_valid, dut.lost_flood));
    end
    wait_idle(4000);
  endtask

  // Flush while regions are pending and the compressor keeps inserting
  task automatic scenario_flush();
    for (int i = 0; i < 12; i++) begin
      region_queue.push_back(pool_addr(i));
    end
    wait_idle(4000);
    for (int i = 0; i < 6; i++) begin
      region_queue.push_back(pool_addr(i));
    end
    wait_cycles(3);
    flush_request = 1'b1;
    wait_cycles(2);

    // A lookup still goes while the flush scans
    while (flush_busy && dut.flush_state != 2'd2) @(negedge clk);
    if (!flush_busy) begin
      fail("flush ended before its scan was seen");
    end
    lookup(pool_addr(11), 4'd14);
    wait_answer(4'd14, 40);
    if (!flush_busy) begin
      fail("lookup waited for the end of the flush");
    end
    for (int i = 0; i < 40; i++) begin
      region_queue.push_back(pool_addr(i % 12));
      wait_cycles(10);
    end
    wait_idle(8000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    cycles_max = 20000;
    lookup_rate = 0;
    region_rate = 0;
    flush_rate = 0;
    r_error_rate = 0;
    b_error_rate = 0;
    payload_error_rate = 0;
    latency_min = 4;
    latency_max = 30;
    ready_rate = 80;
    random_traffic = 1'b0;
    if (test_name == "random") begin
      random_traffic = 1'b1;
      lookup_rate = 60;
      region_rate = 4;
      flush_rate = 0;
      latency_max = 60;
    end else if (test_name == "random_errors") begin
      random_traffic = 1'b1;
      lookup_rate = 50;
      region_rate = 4;
      r_error_rate = 5;
      b_error_rate = 5;
      payload_error_rate = 5;
    end else if (test_name == "reset_mid") begin
      lookup_rate = 50;
      region_rate = 5;
      flush_rate = 1;
    end else if (test_name == "random_flush") begin
      random_traffic = 1'b1;
      lookup_rate = 40;
      region_rate = 6;
      flush_rate = 1;
      latency_max = 80;
    end

    $display("hc_tb: test %s seed %0d", test_name, seed);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(negedge clk);

    // Hold a lookup at the port so that it goes in on the first ready cycle
    lookup(pool_addr(11), 4'd0);

    // Invalidation takes 256 cycles with both ports held
    begin
      int start;
      start = cycle;
      while (init_busy) begin
        @(negedge clk);
        if (cycle - start > 300) begin
          fail("invalidation did not end");
          break;
        end
      end
      $display("hc_tb: invalidation took %0d cycles", cycle - start);
      if (cycle - start < 255) begin
        fail("invalidation ended early");
      end
      init_end = cycle;
      wait_cycles(2);
      if (first_lookup != init_end + 1) begin
        fail("lookup not taken in the first cycle after invalidation");
      end
    end

    case (test_name)
      "hit_latency": scenario_hit_latency();
      "fill_collide": scenario_fill_collide();
      "insert_wins": scenario_insert_wins();
      "back_to_back": scenario_back_to_back();
      "wb_pop_race": scenario_wb_pop_race();
      "wb_inflight": scenario_wb_inflight();
      "pend_wait": scenario_pend_wait();
      "errors": scenario_errors();
      "lost_collide": scenario_lost_registers(0);
      "lost_fourth": scenario_lost_registers(1);
      "lost_fifth": scenario_lost_registers(2);
      "reset_mid": scenario_reset_mid();
      "flush": scenario_flush();
      "flush_pend": scenario_flush_pend();
      "flush_full_buffer": scenario_flush_full_buffer();
      default: begin
        while (cycle < cycles_max) begin
          wait_cycles(1000);
          $display("hc_tb: cycle %0d, %0d lookups answered, %0d fills, %0d write-backs, %0d flushes",
                   cycle, answers, ar_count, wb_writes, flushes_done);
        end
        random_traffic = 1'b0;
      end
    endcase

    // Drain, flush everything and check memory
    wait_idle(20000);
    flush_and_wait(cycle + 20000);
    wait_idle(20000);
    foreach (accepted_seq[a]) begin
      if (!is_poisoned(a) && mem_read(a) != header(a, accepted_seq[a])) begin
        fail($sformatf("memory at %h holds %0d after the final flush, last installed %0d",
                       a, int'(mem_read(a)[31:0]), accepted_seq[a]));
      end
    end
    check_tags(1'b1);
    if (hit_pulses + miss_pulses != lookups_taken) begin
      fail($sformatf("%0d hit and %0d miss pulses for %0d lookups", hit_pulses, miss_pulses, lookups_taken));
    end
    if (read_error_pulses != r_errors_sent) begin
      fail($sformatf("%0d read_error pulses for %0d failed fills", read_error_pulses, r_errors_sent));
    end
    if (writeback_error_pulses != b_errors_sent) begin
      fail($sformatf("%0d writeback_error pulses for %0d failed write-backs", writeback_error_pulses, b_errors_sent));
    end
    if (flushes_done != flushes_started) begin
      fail($sformatf("%0d flushes started, %0d completed", flushes_started, flushes_done));
    end

    $display("hc_tb: %0d cycles, %0d lookups (%0d hits, %0d misses), %0d fills, %0d write-backs, %0d flushes",
             cycle, lookups_taken, hit_pulses, miss_pulses, ar_count, wb_writes, flushes_done);
    if (errors == 0) begin
      $display("hc_tb: test %s PASS", test_name);
    end else begin
      $display("hc_tb: test %s FAIL with %0d errors", test_name, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("hc_tb: test %s FAIL: watchdog", test_name);
    $finish;
  end

endmodule
