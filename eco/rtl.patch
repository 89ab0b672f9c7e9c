diff -ruN a/rfc.sv b/rfc.sv
--- a/rtl/rfc.sv	2026-12-24 09:25:47.782623589 +0000
+++ b/rtl/rfc.sv	2026-12-24 09:25:56.299345821 +0000
@@ -108,6 +108,7 @@
   logic [9:0]       cfg_height;
   logic [23:0]      cfg_chroma_hdr;
   logic [23:0]      cfg_chroma_pay;
+  logic [11:0]      cfg_hdr_stride;
   logic [7:0][27:0] cfg_hdr_base;
   logic [7:0][27:0] cfg_pay_base;
   logic [7:0]       cfg_fb_werr;
@@ -341,6 +342,8 @@
     .cfg_hdr_base       (cfg_hdr_base),
     .cfg_chroma_hdr     (cfg_chroma_hdr),
     .cfg_chroma_pay     (cfg_chroma_pay),
+    .cfg_width          (cfg_width),
+    .cfg_hdr_stride     (cfg_hdr_stride),
     .accept_rows        (accept_rows),
     .accept_region      (accept_region),
     .buffer_idle        (buffer_idle),
@@ -455,6 +458,7 @@
     .cfg_width        (cfg_width),
     .cfg_height       (cfg_height),
     .cfg_chroma_hdr   (cfg_chroma_hdr),
+    .cfg_hdr_stride   (cfg_hdr_stride),
     .cfg_hdr_base     (cfg_hdr_base),
     .cfg_fb_werr      (cfg_fb_werr),
     .fetch_req_valid  (fetch_req_valid),
@@ -810,6 +814,7 @@
     .cfg_height             (cfg_height),
     .cfg_chroma_hdr         (cfg_chroma_hdr),
     .cfg_chroma_pay         (cfg_chroma_pay),
+    .cfg_hdr_stride         (cfg_hdr_stride),
     .cfg_hdr_base           (cfg_hdr_base),
     .cfg_pay_base           (cfg_pay_base),
     .cfg_fb_werr            (cfg_fb_werr),
diff -ruN a/rfc_comp.sv b/rfc_comp.sv
--- a/rtl/rfc_comp.sv	2026-12-24 09:25:47.782815375 +0000
+++ b/rtl/rfc_comp.sv	2026-12-24 09:26:04.709334004 +0000
@@ -13,6 +13,8 @@
   input  logic [7:0][27:0] cfg_hdr_base,
   input  logic [23:0]      cfg_chroma_hdr,
   input  logic [23:0]      cfg_chroma_pay,
+  input  logic [9:0]       cfg_width,
+  input  logic [11:0]      cfg_hdr_stride,
   input  logic             accept_rows,
   input  logic             accept_region,
   input  logic             buffer_idle,
@@ -40,6 +42,9 @@
   logic [2:0]       in_fb_q;
   logic [23:0]      chroma_hdr_q;
   logic [23:0]      chroma_pay_q;
+  logic [9:0]       width_q;
+  logic [11:0]      stride_q;
+  logic [11:0]      pad_q;
   logic             index_valid_q;
   logic [23:0]      index_q;
   logic [27:0]      hdr_base_q;
@@ -62,6 +67,9 @@
   logic [7:0]       coded_length;
   logic             drained;
   logic [1:0][23:0] next_index;
+  logic [1:0][9:0]  next_column;
+  logic [9:0]       region_column;
+  logic             row_end;
   logic             index_load;
   logic             clk_index;
   logic             header_addr_load;
@@ -115,15 +123,22 @@
   always_ff @(posedge clk) begin
     chroma_hdr_q <= cfg_chroma_hdr;
     chroma_pay_q <= cfg_chroma_pay;
+    width_q <= cfg_width;
+    stride_q <= cfg_hdr_stride;
+    pad_q <= (stride_q > {2'd0, width_q}) ? stride_q - {2'd0, width_q} : 12'd0;
   end
 
   // Count the header index of each plane
-  // Regions arrive in raster order, so p * CHROMA_HDR + ry * WIDTH + rx grows by one a region.
+  // Regions arrive in raster order, so p * CHROMA_HDR + ry * S + rx grows by one a region, and by
+  // S - WIDTH more after the last region of a row. The column keeps counting against WIDTH.
   assign in_region_first = in_valid_q && in_row_q == 4'd0;
   assign region_index = in_sof_q ? (in_plane_q ? chroma_hdr_q : 24'd0) : next_index[in_plane_q];
+  assign region_column = in_sof_q ? 10'd0 : next_column[in_plane_q];
+  assign row_end = region_column == width_q - 10'd1;
 
   for (genvar p = 0; p < 2; p++) begin : g_plane
     logic [23:0] next_index_q;
+    logic [9:0]  col_q;
     logic        next_index_load;
     logic        clk_next_index;
 
@@ -139,12 +154,18 @@
     always_ff @(posedge clk_next_index) begin
       if (rst) begin
         next_index_q <= '0;
+        col_q <= '0;
+      end else if (row_end) begin
+        next_index_q <= region_index + 24'd1 + 24'(pad_q);
+        col_q <= 10'd0;
       end else begin
         next_index_q <= region_index + 24'd1;
+        col_q <= region_column + 10'd1;
       end
     end
 
     assign next_index[p] = next_index_q;
+    assign next_column[p] = col_q;
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rfc_fetch.sv b/rfc_fetch.sv
--- a/rtl/rfc_fetch.sv	2026-12-24 09:25:47.782880845 +0000
+++ b/rtl/rfc_fetch.sv	2026-12-24 09:26:09.374701938 +0000
@@ -14,6 +14,7 @@
   input  logic [9:0]                cfg_width,
   input  logic [9:0]                cfg_height,
   input  logic [23:0]               cfg_chroma_hdr,
+  input  logic [11:0]               cfg_hdr_stride,
   input  logic [7:0][27:0]          cfg_hdr_base,
   input  logic [7:0]                cfg_fb_werr,
 
@@ -109,6 +110,8 @@
   logic [9:0]                     luma_last_q;
   logic [9:0]                     chroma_last_q;
   logic [9:0]                     chroma_rows_q;
+  logic [11:0]                    stride_q;
+  logic [11:0]                    row_stride_q;
 
   // Accepted request
   logic                           accept;
@@ -144,7 +147,7 @@
   logic [2:0]                     unit_rows;
   logic [1:0]                     region_rows;
   logic [1:0]                     bank_origin;
-  logic [19:0]                    row_offset;
+  logic [21:0]                    row_offset;
   logic [36:0]                    hdr_first;
   logic [6:0][2:0][BANK_BITS-1:0] unit_bank;
   logic [6:0][2:0][3:0]           unit_slot;
@@ -163,13 +166,13 @@
   logic [1:0]                     walk_first_q;
   logic [1:0]                     walk_last_q;
   logic [36:0]                    walk_base_q;
-  logic [9:0]                     walk_width_q;
+  logic [11:0]                    walk_width_q;
   logic [6:0][2:0][BANK_BITS-1:0] walk_bank_q;
   logic [6:0][2:0][3:0]           walk_slot_q;
   logic [2:0]                     walk_fb_q;
   logic [2:0]                     walk_seq_q;
   logic                           walk_error_q;
-  logic [10:0]                    walk_row_step;
+  logic [12:0]                    walk_row_step;
   logic                           walk_load;
   logic                           clk_walk;
   region_t                        walk_region;
@@ -271,6 +274,8 @@
     luma_last_q <= height_q - 10'd1;
     chroma_last_q <= (height_q - 10'd1) >> 1;
     chroma_rows_q <= (height_q >> 1) + 10'(height_q[0]);
+    stride_q <= cfg_hdr_stride;
+    row_stride_q <= (stride_q > {2'd0, width_q}) ? stride_q : {2'd0, width_q};
   end
 
   // Take a request
@@ -334,7 +339,7 @@
   );
 
   // Header address of the first region
-  assign row_offset = req_row_q * width_q;
+  assign row_offset = req_row_q * row_stride_q;
   assign hdr_first = {req_base_q, 9'd0} + 37'(req_offset_q) + 37'(row_offset) + 37'(ux_first);
 
   // Describe the block and its first region
@@ -381,7 +386,7 @@
   end
 
   // Walk the remaining regions row by row
-  assign walk_row_step = (walk_row_q == 2'd2) ? {walk_width_q, 1'b0} : (walk_row_q == 2'd1) ? {1'b0, walk_width_q} : 11'd0;
+  assign walk_row_step = (walk_row_q == 2'd2) ? {walk_width_q, 1'b0} : (walk_row_q == 2'd1) ? {1'b0, walk_width_q} : 13'd0;
 
   always_comb begin
     walk_region = build_region(walk_bank_q, walk_slot_q, walk_row_q, walk_col_q, walk_rows_q, walk_first_q, walk_last_q);
@@ -431,7 +436,7 @@
     walk_first_q <= uy_first[1:0];
     walk_last_q <= uy_last[1:0];
     walk_base_q <= hdr_first;
-    walk_width_q <= width_q;
+    walk_width_q <= row_stride_q;
     walk_bank_q <= unit_bank;
     walk_slot_q <= unit_slot;
     walk_fb_q <= req_fb_q;
diff -ruN a/rfc_regs.sv b/rfc_regs.sv
--- a/rtl/rfc_regs.sv	2026-12-24 09:25:47.783198934 +0000
+++ b/rtl/rfc_regs.sv	2026-12-24 09:25:52.395968958 +0000
@@ -18,6 +18,7 @@
   output logic [9:0]       cfg_height,
   output logic [23:0]      cfg_chroma_hdr,
   output logic [23:0]      cfg_chroma_pay,
+  output logic [11:0]      cfg_hdr_stride,
   output logic [7:0][27:0] cfg_hdr_base,
   output logic [7:0][27:0] cfg_pay_base,
   output logic [7:0]       cfg_fb_werr,
@@ -48,6 +49,7 @@
   localparam logic [11:2] ADDR_FRAME = 10'h006;
   localparam logic [11:2] ADDR_CHROMA_HDR = 10'h007;
   localparam logic [11:2] ADDR_CHROMA_PAY = 10'h008;
+  localparam logic [11:2] ADDR_HDR_STRIDE = 10'h00B;
   localparam logic [11:2] ADDR_CNT_REGIONS = 10'h020;
   localparam logic [11:2] ADDR_CNT_FETCHES = 10'h021;
   localparam logic [11:2] ADDR_CNT_HITS = 10'h022;
@@ -67,6 +69,7 @@
   logic [9:0]        height_q;
   logic [23:0]       chroma_hdr_q;
   logic [23:0]       chroma_pay_q;
+  logic [11:0]       stride_q;
   logic [7:0][27:0]  hdr_base;
   logic [7:0][27:0]  pay_base;
   logic [31:0]       cnt_regions_q;
@@ -95,6 +98,8 @@
   logic              clk_chroma_hdr;
   logic              chroma_pay_load;
   logic              clk_chroma_pay;
+  logic              hdr_stride_load;
+  logic              clk_hdr_stride;
   logic              cnt_regions_load;
   logic              clk_cnt_regions;
   logic              cnt_fetches_load;
@@ -123,6 +128,7 @@
       ADDR_FRAME,
       ADDR_CHROMA_HDR,
       ADDR_CHROMA_PAY,
+      ADDR_HDR_STRIDE,
       ADDR_CNT_REGIONS,
       ADDR_CNT_FETCHES,
       ADDR_CNT_HITS,
@@ -144,6 +150,7 @@
       ADDR_FRAME: read_value = {6'd0, height_q, 6'd0, width_q};
       ADDR_CHROMA_HDR: read_value = {8'd0, chroma_hdr_q};
       ADDR_CHROMA_PAY: read_value = {8'd0, chroma_pay_q};
+      ADDR_HDR_STRIDE: read_value = {20'd0, stride_q};
       ADDR_CNT_REGIONS: read_value = cnt_regions_q;
       ADDR_CNT_FETCHES: read_value = cnt_fetches_q;
       ADDR_CNT_HITS: read_value = cnt_hits_q;
@@ -260,6 +267,23 @@
     end
   end
 
+  assign hdr_stride_load = rst || (write && reg_addr == ADDR_HDR_STRIDE);
+
+  rfc_icg u_gate_hdr_stride (
+    .clk     (clk),
+    .en      (hdr_stride_load),
+    .test_en (scan_en),
+    .gclk    (clk_hdr_stride)
+  );
+
+  always_ff @(posedge clk_hdr_stride) begin
+    if (rst) begin
+      stride_q <= 12'd0;
+    end else begin
+      stride_q <= reg_wdata[11:0];
+    end
+  end
+
   // Frame buffer bases
   for (genvar fb = 0; fb < 8; fb++) begin : g_base
     logic [27:0] hdr_base_q;
@@ -450,6 +474,7 @@
   assign cfg_height = height_q;
   assign cfg_chroma_hdr = chroma_hdr_q;
   assign cfg_chroma_pay = chroma_pay_q;
+  assign cfg_hdr_stride = stride_q;
   assign cfg_hdr_base = hdr_base;
   assign cfg_pay_base = pay_base;
   assign cfg_fb_werr = fb_werr_q;
