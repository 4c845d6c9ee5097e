--- a/rtl/scone_pkg.sv
+++ b/rtl/scone_pkg.sv
@@ -98,6 +98,6 @@
 
   // Identification
   localparam logic [15:0] ID_MAGIC = 16'h6B64;
-  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam logic [7:0] ID_VERSION = 8'h03;
 
 endpackage
--- a/rtl/scone_ring.sv
+++ b/rtl/scone_ring.sv
@@ -37,7 +37,9 @@
   logic                     write_control;
   logic                     write_node_addr;
   logic                     write_command;
+  logic                     write_status;
   logic                     accept;
+  logic                     refused;
 
   logic                     control_enable;
   logic [3:0]               control_contexts;
@@ -45,6 +47,7 @@
   logic [1:0]               command;
   logic                     busy;
   logic                     done;
+  logic                     ignored;
 
   logic                     command_toggle;
   logic [11:0]              command_held;
@@ -84,6 +87,7 @@
   assign write_control = access_valid & access_write & (access_addr == REG_CONTROL);
   assign write_node_addr = access_valid & access_write & (access_addr == REG_NODE_ADDR);
   assign write_command = access_valid & access_write & (access_addr == REG_COMMAND);
+  assign write_status = access_valid & access_write & (access_addr == REG_STATUS);
 
   // Accept a command
   // A command is refused while the core is seen in reset, because the core
@@ -221,6 +225,24 @@
     end
   end
 
+  // Ignored-write flag (STATUS[3])
+  // A write to this station that is not performed sets it: one to a read-only
+  // or unmapped address, or a COMMAND write that starts no command. Writes to
+  // CONTROL, NODE_ADDR and STATUS, and a COMMAND write that starts a command,
+  // are performed. A STATUS write with bit 3 at 1 clears the flag, and only a
+  // ring reset clears it otherwise.
+  assign refused = access_valid & access_write & ~write_control & ~write_node_addr & ~write_status & ~accept;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset) begin
+      ignored <= 1'b0;
+    end else if (refused) begin
+      ignored <= 1'b1;
+    end else if (write_status & access_data[3]) begin
+      ignored <= 1'b0;
+    end
+  end
+
   // Node read results
   scone_clock_gate u_node_data_gate (
     .clk       (ring_clk),
@@ -259,7 +281,7 @@
       REG_ID:                 read_data = {ID_MAGIC, ID_VERSION, 8'(NUM_CONTEXTS)};
       REG_CONTROL:            read_data = {24'd0, control_contexts, 3'd0, control_enable};
       REG_COMMAND:            read_data = {30'd0, command};
-      REG_STATUS:             read_data = {29'd0, done, busy, ~core_in_reset};
+      REG_STATUS:             read_data = {28'd0, ignored, done, busy, ~core_in_reset};
       REG_NODE_ADDR:          read_data = {22'd0, node_addr};
       REG_NODE_DATA0:         read_data = node_data[31:0];
       REG_NODE_DATA0 + 10'd1: read_data = node_data[63:32];
