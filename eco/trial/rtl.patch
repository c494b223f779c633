--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -70,11 +70,13 @@
   assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
   assign legal = ahb_hsize == 3'd2 && mapped;
 
+  // a write is taken only while the block's own response is ready, so an address phase that
+  // an interconnect passes during the first cycle of an error response is dropped
   always_ff @(posedge clk) begin
     if (!ahb_hresetn)
       write_pending <= 1'b0;
     else
-      write_pending <= transfer && legal && ahb_hwrite && writable;
+      write_pending <= transfer && legal && ahb_hwrite && writable && hreadyout_q;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -21,6 +21,7 @@
   logic [WIDTH-1:0] hold;
   logic             req;
   logic             ack_sync;
+  logic             ack_sync_stage;
   logic [2:0]       settle_count;
   logic             copy_start;
 
@@ -49,9 +50,14 @@
   sync_cell u_ack_sync (
     .clk (fabric_clk),
     .d   (req_seen),
-    .q   (ack_sync)
+    .q   (ack_sync_stage)
   );
 
+  // third stage of the acknowledge synchronizer
+  always_ff @(posedge fabric_clk) begin
+    ack_sync <= ack_sync_stage;
+  end
+
   // the bus reset as the core sees it, so that a reset of both domains can clear what a core reset keeps
   logic bus_reset_q;
 
