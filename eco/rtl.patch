--- a/rtl/slice/mie_slice.v
+++ b/rtl/slice/mie_slice.v
@@ -136,6 +136,7 @@
     wire [63:0]  prefetch_tag;
     wire [7:0]   prefetch_id;
     wire         prefetch_read;
+    wire         prefetch_scrub;
     wire         tail_done;
     wire [3:0]   tail_slot;
     wire [63:0]  tail_tag;
@@ -163,6 +164,7 @@
         .deal_id      (deal_id_q),
         .deal_ticket  (deal_ticket_q),
         .deal_tag     (deal_tag_q),
+        .deal_data    (deal_data_q),
         .deal_slot    (deal_slot),
         .ver_valid    (ver_valid_q),
         .ver_fill     (ver_fill_q),
@@ -182,6 +184,7 @@
         .prefetch_tag (prefetch_tag),
         .prefetch_id  (prefetch_id),
         .prefetch_read(prefetch_read),
+        .prefetch_scrub(prefetch_scrub),
         .finish_store (finish_store),
         .finish_direct(finish_direct),
         .finish_fail  (finish_fail),
@@ -245,6 +248,7 @@
         .prefetch_tag  (prefetch_tag),
         .prefetch_id   (prefetch_id),
         .prefetch_read (prefetch_read),
+        .prefetch_scrub(prefetch_scrub),
         .tail_done     (tail_done),
         .tail_tag      (tail_tag),
         .finish_direct (finish_direct),
--- a/rtl/slice/mie_slice_finish.v
+++ b/rtl/slice/mie_slice_finish.v
@@ -11,6 +11,7 @@
     input  wire [63:0] prefetch_tag,
     input  wire [7:0]  prefetch_id,
     input  wire        prefetch_read,
+    input  wire        prefetch_scrub,
 
     input  wire        tail_done,
     input  wire [63:0] tail_tag,
@@ -38,6 +39,7 @@
     reg  [63:0] expected_tag;
     reg  [7:0]  expected_id;
     reg         expected_read;
+    reg         expected_scrub;
     wire        expected_clk;
 
     mie_clock_gate u_expected_gate (
@@ -48,13 +50,14 @@
     );
 
     always @(posedge expected_clk) begin
-        expected_tag  <= prefetch_tag;
-        expected_id   <= prefetch_id;
-        expected_read <= prefetch_read;
+        expected_tag   <= prefetch_tag;
+        expected_id    <= prefetch_id;
+        expected_read  <= prefetch_read;
+        expected_scrub <= prefetch_scrub;
     end
 
-    // compare
-    assign finish_fail = cfg_integrity | (expected_read & (tail_tag != expected_tag));
+    // compare, where a read of scrubbed memory (version, data and stored tag all zero) passes
+    assign finish_fail = cfg_integrity | (expected_read & (tail_tag != expected_tag) & ~expected_scrub);
 
     // output register arbitration
     wire output_free = ~res_valid | res_ready;
--- a/rtl/slice/mie_slice_table.v
+++ b/rtl/slice/mie_slice_table.v
@@ -15,6 +15,7 @@
     input  wire [7:0]   deal_id,
     input  wire [5:0]   deal_ticket,
     input  wire [63:0]  deal_tag,
+    input  wire [255:0] deal_data,
     output wire [3:0]   deal_slot,
 
     input  wire         ver_valid,
@@ -38,6 +39,7 @@
     output reg  [63:0]  prefetch_tag,
     output reg  [7:0]   prefetch_id,
     output reg          prefetch_read,
+    output reg          prefetch_scrub,
 
     input  wire         finish_store,
     input  wire         finish_direct,
@@ -117,6 +119,7 @@
     wire [SLOTS-1:0]       pass_rows;
     wire [SLOTS-1:0]       fail_rows;
     wire [SLOTS-1:0]       read_rows;
+    wire [SLOTS-1:0]       scrub_rows;
     wire [40*SLOTS-1:0]    address_rows;
     wire [8*SLOTS-1:0]     id_rows;
     wire [64*SLOTS-1:0]    tag_rows;
@@ -178,13 +181,15 @@
 
     always @(*) begin : prefetch_mux
         integer r;
-        prefetch_tag  = 64'd0;
-        prefetch_id   = 8'd0;
-        prefetch_read = 1'b0;
+        prefetch_tag   = 64'd0;
+        prefetch_id    = 8'd0;
+        prefetch_read  = 1'b0;
+        prefetch_scrub = 1'b0;
         for (r = 0; r < SLOTS; r = r + 1) begin
-            prefetch_tag  = prefetch_tag | (tag_rows[64*r +: 64] & {64{prefetch_select[r]}});
-            prefetch_id   = prefetch_id | (id_rows[8*r +: 8] & {8{prefetch_select[r]}});
-            prefetch_read = prefetch_read | (read_rows[r] & prefetch_select[r]);
+            prefetch_tag   = prefetch_tag | (tag_rows[64*r +: 64] & {64{prefetch_select[r]}});
+            prefetch_id    = prefetch_id | (id_rows[8*r +: 8] & {8{prefetch_select[r]}});
+            prefetch_read  = prefetch_read | (read_rows[r] & prefetch_select[r]);
+            prefetch_scrub = prefetch_scrub | (scrub_rows[r] & prefetch_select[r]);
         end
     end
 
@@ -207,6 +212,10 @@
     wire [SLOTS-1:0] written_select = decode(written_slot) & {SLOTS{written_valid}};
     wire [SLOTS-1:0] finish_select  = decode(finish_slot);
 
+    // scrubbed sector and version zero, one detect for all rows
+    wire deal_zero = ~|{deal_data, deal_tag};
+    wire ver_zero  = ~|ver_version;
+
     genvar i;
     generate
         for (i = 0; i < SLOTS; i = i + 1) begin : row
@@ -219,6 +228,8 @@
             reg  [39:0] address;
             reg  [63:0] tag;
             reg  [63:0] version;
+            reg         zero_sector;
+            reg         zero_version;
 
             wire deal_clk;
             wire tag_clk;
@@ -309,10 +320,11 @@
             );
 
             always @(posedge deal_clk) begin
-                ticket  <= deal_ticket;
-                read    <= deal_read;
-                id      <= deal_id;
-                address <= deal_address;
+                ticket      <= deal_ticket;
+                read        <= deal_read;
+                id          <= deal_id;
+                address     <= deal_address;
+                zero_sector <= deal_zero;
             end
 
             // stored tag from the deal, replaced by the computed tag when the result waits here
@@ -336,7 +348,8 @@
             );
 
             always @(posedge version_clk) begin
-                version <= ver_version;
+                version      <= ver_version;
+                zero_version <= ver_zero;
             end
 
             assign free_rows[i]              = (state == STATE_FREE);
@@ -345,6 +358,7 @@
             assign pass_rows[i]              = (state == STATE_PASS);
             assign fail_rows[i]              = (state == STATE_FAIL);
             assign read_rows[i]              = read;
+            assign scrub_rows[i]             = zero_sector & zero_version;
             assign address_rows[40*i +: 40]  = address;
             assign id_rows[8*i +: 8]         = id;
             assign tag_rows[64*i +: 64]      = tag;
