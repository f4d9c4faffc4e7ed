diff -ruN a/proofs/config_path.sv b/proofs/config_path.sv
--- a/proofs/config_path.sv
+++ b/proofs/config_path.sv
@@ -15,6 +15,7 @@
   output logic [3:0]           west_delay_o,
   output logic [3:0]           east_delay_o,
   output logic [3:0]           alignment_o,
+  output logic [2:0]           bend_o,
   output logic [3:0]           band_rst_no,
   output logic [3:0][63:0]     seed_mask_o,
   output logic [3:0][63:0]     corr_mask_o,
@@ -66,6 +67,7 @@
     .west_delay_o(west_delay_o),
     .east_delay_o(east_delay_o),
     .alignment_o(alignment_o),
+    .bend_o(bend_o),
     .cfg_we_o(cfg_we),
     .cfg_addr_o(cfg_addr),
     .cfg_data_o(cfg_data)
diff -ruN a/proofs/merge_sort.sv b/proofs/merge_sort.sv
--- a/proofs/merge_sort.sv
+++ b/proofs/merge_sort.sv
@@ -19,6 +19,7 @@
   input  logic                          record_valid_i,
   input  logic [2:0]                    record_slot_i,
   input  logic [7:0]                    record_tag_i,
+  input  logic [2:0]                    bend_cut_i,
   output logic [35:0]                   stub_o,
   output logic                          stub_frame_o
 );
@@ -67,6 +68,7 @@
     .east_count_i(east_count),
     .stub_valid_i(valid),
     .stub_i(stub),
+    .bend_cut_i(bend_cut_i),
     .stub_o(stub_o),
     .stub_frame_o(stub_frame_o)
   );
