--- a/rtl/ring_bridge.v
+++ b/rtl/ring_bridge.v
@@ -39,11 +39,26 @@
         .rst_n_out(core_rst_n_ring)
     );
 
-    assign core_in_reset = ~core_rst_n_ring;
+    // The ring side sees the core reset only through this synchronizer, so
+    // every ring register takes its assertion at the same edge.
+    // kept as nets for the ECO on the released layout
+    (* keep *) wire core_reset_now = ~core_rst_n_ring;
+    (* keep *) wire core_reset_seen;
+
+    sync_bit u_core_reset_seen (
+        .clk(ring_clk),
+        .rst_n(ring_rst_n),
+        .d(core_reset_now),
+        .q(core_reset_seen)
+    );
+
+    assign core_in_reset = core_reset_seen;
 
     // core handshake into the ring domain
     // These synchronizers are reset with the core, not with the ring, so they
     // keep tracking an access that the core finishes during a ring reset.
+    // They take the synchronized core reset, so their outputs change only
+    // at ring edges, and scan resets them from the pin.
     // The first decision after a ring reset trusts active_ring. That is safe
     // because the core takes a request at most three core cycles (39 ns) after
     // it drops, and the ring side leaves reset at least 50 ns after the drop.
@@ -51,17 +66,18 @@
     reg  ack;
     wire ack_ring;
     wire active_ring;
+    wire handshake_rst_n = test_mode ? core_rst_n_ring : ~core_reset_seen;
 
     sync_bit u_ack_sync (
         .clk(ring_clk),
-        .rst_n(core_rst_n_ring),
+        .rst_n(handshake_rst_n),
         .d(ack),
         .q(ack_ring)
     );
 
     sync_bit u_active_sync (
         .clk(ring_clk),
-        .rst_n(core_rst_n_ring),
+        .rst_n(handshake_rst_n),
         .d(active),
         .q(active_ring)
     );
@@ -69,9 +85,10 @@
     // ring side
     reg  waiting;
     reg  request;
-    wire ready = ~waiting & ~ack_ring & ~active_ring;
+    (* keep *) wire idle = ~waiting & ~ack_ring & ~active_ring;
+    (* keep *) wire ready = idle & ~core_reset_seen;
     wire start = brq_valid & ready;
-    wire finish = waiting & (ack_ring | core_in_reset);
+    wire finish = waiting & (ack_ring | core_reset_seen);
 
     always @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n)
@@ -101,18 +118,18 @@
     assign brq_rdata = bus_rdata;
 
     // payload
-    // No reset, and loaded only while the bridge is ready, so the core sees
+    // No reset, and loaded only while the bridge is idle, so the core sees
     // stable values for the whole access even across a ring reset.
     reg        payload_we;
     reg [15:0] payload_addr;
     reg [31:0] payload_wdata;
 
     always @(posedge ring_clk) begin
-        if (brq_load_addr & ready)
+        if (brq_load_addr & idle)
             payload_addr <= brq_data;
-        if (brq_load_high & ready)
+        if (brq_load_high & idle)
             payload_wdata[31:16] <= brq_data;
-        if (start) begin
+        if (brq_valid & idle) begin
             payload_wdata[15:0] <= brq_data;
             payload_we <= brq_we;
         end
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -108,11 +108,14 @@
     end
 
     // accepted work for the rest of the frame
-    reg core_access;
-    reg ring_access;
-    reg fetch_data;
-    reg write;
-    reg status_hit;
+    // A core reset seen after the status has left cuts an accepted core
+    // access that the bridge has not started, and ends it in error.
+    reg  core_access;
+    reg  ring_access;
+    reg  fetch_data;
+    reg  write;
+    reg  status_hit;
+    wire cut;
 
     always @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n) begin
@@ -127,12 +130,16 @@
                 ring_access <= ours & access & ring_page;
                 fetch_data <= ours & ~access & (operation != OP_NONE) & (status == STATUS_DONE);
                 write <= operation == OP_WRITE;
+            end else if (cut) begin
+                core_access <= 1'b0;
             end
             if (beat1)
                 status_hit <= in_data[7:0] == 8'h00;
         end
     end
 
+    assign cut = core_access & (beat1 | beat2 | beat3) & core_in_reset;
+
     // bridge payload, loaded beat by beat
     assign brq_data = in_data;
     assign brq_load_addr = core_access & beat1;
@@ -148,7 +155,7 @@
     wire ring_read = ring_access & beat3 & ~write;
     wire clear_core_reset = ring_write & status_hit & in_data[0];
     wire clear_write_error = ring_write & status_hit & in_data[1];
-    wire set_write_error = (brq_done & brq_write & brq_err) | (ring_write & ~status_hit);
+    wire set_write_error = (brq_done & brq_write & brq_err) | (ring_write & ~status_hit) | (cut & write);
 
     wire [31:0] ring_status = {29'd0, core_in_reset, write_error, core_reset};
 
@@ -170,6 +177,8 @@
             read_state <= READ_NONE;
         end else if (ring_read) begin
             read_state <= status_hit ? READ_DONE : READ_FAILED;
+        end else if (cut & ~write) begin
+            read_state <= READ_FAILED;
         end else if (brq_valid & ~write) begin
             read_state <= READ_PENDING;
         end else if (brq_done & ~brq_write & (read_state == READ_PENDING)) begin
