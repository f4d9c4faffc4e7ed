diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -19,6 +19,7 @@
   output logic [3:0]  west_delay_o,
   output logic [3:0]  east_delay_o,
   output logic [3:0]  alignment_o,
+  output logic [2:0]  bend_o,
 
   // partitions' mask and cluster registers, through the band
   output logic [3:0]  cfg_we_o,
@@ -30,6 +31,7 @@
   localparam logic [7:0] CLUSTER = 8'h01;
   localparam logic [7:0] LATENCY = 8'h02;
   localparam logic [7:0] DELAYS = 8'h03;
+  localparam logic [7:0] BEND = 8'h04;
   localparam logic [7:0] MASK_FIRST = 8'h10;
   localparam logic [7:0] MASK_LAST = 8'h2F;
   localparam int CLUSTER_WAIT = 7;
@@ -39,6 +41,7 @@
   logic [4:0]  edge_cluster_q;
   logic [8:0]  latency_q;
   logic [11:0] delays_q;
+  logic [2:0]  bend_q;
   logic        write_q;
   logic [7:0]  addr_q;
   logic [15:0] data_q;
@@ -79,6 +82,7 @@
     if (!rst_ni) begin
       cluster_q <= 5'h03;
       delays_q <= '0;
+      bend_q <= 3'h7;
     end else if (write_q) begin
       if (addr_q == CLUSTER) begin
         cluster_q <= {data_q[6:4], data_q[1:0]};
@@ -86,6 +90,9 @@
       if (addr_q == DELAYS) begin
         delays_q <= data_q[11:0];
       end
+      if (addr_q == BEND) begin
+        bend_q <= data_q[2:0];
+      end
     end
   end
 
@@ -124,6 +131,7 @@
   assign west_delay_o = delays_q[3:0];
   assign east_delay_o = delays_q[7:4];
   assign alignment_o = delays_q[11:8];
+  assign bend_o = bend_q;
 
   // forward masks and cluster settings
   assign mask_write = write_q && addr_q >= MASK_FIRST && addr_q <= MASK_LAST;
diff -ruN a/rtl/gourami_sbr.sv b/rtl/gourami_sbr.sv
--- a/rtl/gourami_sbr.sv
+++ b/rtl/gourami_sbr.sv
@@ -44,6 +44,7 @@
   logic [3:0]  west_delay;
   logic [3:0]  east_delay;
   logic [3:0]  alignment;
+  logic [2:0]  bend;
   logic [3:0]  cfg_we;
   logic [3:0]  cfg_addr;
   logic [15:0] cfg_data;
@@ -163,6 +164,7 @@
     .west_delay_o(west_delay),
     .east_delay_o(east_delay),
     .alignment_o(alignment),
+    .bend_o(bend),
     .cfg_we_o(cfg_we),
     .cfg_addr_o(cfg_addr),
     .cfg_data_o(cfg_data)
@@ -605,6 +607,7 @@
     .east_count_i(merge_east_count),
     .stub_valid_i(merge_valid),
     .stub_i(merge_stub),
+    .bend_cut_i(bend),
     .stub_o(stub_o),
     .stub_frame_o(stub_frame_o)
   );
diff -ruN a/rtl/stub_sort.sv b/rtl/stub_sort.sv
--- a/rtl/stub_sort.sv
+++ b/rtl/stub_sort.sv
@@ -19,12 +19,14 @@
   input  logic [3:0]                     east_count_i,
   input  logic [CANDIDATES-1:0]          stub_valid_i,
   input  logic [CANDIDATES-1:0][11:0]    stub_i,
+  input  logic [2:0]                     bend_cut_i,
 
   output logic [35:0]                    stub_o,
   output logic                           stub_frame_o
 );
 
   logic [CANDIDATES-1:0][2:0]            magnitude;
+  logic [CANDIDATES-1:0]                 kept;
   logic [CANDIDATES-1:0][CANDIDATES-1:0] beaten;
   logic [CANDIDATES-1:0][4:0]            rank;
   logic [FRAME_STUBS-1:0][11:0]          sorted;
@@ -83,6 +85,14 @@
     end
   end
 
+  // Drop stubs above the bend cut from the frame. They can never outrank a
+  // kept stub, so the ranks of the kept ones stay as computed.
+  always_comb begin
+    for (int i = 0; i < CANDIDATES; i++) begin
+      kept[i] = stub_valid_i[i] && magnitude[i] <= bend_cut_i;
+    end
+  end
+
   // saturate the count
   assign total = 6'(partition_count_i) + 6'(west_count_i) + 6'(east_count_i);
   assign count = total > 6'd15 ? 4'd15 : total[3:0];
@@ -98,7 +108,7 @@
       rank_q <= '0;
       header_q <= '0;
     end else if (load_i) begin
-      valid_q <= stub_valid_i;
+      valid_q <= kept;
       stub_q <= stub_i;
       rank_q <= rank;
       header_q <= {tag_i, count};
