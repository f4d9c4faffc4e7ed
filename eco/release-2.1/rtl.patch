--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -20,6 +20,7 @@
   output logic [3:0]  east_delay_o,
   output logic [3:0]  alignment_o,
   output logic [2:0]  bend_o,
+  output logic [1:0]  link_o,
 
   // partitions' mask and cluster registers, through the band
   output logic [3:0]  cfg_we_o,
@@ -32,6 +33,7 @@
   localparam logic [7:0] LATENCY = 8'h02;
   localparam logic [7:0] DELAYS = 8'h03;
   localparam logic [7:0] BEND = 8'h04;
+  localparam logic [7:0] LINK = 8'h05;
   localparam logic [7:0] MASK_FIRST = 8'h10;
   localparam logic [7:0] MASK_LAST = 8'h2F;
   localparam int CLUSTER_WAIT = 7;
@@ -42,6 +44,7 @@
   logic [8:0]  latency_q;
   logic [11:0] delays_q;
   logic [2:0]  bend_q;
+  logic [1:0]  link_q;
   logic        write_q;
   logic [7:0]  addr_q;
   logic [15:0] data_q;
@@ -96,6 +99,16 @@
     end
   end
 
+  // Write LINK like BEND, in a register of its own: bit 0 turns the west
+  // tag check off, bit 1 the east one.
+  always_ff @(posedge clk_i or negedge rst_ni) begin
+    if (!rst_ni) begin
+      link_q <= '0;
+    end else if (write_q && addr_q == LINK) begin
+      link_q <= data_q[1:0];
+    end
+  end
+
   // Apply LATENCY one edge later, so that a trigger decoded at its own edge
   // uses the value sampled there.
   always_ff @(posedge clk_i or negedge rst_ni) begin
@@ -132,6 +145,7 @@
   assign east_delay_o = delays_q[7:4];
   assign alignment_o = delays_q[11:8];
   assign bend_o = bend_q;
+  assign link_o = link_q;
 
   // forward masks and cluster settings
   assign mask_write = write_q && addr_q >= MASK_FIRST && addr_q <= MASK_LAST;
--- a/rtl/link_rx.sv
+++ b/rtl/link_rx.sv
@@ -11,10 +11,12 @@
   output logic [7:0] seed_o,
   output logic [7:0] corr_o,
 
-  // tag check at C6+D
+  // tag check at C6+D, for the counter and for the edge window, which
+  // ignores a mismatch while the check is off
   input  logic       check_i,
   input  logic [7:0] tag_i,
-  output logic       mismatch_o,
+  input  logic       check_off_i,
+  output logic       window_mismatch_o,
   output logic [3:0] mismatch_count_o
 );
 
@@ -22,6 +24,7 @@
   logic [7:0] word;
   logic [7:0] seed_q;
   logic       mismatch_q;
+  logic       window_mismatch_q;
   logic [3:0] count_q;
 
   // register the pin
@@ -69,7 +72,16 @@
     end
   end
 
-  assign mismatch_o = mismatch_q;
+  // tell the edge window, unless the check is off
+  always_ff @(posedge clk_i or negedge rst_ni) begin
+    if (!rst_ni) begin
+      window_mismatch_q <= 1'b0;
+    end else begin
+      window_mismatch_q <= check_i && word != tag_i && !check_off_i;
+    end
+  end
+
+  assign window_mismatch_o = window_mismatch_q;
   assign mismatch_count_o = count_q;
 
 endmodule
--- a/rtl/gourami_sbr.sv
+++ b/rtl/gourami_sbr.sv
@@ -45,6 +45,7 @@
   logic [3:0]  east_delay;
   logic [3:0]  alignment;
   logic [2:0]  bend;
+  logic [1:0]  check_off;
   logic [3:0]  cfg_we;
   logic [3:0]  cfg_addr;
   logic [15:0] cfg_data;
@@ -102,8 +103,8 @@
   logic        east_check;
   logic [7:0]  west_tag;
   logic [7:0]  east_tag;
-  logic        west_mismatch;
-  logic        east_mismatch;
+  logic        west_window_mismatch;
+  logic        east_window_mismatch;
   logic [3:0]  west_mismatch_count;
   logic [3:0]  east_mismatch_count;
   logic [2:0]  west_stub_valid;
@@ -165,6 +166,7 @@
     .east_delay_o(east_delay),
     .alignment_o(alignment),
     .bend_o(bend),
+    .link_o(check_off),
     .cfg_we_o(cfg_we),
     .cfg_addr_o(cfg_addr),
     .cfg_data_o(cfg_data)
@@ -498,7 +500,8 @@
     .corr_o(west_corr),
     .check_i(west_check),
     .tag_i(west_tag),
-    .mismatch_o(west_mismatch),
+    .check_off_i(check_off[0]),
+    .window_mismatch_o(west_window_mismatch),
     .mismatch_count_o(west_mismatch_count)
   );
 
@@ -511,7 +514,8 @@
     .corr_o(east_corr),
     .check_i(east_check),
     .tag_i(east_tag),
-    .mismatch_o(east_mismatch),
+    .check_off_i(check_off[1]),
+    .window_mismatch_o(east_window_mismatch),
     .mismatch_count_o(east_mismatch_count)
   );
 
@@ -532,7 +536,7 @@
     .neighbour_corr_i(west_corr),
     .check_o(west_check),
     .tag_o(west_tag),
-    .mismatch_i(west_mismatch),
+    .mismatch_i(west_window_mismatch),
     .cut_i(cut),
     .offset_i(offset),
     .stub_valid_o(west_stub_valid),
@@ -559,7 +563,7 @@
     .neighbour_corr_i(east_corr),
     .check_o(east_check),
     .tag_o(east_tag),
-    .mismatch_i(east_mismatch),
+    .mismatch_i(east_window_mismatch),
     .cut_i(cut),
     .offset_i(offset),
     .stub_valid_o(east_stub_valid),
