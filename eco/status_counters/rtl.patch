--- a/rtl/applied_store.sv
+++ b/rtl/applied_store.sv
@@ -11,6 +11,7 @@
   output logic [191:0] w_weights,
   output logic [1:0]   w_shift,
   output logic         w_valid,
+  input  logic         update_drops_clear,
   output logic [15:0]  update_drops
 );
 
@@ -200,10 +201,10 @@
     end
   end
 
-  // dropped updates
+  // dropped updates, cleared by their read
   clock_gate u_drops_gate (
     .clk        (clk),
-    .enable     (drop),
+    .enable     (drop || update_drops_clear),
     .test_enable(scan_en),
     .gated_clk  (drops_clk)
   );
@@ -211,6 +212,8 @@
   always_ff @(posedge drops_clk or negedge rst_n) begin
     if (!rst_n) begin
       update_drops <= '0;
+    end else if (update_drops_clear) begin
+      update_drops <= {15'd0, drop};
     end else if (update_drops != 16'hffff) begin
       update_drops <= update_drops + 16'd1;
     end
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -21,6 +21,9 @@
 
   input  logic [15:0] short_bursts,
   input  logic [15:0] update_drops,
+  input  logic        bypass_done,
+  output logic        short_bursts_clear,
+  output logic        update_drops_clear,
   output logic [31:0] threshold,
   output logic [15:0] block_length,
   output logic        weights_loaded
@@ -31,6 +34,7 @@
   localparam logic [11:0] ADDR_CONTROL = 12'h802;
   localparam logic [11:0] ADDR_SHORT_BURSTS = 12'h803;
   localparam logic [11:0] ADDR_UPDATE_DROPS = 12'h804;
+  localparam logic [11:0] ADDR_BYPASSED_UPDATES = 12'h805;
 
   logic        cmd_valid;
   logic        cmd_clk;
@@ -43,6 +47,11 @@
   logic        sel_short_bursts;
   logic        sel_update_drops;
   logic        nom_wait;
+  logic        sel_bypassed_updates;
+  logic        reg_read;
+  logic        bypassed_updates_clear;
+  logic [15:0] bypassed_updates;
+  logic [43:0] rsp_base;
 
   logic [11:0] pop_addr;
   logic        cmd_nominal;
@@ -139,6 +148,11 @@
   end
 
   // responses
+  // The new register's select is decoded from the command address. Its data joins at the response
+  // mux's output, bits 15:0: the selects registered at the pop are loaded with the command address, and
+  // a nominal wait holds an address below 0x800, so with 0x805 selected every other source is 0.
+  assign sel_bypassed_updates = cmd_addr == ADDR_BYPASSED_UPDATES;
+
   always_comb begin
     reg_value = '0;
     if (sel_threshold) begin
@@ -159,7 +173,27 @@
   end
 
   assign rsp_push = (reg_done && cmd_read) || read_done;
-  assign rsp_data = nom_wait ? {cmd_addr, 8'd0, nom_rsp_data} : {cmd_addr, reg_value};
+
+  // status counters clear in the cycle in which their read enters the response
+  assign reg_read = reg_done && cmd_read;
+  assign short_bursts_clear = reg_read && sel_short_bursts;
+  assign update_drops_clear = reg_read && sel_update_drops;
+  assign bypassed_updates_clear = reg_read && sel_bypassed_updates;
+
+  // bypassed updates
+  // The counter has no clock gate, because the metal-only change that adds it has none among its
+  // spare cells, so it holds through D.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bypassed_updates <= '0;
+    end else if (bypassed_updates_clear) begin
+      bypassed_updates <= {15'd0, bypass_done};
+    end else if (bypass_done && bypassed_updates != 16'hffff) begin
+      bypassed_updates <= bypassed_updates + 16'd1;
+    end
+  end
+  assign rsp_base = nom_wait ? {cmd_addr, 8'd0, nom_rsp_data} : {cmd_addr, reg_value};
+  assign rsp_data = {rsp_base[43:16], sel_bypassed_updates ? bypassed_updates : rsp_base[15:0]};
 
   // configuration registers
   clock_gate u_threshold_gate (
--- a/rtl/galangal_rfi.sv
+++ b/rtl/galangal_rfi.sv
@@ -59,6 +59,7 @@
   logic        burst_replace;
   logic        burst_dump;
   logic [15:0] short_bursts;
+  logic        short_bursts_clear;
   logic [15:0] block_length;
 
   snap_input u_snap (
@@ -79,6 +80,7 @@
     .burst_channel (burst_channel),
     .burst_replace (burst_replace),
     .burst_dump    (burst_dump),
+    .short_bursts_clear(short_bursts_clear),
     .short_bursts  (short_bursts)
   );
 
@@ -134,6 +136,7 @@
   logic         upd_valid;
   logic [7:0]   upd_channel;
   logic [255:0] upd_data;
+  logic         bypass_done;
 
   update_engine #(
     .ENGINE_LANES(ENGINE_LANES)
@@ -153,7 +156,8 @@
     .nom_rd_data1  (nom_rd_data1),
     .upd_valid     (upd_valid),
     .upd_channel   (upd_channel),
-    .upd_data      (upd_data)
+    .upd_data      (upd_data),
+    .bypass_done   (bypass_done)
   );
 
   logic        nom_req_valid;
@@ -187,6 +191,7 @@
   logic [1:0]   w_shift;
   logic         w_valid;
   logic [15:0]  update_drops;
+  logic         update_drops_clear;
 
   applied_store u_app (
     .clk           (clk),
@@ -201,6 +206,7 @@
     .w_weights     (w_weights),
     .w_shift       (w_shift),
     .w_valid       (w_valid),
+    .update_drops_clear(update_drops_clear),
     .update_drops  (update_drops)
   );
 
@@ -312,6 +318,9 @@
     .nom_rsp_data  (nom_rsp_data),
     .short_bursts  (short_bursts),
     .update_drops  (update_drops),
+    .bypass_done   (bypass_done),
+    .short_bursts_clear(short_bursts_clear),
+    .update_drops_clear(update_drops_clear),
     .threshold     (threshold),
     .block_length  (block_length),
     .weights_loaded(weights_loaded)
--- a/rtl/snap_input.sv
+++ b/rtl/snap_input.sv
@@ -16,6 +16,7 @@
   output logic [7:0]  burst_channel,
   output logic        burst_replace,
   output logic        burst_dump,
+  input  logic        short_bursts_clear,
   output logic [15:0] short_bursts
 );
 
@@ -117,7 +118,8 @@
     end
   end
 
-  // short burst count
+  // short burst count, cleared by its read
+  // The read drives the gate enable as well as D, so that a clear in a cycle without an event gets its edge.
   logic short_end;
   logic short_clk;
 
@@ -131,7 +133,7 @@
 
   clock_gate u_short_gate (
     .clk        (clk),
-    .enable     (short_end),
+    .enable     (short_end || short_bursts_clear),
     .test_enable(scan_en),
     .gated_clk  (short_clk)
   );
@@ -139,6 +141,8 @@
   always_ff @(posedge short_clk or negedge rst_n) begin
     if (!rst_n) begin
       short_bursts <= '0;
+    end else if (short_bursts_clear) begin
+      short_bursts <= {15'd0, short_end};
     end else if (short_bursts != 16'hffff) begin
       short_bursts <= short_bursts + 16'd1;
     end
--- a/rtl/update_engine.sv
+++ b/rtl/update_engine.sv
@@ -16,7 +16,8 @@
   input  logic [63:0]  nom_rd_data1,
   output logic         upd_valid,
   output logic [7:0]   upd_channel,
-  output logic [255:0] upd_data
+  output logic [255:0] upd_data,
+  output logic         bypass_done
 );
 
   // lanes 0 to PRODUCT_LANES-1 form N and D, the last lane forms alpha*c
@@ -611,6 +612,9 @@
     end
   end
 
+  // a dump that ends in the bypass, its nominal weights copied
+  assign bypass_done = sums_done && sum_bypass;
+
   // alpha = D / N
   logic               divide_context_clk;
   logic [7:0]         divide_channel;
