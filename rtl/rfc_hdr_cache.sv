// Header cache

module rfc_hdr_cache (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Lookups from fetch issue
  input  logic          lk_valid,
  output logic          lk_ready,
  input  logic [36:0]   lk_addr,
  input  logic [3:0]    lk_id,
  output logic          lk_rsp_valid,
  output logic [3:0]    lk_rsp_id,
  output logic [63:0]   lk_rsp_data,
  output logic          lk_rsp_error,

  // Inserts and pending regions from the payload buffer
  input  logic          ins_valid,
  output logic          ins_ready,
  input  logic [36:0]   ins_addr,
  input  logic [63:0]   ins_data,
  input  logic          ins_lost,
  input  logic [7:0]    pend_valid,
  input  logic [7:0][36:0] pend_addr,

  // Flush, status and events
  input  logic          flush_start,
  output logic          flush_busy,
  output logic          flush_done,
  output logic          init_busy,
  output logic          read_error,
  output logic          writeback_error,
  output logic          lookup_hit,
  output logic          lookup_miss,

  // Header fills
  output logic          hf_ar_valid,
  input  logic          hf_ar_ready,
  output logic [39:0]   hf_ar_addr,
  output logic [2:0]    hf_ar_id,
  input  logic          hf_r_valid,
  input  logic [2:0]    hf_r_id,
  input  logic [63:0]   hf_r_data,
  input  logic [1:0]    hf_r_resp,

  // Header write-backs
  output logic          hw_aw_valid,
  input  logic          hw_aw_ready,
  output logic [39:0]   hw_aw_addr,
  output logic          hw_w_valid,
  input  logic          hw_w_ready,
  output logic [63:0]   hw_w_data,
  input  logic          hw_b_valid,
  input  logic [1:0]    hw_b_resp
);

  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_REPLAY = 3'd1;
  localparam logic [2:0] OP_FILL   = 3'd2;
  localparam logic [2:0] OP_INSERT = 3'd3;
  localparam logic [2:0] OP_SCAN   = 3'd4;

  // Lost headers, and the lookups that a lost header's error answer covers
  localparam int         MARKS  = 4;
  localparam logic [5:0] WINDOW = 6'd32;

  localparam logic [1:0] FLUSH_IDLE      = 2'd0;
  localparam logic [1:0] FLUSH_WAIT_PEND = 2'd1;
  localparam logic [1:0] FLUSH_SCAN      = 2'd2;
  localparam logic [1:0] FLUSH_WAIT_B    = 2'd3;

  // Invalidation after reset
  logic       init_active;
  logic [7:0] init_set;
  logic       init_set_load;
  logic       clk_init_set;

  // Lookup queue and insert register
  logic [1:0]       queue_count;
  logic [36:0]      queue_head_addr;
  logic [3:0]       queue_head_id;
  logic [36:0]      queue_tail_addr;
  logic [3:0]       queue_tail_id;
  logic             lk_take;
  logic             queue_pop;
  logic             queue_slot;
  logic             insert_q_valid;
  logic [36:0]      insert_q_addr;
  logic [63:0]      insert_q_data;
  logic             insert_q_lost;
  logic             head_pending;
  logic             queue_head_load;
  logic             clk_queue_head;
  logic             queue_tail_load;
  logic             clk_queue_tail;
  logic             insert_load;
  logic             clk_insert;

  // Issue stage
  logic        stage_block;
  logic        insert_ok;
  logic        fill_ok;
  logic        scan_ok;
  logic        read_request;
  logic        insert_go;
  logic        fill_go;
  logic        replay_go;
  logic        scan_go;
  logic        lookup_go;
  logic [1:0]  new_lookups;
  logic        issue_valid;
  logic [2:0]  issue_op;
  logic [36:0] issue_addr;
  logic [3:0]  issue_id;
  logic [63:0] issue_data;
  logic [7:0]  issue_set;
  logic        compare_load;
  logic        clk_compare;

  // Compare stage
  logic        compare_valid;
  logic [2:0]  compare_op;
  logic [36:0] compare_addr;
  logic [3:0]  compare_id;
  logic [2:0]  compare_entry;
  logic [63:0] compare_data;
  logic        compare_error;
  logic        compare_mark;
  logic [7:0]  compare_set;
  logic        compare_lost;

  logic [3:0][31:0] tag_rdata;
  logic [3:0][63:0] data_rdata;
  logic [3:0]       way_valid;
  logic [3:0]       way_dirty;
  logic [3:0]       hit_vec;
  logic             hit_any;
  logic [1:0]       hit_way;
  logic             invalid_any;
  logic [1:0]       invalid_way;
  logic             dirty_any;
  logic [1:0]       dirty_way;
  logic [2:0]       dirty_total;
  logic [1:0]       lru_victim;
  logic [1:0]       sel_way;

  // Action stage
  logic        action_valid;
  logic [2:0]  action_op;
  logic [36:0] action_addr;
  logic [3:0]  action_id;
  logic [2:0]  action_entry;
  logic [63:0] action_data;
  logic        action_error;
  logic        action_mark;
  logic        action_lost;
  logic [7:0]  action_set;
  logic        action_hit;
  logic [1:0]  action_way;
  logic        action_sel_valid;
  logic        action_sel_dirty;
  logic [28:0] action_sel_tag;
  logic [63:0] action_sel_data;
  logic        action_more;
  logic        action_load;
  logic        clk_action;

  logic        answer_hit;
  logic        answer_lost;
  logic        mark_insert;
  logic        install;
  logic        scan_clean;
  logic        tag_write;
  logic        push_victim;
  logic        push_through;
  logic        supersede;
  logic [31:0] tag_wdata;

  // Miss entries and write-back buffer
  logic        ready_any;
  logic [2:0]  ready_index;
  logic        replay_any;
  logic [2:0]  replay_index;
  logic [3:0]  free_count;
  logic [2:0]  pick_index;
  logic [36:0] pick_addr;
  logic [3:0]  pick_id;
  logic [63:0] pick_data;
  logic        pick_error;
  logic        live_match;
  logic [3:0]  live_id;
  logic        wb_match;
  logic [2:0]  wb_count;
  logic [2:0]  wb_count_next;
  logic        wb_pop;
  logic        wb_lost;
  logic [36:0] wb_lost_addr;

  // Lost headers
  logic [MARKS-1:0]        lost_valid;
  logic [MARKS-1:0][36:0]  lost_addr;
  logic                    lost_flood;
  logic [5:0]              lost_window;
  logic                    lost_free_any;
  logic [1:0]              lost_low;
  logic [1:0]              lost_high;
  logic                    insert_known;
  logic                    insert_new;
  logic                    wb_known;
  logic                    wb_keep;
  logic                    lost_create;
  logic                    lost_retire;
  logic [MARKS-1:0]        lost_load_insert;
  logic [MARKS-1:0]        lost_load_wb;

  // Flush
  logic [1:0]  flush_state;
  logic [7:0]  flush_mask;
  logic [7:0]  scan_set;
  logic [1:0]  scan_rest;
  logic [2:0]  flush_wait;
  logic        scan_step;
  logic        pend_clear;
  logic        flush_mask_load;
  logic        clk_flush_mask;
  logic        scan_set_load;
  logic        clk_scan_set;

  // SRAM pins
  logic [3:0]  tag_ce;
  logic [3:0]  tag_we;
  logic [7:0]  tag_sram_addr;
  logic [31:0] tag_sram_wdata;
  logic [3:0]  data_ce;
  logic [3:0]  data_we;
  logic [7:0]  data_sram_addr;

  // Invalidate one set a cycle after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
    end else if (init_active && init_set == 8'd255) begin
      init_active <= 1'b0;
    end
  end

  assign init_set_load = rst || init_active;

  rfc_icg u_gate_init_set (
    .clk     (clk),
    .en      (init_set_load),
    .test_en (scan_en),
    .gclk    (clk_init_set)
  );

  always_ff @(posedge clk_init_set) begin
    if (rst) begin
      init_set <= 8'd0;
    end else begin
      init_set <= init_set + 8'd1;
    end
  end

  assign init_busy = init_active;

  // Lookup queue
  assign lk_ready = !rst && !init_active && queue_count != 2'd2;
  assign lk_take = lk_valid && lk_ready;
  assign queue_pop = issue_valid && issue_op == OP_LOOKUP;
  assign queue_slot = queue_count[0] && !queue_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, lk_take} - {1'b0, queue_pop};
    end
  end

  // Queue head, which a lookup enters or moves into
  // The enable follows queue_pop, the end of the issue arbitration, so it is among the latest gate enables.
  assign queue_head_load = queue_pop || (lk_take && !queue_slot);

  rfc_icg u_gate_queue_head (
    .clk     (clk),
    .en      (queue_head_load),
    .test_en (scan_en),
    .gclk    (clk_queue_head)
  );

  always_ff @(posedge clk_queue_head) begin
    queue_head_addr <= (lk_take && !queue_slot) ? lk_addr : queue_tail_addr;
    queue_head_id <= (lk_take && !queue_slot) ? lk_id : queue_tail_id;
  end

  // Second queue entry
  assign queue_tail_load = lk_take && queue_slot;

  rfc_icg u_gate_queue_tail (
    .clk     (clk),
    .en      (queue_tail_load),
    .test_en (scan_en),
    .gclk    (clk_queue_tail)
  );

  always_ff @(posedge clk_queue_tail) begin
    queue_tail_addr <= lk_addr;
    queue_tail_id <= lk_id;
  end

  // Insert register
  assign ins_ready = !rst && !init_active && !insert_q_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_q_valid <= 1'b0;
    end else if (ins_valid && ins_ready) begin
      insert_q_valid <= 1'b1;
    end else if (insert_go) begin
      insert_q_valid <= 1'b0;
    end
  end

  assign insert_load = ins_valid && ins_ready;

  rfc_icg u_gate_insert (
    .clk     (clk),
    .en      (insert_load),
    .test_en (scan_en),
    .gclk    (clk_insert)
  );

  always_ff @(posedge clk_insert) begin
    insert_q_addr <= ins_addr;
    insert_q_data <= ins_data;
    insert_q_lost <= ins_lost;
  end

  // Hold a lookup whose region is taken but not installed
  always_comb begin
    head_pending = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (pend_valid[k] && pend_addr[k] == queue_head_addr) begin
        head_pending = 1'b1;
      end
    end
  end

  // Arbitrate the read port
  assign stage_block = init_active
                    || (compare_valid && (compare_op == OP_FILL || compare_op == OP_INSERT || compare_op == OP_SCAN))
                    || (action_valid && (action_op == OP_FILL || action_op == OP_INSERT || action_op == OP_SCAN));
  assign new_lookups = {1'b0, compare_valid && compare_op == OP_LOOKUP} + {1'b0, action_valid && action_op == OP_LOOKUP};

  // Candidates in priority order, from registers only
  assign insert_ok = insert_q_valid && wb_count <= 3'd2;
  assign fill_ok = !insert_ok && ready_any && wb_count <= 3'd3;
  assign scan_ok = flush_state == FLUSH_SCAN && wb_count <= 3'd3 && scan_rest == 2'd0;

  assign insert_go = !stage_block && insert_ok;
  assign fill_go = !stage_block && fill_ok;
  assign replay_go = !stage_block && !insert_ok && !fill_ok && replay_any;
  assign scan_go = !stage_block && !insert_ok && !fill_ok && !replay_any && scan_ok;
  assign lookup_go = !stage_block && !insert_ok && !fill_ok && !replay_any && !scan_ok
                  && queue_count != 2'd0 && !head_pending
                  && !(insert_q_valid && insert_q_addr == queue_head_addr)
                  && free_count > {2'd0, new_lookups};

  assign pick_index = fill_ok ? ready_index : replay_index;
  assign issue_valid = insert_go || fill_go || replay_go || scan_go || lookup_go;

  // Take the read address from the candidates alone, to keep the stall terms off the macro pins.
  // A candidate that then stalls wastes one read.
  always_comb begin
    issue_op = OP_LOOKUP;
    issue_addr = queue_head_addr;
    issue_id = queue_head_id;
    issue_data = insert_q_data;
    if (insert_ok) begin
      issue_op = OP_INSERT;
      issue_addr = insert_q_addr;
    end else if (fill_ok) begin
      issue_op = OP_FILL;
      issue_addr = pick_addr;
      issue_id = pick_id;
      issue_data = pick_data;
    end else if (replay_any) begin
      issue_op = OP_REPLAY;
      issue_addr = pick_addr;
      issue_id = pick_id;
    end else if (scan_ok) begin
      issue_op = OP_SCAN;
    end
    issue_set = (issue_op == OP_SCAN) ? scan_set : issue_addr[7:0];
  end

  assign read_request = !init_active && (insert_ok || fill_ok || replay_any || scan_ok || queue_count != 2'd0);

  // Compare stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= issue_valid;
    end
  end

  // The enable is issue_valid itself, which carries the stall terms, so it is among the latest gate enables.
  assign compare_load = issue_valid;

  rfc_icg u_gate_compare (
    .clk     (clk),
    .en      (compare_load),
    .test_en (scan_en),
    .gclk    (clk_compare)
  );

  always_ff @(posedge clk_compare) begin
    compare_op <= issue_op;
    compare_addr <= issue_addr;
    compare_id <= issue_id;
    compare_entry <= pick_index;
    compare_data <= issue_data;
    compare_error <= fill_go && pick_error;
    compare_mark <= insert_ok && insert_q_lost;
    compare_set <= issue_set;
  end

  // Compare tags in the cycle after the read
  always_comb begin
    hit_any = 1'b0;
    hit_way = 2'd0;
    invalid_any = 1'b0;
    invalid_way = 2'd0;
    dirty_any = 1'b0;
    dirty_way = 2'd0;
    dirty_total = 3'd0;
    for (int w = 3; w >= 0; w--) begin
      way_valid[w] = tag_rdata[w][29];
      way_dirty[w] = tag_rdata[w][29] && tag_rdata[w][30];
      hit_vec[w] = way_valid[w] && tag_rdata[w][28:0] == compare_addr[36:8] && compare_op != OP_SCAN;
      if (hit_vec[w]) begin
        hit_any = 1'b1;
        hit_way = 2'(w);
      end
      if (!way_valid[w]) begin
        invalid_any = 1'b1;
        invalid_way = 2'(w);
      end
      if (way_dirty[w]) begin
        dirty_any = 1'b1;
        dirty_way = 2'(w);
      end
      dirty_total = dirty_total + {2'd0, way_dirty[w]};
    end
  end

  // Pick the dirty, hit or victim way
  always_comb begin
    if (compare_op == OP_SCAN) begin
      sel_way = dirty_way;
    end else if (hit_any) begin
      sel_way = hit_way;
    end else if (invalid_any) begin
      sel_way = invalid_way;
    end else begin
      sel_way = lru_victim;
    end
  end

  // Match the lost headers, and the write-back that a failed B loses in this cycle
  always_comb begin
    compare_lost = lost_flood || (wb_lost && wb_lost_addr == compare_addr);
    for (int k = 0; k < MARKS; k++) begin
      if (lost_valid[k] && lost_addr[k] == compare_addr) begin
        compare_lost = 1'b1;
      end
    end
  end

  // Action stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      action_valid <= 1'b0;
    end else begin
      action_valid <= compare_valid;
    end
  end

  assign action_load = compare_valid;

  rfc_icg u_gate_action (
    .clk     (clk),
    .en      (action_load),
    .test_en (scan_en),
    .gclk    (clk_action)
  );

  always_ff @(posedge clk_action) begin
    action_op <= compare_op;
    action_addr <= compare_addr;
    action_id <= compare_id;
    action_entry <= compare_entry;
    action_data <= compare_data;
    action_error <= compare_error;
    action_mark <= compare_mark;
    action_lost <= compare_lost;
    action_set <= compare_set;
    action_hit <= hit_any;
    action_way <= sel_way;
    action_sel_valid <= (compare_op == OP_SCAN) ? dirty_any : way_valid[sel_way];
    action_sel_dirty <= way_dirty[sel_way];
    action_sel_tag <= tag_rdata[sel_way][28:0];
    action_sel_data <= data_rdata[sel_way];
    action_more <= dirty_total > 3'd1;
  end

  // Decide the action
  assign answer_lost = action_valid && (action_op == OP_LOOKUP || action_op == OP_REPLAY) && action_lost;
  assign answer_hit = action_valid && (action_op == OP_LOOKUP || action_op == OP_REPLAY) && action_hit && !action_lost;
  assign mark_insert = action_valid && action_op == OP_INSERT && action_mark;
  assign supersede = action_valid && action_op == OP_INSERT && !action_mark;
  assign install = (action_valid && action_op == OP_FILL && !action_error) || supersede;
  assign scan_clean = action_valid && action_op == OP_SCAN && action_sel_valid;
  assign tag_write = install || scan_clean;
  assign push_victim = (install && !action_hit && action_sel_valid && action_sel_dirty) || scan_clean;
  assign push_through = supersede && flush_busy;

  // Inserts during a flush are written through and stay clean
  always_comb begin
    tag_wdata = 32'd0;
    tag_wdata[29] = 1'b1;
    tag_wdata[30] = action_op == OP_INSERT && !flush_busy;
    tag_wdata[28:0] = scan_clean ? action_sel_tag : action_addr[36:8];
  end

  // Answer the lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_rsp_valid <= 1'b0;
      lookup_hit <= 1'b0;
      lookup_miss <= 1'b0;
    end else begin
      lk_rsp_valid <= answer_hit || answer_lost || (action_valid && action_op == OP_FILL) || (supersede && live_match);
      lookup_hit <= action_valid && action_op == OP_LOOKUP && action_hit && !action_lost;
      lookup_miss <= action_valid && action_op == OP_LOOKUP && (!action_hit || action_lost);
    end
    if (supersede) begin
      lk_rsp_id <= live_id;
      lk_rsp_data <= action_data;
      lk_rsp_error <= 1'b0;
    end else if (action_op == OP_FILL) begin
      lk_rsp_id <= action_id;
      lk_rsp_data <= action_error ? 64'd0 : action_data;
      lk_rsp_error <= action_error;
    end else begin
      lk_rsp_id <= action_id;
      lk_rsp_data <= action_lost ? 64'd0 : action_sel_data;
      lk_rsp_error <= action_lost;
    end
  end

  rfc_hc_lru u_lru (
    .clk         (clk),
    .read_set    (compare_set),
    .victim      (lru_victim),
    .touch_valid (answer_hit || install),
    .touch_set   (action_set),
    .touch_way   (action_way),
    .clear_valid (init_active),
    .clear_set   (init_set)
  );

  rfc_hc_miss u_miss (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .ready_any     (ready_any),
    .ready_index   (ready_index),
    .replay_any    (replay_any),
    .replay_index  (replay_index),
    .free_count    (free_count),
    .pick_index    (pick_index),
    .pick_addr     (pick_addr),
    .pick_id       (pick_id),
    .pick_data     (pick_data),
    .pick_error    (pick_error),
    .take_valid    (compare_valid && (compare_op == OP_FILL || compare_op == OP_REPLAY)),
    .take_index    (compare_entry),
    .taking_replay (compare_valid && compare_op == OP_REPLAY),
    .compare_valid (compare_valid),
    .compare_addr  (compare_addr),
    .action_addr   (action_addr),
    .live_match    (live_match),
    .live_id       (live_id),
    .alloc_valid   (action_valid && action_op == OP_LOOKUP && !action_hit && !action_lost),
    .alloc_id      (action_id),
    .resolve_valid (action_valid && action_op == OP_REPLAY && !action_hit && !action_lost),
    .resolve_index (action_entry),
    .wb_match      (wb_match),
    .free_valid    ((action_valid && action_op == OP_REPLAY && (action_hit || action_lost))
                    || (action_valid && action_op == OP_FILL)),
    .free_index    (action_entry),
    .supersede     (supersede),
    .wb_pop        (wb_pop),
    .ar_valid      (hf_ar_valid),
    .ar_ready      (hf_ar_ready),
    .ar_addr       (hf_ar_addr),
    .ar_id         (hf_ar_id),
    .r_valid       (hf_r_valid),
    .r_id          (hf_r_id),
    .r_data        (hf_r_data),
    .r_resp        (hf_r_resp),
    .read_error    (read_error)
  );

  rfc_hc_wbuf u_wbuf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .push_victim     (push_victim),
    .victim_addr     ({action_sel_tag, action_set}),
    .victim_data     (action_sel_data),
    .push_through    (push_through),
    .through_addr    (action_addr),
    .through_data    (action_data),
    .match_valid     (compare_valid),
    .match_addr      (compare_addr),
    .match           (wb_match),
    .count           (wb_count),
    .pop             (wb_pop),
    .mark_valid      (supersede),
    .mark_addr       (action_addr),
    .aw_valid        (hw_aw_valid),
    .aw_ready        (hw_aw_ready),
    .aw_addr         (hw_aw_addr),
    .w_valid         (hw_w_valid),
    .w_ready         (hw_w_ready),
    .w_data          (hw_w_data),
    .b_valid         (hw_b_valid),
    .b_resp          (hw_b_resp),
    .writeback_error (writeback_error),
    .lost            (wb_lost),
    .lost_addr       (wb_lost_addr)
  );

  // Lost headers
  // A lost insert from the payload buffer and a failed write-back each add a header. An insert of the
  // header removes it. All of them retire together once WINDOW lookups have left the queue after the
  // last one was added, which covers every lookup of a fetch taken before FB_WERR was set.
  always_comb begin
    lost_free_any = 1'b0;
    lost_low = 2'd0;
    lost_high = 2'd0;
    for (int k = MARKS - 1; k >= 0; k--) begin
      if (!lost_valid[k]) begin
        lost_free_any = 1'b1;
        lost_low = 2'(k);
      end
    end
    for (int k = 0; k < MARKS; k++) begin
      if (!lost_valid[k]) begin
        lost_high = 2'(k);
      end
    end
    insert_known = 1'b0;
    wb_known = mark_insert && action_addr == wb_lost_addr;
    for (int k = 0; k < MARKS; k++) begin
      if (lost_valid[k] && lost_addr[k] == action_addr) begin
        insert_known = 1'b1;
      end
      if (lost_valid[k] && lost_addr[k] == wb_lost_addr) begin
        wb_known = 1'b1;
      end
    end
  end

  // A lost insert of a header already held takes no register
  assign insert_new = mark_insert && !insert_known;

  // An insert in the same cycle is newer than the failed write-back
  assign wb_keep = wb_lost && !(supersede && action_addr == wb_lost_addr);
  assign lost_create = mark_insert || wb_keep;
  assign lost_retire = lookup_go && lost_window == 6'd1 && !lost_create;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_window <= 6'd0;
    end else if (lost_create) begin
      lost_window <= WINDOW;
    end else if (lookup_go && lost_window != 6'd0) begin
      lost_window <= lost_window - 6'd1;
    end
  end

  // Fall back to an error for every lookup in the window when the headers do not fit
  always_ff @(posedge clk) begin
    if (rst || lost_retire) begin
      lost_flood <= 1'b0;
    end else if ((insert_new && !lost_free_any)
              || (wb_keep && !wb_known && (!lost_free_any || (insert_new && lost_low == lost_high)))) begin
      lost_flood <= 1'b1;
    end
  end

  for (genvar k = 0; k < MARKS; k++) begin : g_lost
    logic        lost_load;
    logic        clk_lost;
    logic [36:0] lost_addr_q;

    assign lost_load_insert[k] = insert_new && lost_free_any && lost_low == 2'(k);
    assign lost_load_wb[k] = wb_lost && lost_free_any && lost_high == 2'(k) && !(insert_new && lost_low == lost_high);
    assign lost_load = lost_load_insert[k] || lost_load_wb[k];

    rfc_icg u_gate_lost (
      .clk     (clk),
      .en      (lost_load),
      .test_en (scan_en),
      .gclk    (clk_lost)
    );

    always_ff @(posedge clk_lost) begin
      lost_addr_q <= lost_load_insert[k] ? action_addr : wb_lost_addr;
    end

    assign lost_addr[k] = lost_addr_q;

    always_ff @(posedge clk) begin
      if (rst || lost_retire) begin
        lost_valid[k] <= 1'b0;
      end else if (lost_load_insert[k] || (lost_load_wb[k] && wb_keep && !wb_known)) begin
        lost_valid[k] <= 1'b1;
      end else if (supersede && lost_valid[k] && lost_addr[k] == action_addr) begin
        lost_valid[k] <= 1'b0;
      end
    end
  end

  // Hold off the next scan step one more cycle, so that lookups still issue during a flush
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_rest <= 2'd0;
    end else if (scan_go) begin
      scan_rest <= 2'd3;
    end else if (scan_rest != 2'd0) begin
      scan_rest <= scan_rest - 2'd1;
    end
  end

  // Flush sequence
  assign scan_step = action_valid && action_op == OP_SCAN && !action_more;
  assign wb_count_next = wb_count + {2'd0, push_victim} + {2'd0, push_through} - {2'd0, wb_pop};
  assign flush_busy = flush_state != FLUSH_IDLE;

  assign pend_clear = (flush_mask & pend_valid) == 8'd0 && !insert_q_valid
                   && !(compare_valid && compare_op == OP_INSERT) && !(action_valid && action_op == OP_INSERT);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      flush_wait <= 3'd0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_WAIT_PEND;
          end
        end
        FLUSH_WAIT_PEND: begin
          if (pend_clear) begin
            flush_state <= FLUSH_SCAN;
          end
        end
        FLUSH_SCAN: begin
          if (scan_step && scan_set == 8'd255) begin
            flush_state <= FLUSH_WAIT_B;
            flush_wait <= wb_count_next;
          end
        end
        default: begin
          if (flush_wait == 3'd0) begin
            flush_state <= FLUSH_IDLE;
            flush_done <= 1'b1;
          end else if (wb_pop) begin
            flush_wait <= flush_wait - 3'd1;
          end
        end
      endcase
    end
  end

  // Regions still pending from the flush request
  assign flush_mask_load = rst || (flush_state == FLUSH_IDLE && flush_start) || flush_state == FLUSH_WAIT_PEND;

  rfc_icg u_gate_flush_mask (
    .clk     (clk),
    .en      (flush_mask_load),
    .test_en (scan_en),
    .gclk    (clk_flush_mask)
  );

  always_ff @(posedge clk_flush_mask) begin
    if (rst) begin
      flush_mask <= 8'd0;
    end else begin
      flush_mask <= (flush_state == FLUSH_IDLE) ? pend_valid : flush_mask & pend_valid;
    end
  end

  // Set under scan
  assign scan_set_load = rst || (flush_state == FLUSH_WAIT_PEND && pend_clear) || (flush_state == FLUSH_SCAN && scan_step);

  rfc_icg u_gate_scan_set (
    .clk     (clk),
    .en      (scan_set_load),
    .test_en (scan_en),
    .gclk    (clk_scan_set)
  );

  always_ff @(posedge clk_scan_set) begin
    if (rst) begin
      scan_set <= 8'd0;
    end else begin
      scan_set <= (flush_state == FLUSH_SCAN) ? scan_set + 8'd1 : 8'd0;
    end
  end

  // Macro pins
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_ce[w] = init_active || (tag_write ? action_way == 2'(w) : read_request);
      tag_we[w] = init_active || (tag_write && action_way == 2'(w));
      data_ce[w] = install ? action_way == 2'(w) : (read_request && !tag_write);
      data_we[w] = install && action_way == 2'(w);
    end
    if (init_active) begin
      tag_sram_addr = init_set;
    end else if (tag_write) begin
      tag_sram_addr = action_set;
    end else begin
      tag_sram_addr = issue_set;
    end
    tag_sram_wdata = init_active ? 32'd0 : tag_wdata;
    data_sram_addr = install ? action_set : issue_set;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    rfc_ram_256x32 u_tag (
      .clk     (clk),
      .test_en (scan_en),
      .ce      (tag_ce[w]),
      .we      (tag_we[w]),
      .addr    (tag_sram_addr),
      .wdata   (tag_sram_wdata),
      .rdata   (tag_rdata[w])
    );

    rfc_ram_256x64 u_data (
      .clk     (clk),
      .test_en (scan_en),
      .ce      (data_ce[w]),
      .we      (data_we[w]),
      .addr    (data_sram_addr),
      .wdata   (action_data),
      .rdata   (data_rdata[w])
    );
  end

endmodule
