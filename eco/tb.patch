diff -ruN a/rfc_tb.sv steps/1/rfc_tb.sv
--- a/tb/rfc_tb.sv	2026-12-24 10:52:41.783192117 +0000
+++ b/tb/rfc_tb.sv	2026-12-24 11:18:42.139631457 +0000
@@ -481,6 +481,7 @@
     reg_expect(REG_FRAME, 32'h0, "FRAME after reset");
     reg_expect(REG_CHROMA_HDR, 32'h0, "CHROMA_HDR after reset");
     reg_expect(REG_CHROMA_PAY, 32'h0, "CHROMA_PAY after reset");
+    reg_expect(REG_HDR_STRIDE, 32'h0, "HDR_STRIDE after reset");
     reg_expect(REG_HDR_BASE0, 32'h0, "HDR_BASE0 after reset");
     reg_expect(REG_PAY_BASE0 + 12'h01C, 32'h0, "PAY_BASE7 after reset");
     reg_expect(REG_CNT_REGIONS, 32'h0, "CNT_REGIONS after reset");
@@ -2334,6 +2335,14 @@
     reg_expect(REG_CHROMA_HDR, 32'h00FF_FFFF, "CHROMA_HDR");
     reg_write(REG_CHROMA_PAY, 32'hA5A5_A5A5);
     reg_expect(REG_CHROMA_PAY, 32'h00A5_A5A5, "CHROMA_PAY");
+    reg_write(REG_HDR_STRIDE, 32'hFFFF_FFFF);
+    reg_expect(REG_HDR_STRIDE, 32'h0000_0FFF, "HDR_STRIDE");
+    reg_write(REG_HDR_STRIDE, 32'h5A5A_5A5A);
+    reg_expect(REG_HDR_STRIDE, 32'h0000_0A5A, "HDR_STRIDE");
+    reg_write(REG_HDR_STRIDE, 32'hA5A5_A5A5);
+    reg_expect(REG_HDR_STRIDE, 32'h0000_05A5, "HDR_STRIDE");
+    reg_write(REG_HDR_STRIDE, 32'hFFFF_F000);
+    reg_expect(REG_HDR_STRIDE, 32'h0, "HDR_STRIDE");
     for (int n = 0; n < 16; n++) begin
       values[n] = random_word() | 32'hF000_0000;
       reg_write((n < 8 ? REG_HDR_BASE0 : REG_PAY_BASE0) + 12'(4 * (n % 8)), values[n]);
diff -ruN a/rfc_tb_ref_pkg.sv steps/1/rfc_tb_ref_pkg.sv
--- a/tb/rfc_tb_ref_pkg.sv	2026-12-24 10:52:41.783596415 +0000
+++ b/tb/rfc_tb_ref_pkg.sv	2026-12-24 10:55:26.068390166 +0000
@@ -21,6 +21,7 @@
   localparam logic [11:0] REG_FRAME = 12'h018;
   localparam logic [11:0] REG_CHROMA_HDR = 12'h01C;
   localparam logic [11:0] REG_CHROMA_PAY = 12'h020;
+  localparam logic [11:0] REG_HDR_STRIDE = 12'h02C;
   localparam logic [11:0] REG_HDR_BASE0 = 12'h040;
   localparam logic [11:0] REG_PAY_BASE0 = 12'h060;
   localparam logic [11:0] REG_CNT_REGIONS = 12'h080;
@@ -134,9 +135,14 @@
 
   // Header and payload addresses
   function automatic logic [39:0] header_address(input logic [27:0] base, input int plane,
-                                                 input int chroma_hdr, input int width,
+                                                 input int chroma_hdr, input int pitch,
                                                  input int rx, input int ry);
-    return ({base, 12'h000}) + 40'(8 * (plane * chroma_hdr + ry * width + rx));
+    return ({base, 12'h000}) + 40'(8 * (plane * chroma_hdr + ry * pitch + rx));
+  endfunction
+
+  // Header row pitch in regions, where a stride at or below the width leaves the width
+  function automatic int header_pitch(input int stride, input int width);
+    return max_int(stride, width);
   endfunction
 
   function automatic logic [39:0] payload_address(input logic [27:0] base, input int beat);
diff -ruN a/rfc_tb_sb_pkg.sv steps/1/rfc_tb_sb_pkg.sv
--- a/tb/rfc_tb_sb_pkg.sv	2026-12-24 10:52:41.783706149 +0000
+++ b/tb/rfc_tb_sb_pkg.sv	2026-12-24 10:52:41.879101587 +0000
@@ -19,6 +19,7 @@
   int frame_height = 1;
   int chroma_hdr = 0;
   int chroma_pay = 0;
+  int hdr_stride = 0;
   logic [27:0] hdr_base [8] = '{default: '0};
   logic [27:0] pay_base [8] = '{default: '0};
 
@@ -230,7 +231,7 @@
 
   function automatic logic [36:0] region_key(input int fb, input int plane, input int rx, input int ry);
     logic [39:0] address;
-    address = header_address(hdr_base[fb], plane, chroma_hdr, frame_width, rx, ry);
+    address = header_address(hdr_base[fb], plane, chroma_hdr, header_pitch(hdr_stride, frame_width), rx, ry);
     return address[39:3];
   endfunction
 
@@ -716,6 +717,7 @@
       end
       REG_CHROMA_HDR: chroma_hdr = int'(data[23:0]);
       REG_CHROMA_PAY: chroma_pay = int'(data[23:0]);
+      REG_HDR_STRIDE: hdr_stride = int'(data[11:0]);
       REG_FLUSH: if (data[0]) flush_open = 1;
       REG_CNT_REGIONS: regions_installed = 0;
       REG_CNT_FETCHES: fetches_completed = 0;
@@ -751,6 +753,7 @@
     frame_height = 0;
     chroma_hdr = 0;
     chroma_pay = 0;
+    hdr_stride = 0;
     for (int n = 0; n < 8; n++) begin
       hdr_base[n] = '0;
       pay_base[n] = '0;
