Unread migration request bits

--- a/rtl/lmp_port.sv
+++ b/rtl/lmp_port.sv
@@ -134,8 +134,11 @@
   logic [7:0]   mig_req_qid_clamped;
   logic [8:0]   mig_req_count;
   logic [8:0]   mig_req_count_clamped;
+  // The reserved bits of the interrupt word, above bit 137, are not clamped or read
+  /* verilator lint_off UNUSEDSIGNAL */
   logic [191:0] mig_req_wdata;
-  logic [191:0] mig_req_wdata_clamped;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [137:0] mig_req_wdata_clamped;
   logic [3:0]   mig_tx_state;
   logic [3:0]   mig_tx_state_clamped;
   logic [3:0]   mig_rx_state;
@@ -454,8 +457,8 @@
   lmp_clamp #(.WIDTH (9)) u_clamp_mctx_req_count (
     .pass (mig_pass), .in (mig_req_count), .out (mig_req_count_clamped)
   );
-  lmp_clamp #(.WIDTH (192)) u_clamp_mctx_req_wdata (
-    .pass (mig_pass), .in (mig_req_wdata), .out (mig_req_wdata_clamped)
+  lmp_clamp #(.WIDTH (138)) u_clamp_mctx_req_wdata (
+    .pass (mig_pass), .in (mig_req_wdata[137:0]), .out (mig_req_wdata_clamped)
   );
   lmp_clamp #(.WIDTH (4)) u_clamp_mstat_tx_state (
     .pass (mig_pass), .in (mig_tx_state), .out (mig_tx_state_clamped)
--- a/rtl/lmp_qctx.sv
+++ b/rtl/lmp_qctx.sv
@@ -59,7 +59,7 @@
   input  logic [3:0]   mctx_req_op,
   input  logic [7:0]   mctx_req_qid,
   input  logic [8:0]   mctx_req_count,
-  input  logic [191:0] mctx_req_wdata,
+  input  logic [137:0] mctx_req_wdata,
   output logic         mctx_rsp_valid,
   output logic         mctx_rsp_ok,
   output logic [191:0] mctx_rsp_data,
@@ -168,10 +168,7 @@
   // request sources
   logic         mig_valid;
   logic         mig_skid_ready;
-  // The reserved bits of the interrupt word are not stored
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic [212:0] mig_head;
-  /* verilator lint_on UNUSEDSIGNAL */
+  logic [158:0] mig_head;
   logic         mig_pop;
   logic         mig_open;
   logic         ring_valid;
@@ -507,7 +504,7 @@
 
   // Migration requests; isolation drops every open request
   lmp_skid #(
-    .WIDTH (213)
+    .WIDTH (159)
   ) u_mig_skid (
     .clk       (clk),
     .rst_n     (rst_n),
--- a/upf/lmp_port.upf
+++ b/upf/lmp_port.upf
@@ -38,14 +38,16 @@
 # Partition output clamps
 # The clamps already stand in the netlist, one AND2x2_ASAP7_75t_R for each
 # output bit in the lmp_clamp instance named after the port, in the parent's
-# always-on rows. No cell is to be inserted for this strategy.
+# always-on rows. No cell is to be inserted for this strategy. The reserved
+# bits of the interrupt word, mctx_req_wdata above bit 137, drive nothing in
+# the parent and have no clamp.
 set mig_outputs {
   scan_out 1
   mctx_req_valid 1
   mctx_req_op 4
   mctx_req_qid 8
   mctx_req_count 9
-  mctx_req_wdata 192
+  mctx_req_wdata 138
   mstat_tx_state 4
   mstat_rx_state 4
   mstat_tx_done 1
