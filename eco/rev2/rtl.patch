--- a/rtl/fdl_ahb_slave.sv
+++ b/rtl/fdl_ahb_slave.sv
@@ -32,7 +32,7 @@
   // REGISTER MAP
   localparam logic [15:0] ID_OFFSET = 16'h0000;
   localparam logic [15:0] STATUS_OFFSET = 16'h0008;
-  localparam logic [31:0] ID_VALUE = {16'h4644, 8'h01, 8'(GROUPS)};
+  localparam logic [31:0] ID_VALUE = {16'h4644, 8'h02, 8'(GROUPS)};
 
   typedef enum logic [2:0] {
     IDLE,          // zero-wait OKAY
--- a/rtl/fdl_core_regs.sv
+++ b/rtl/fdl_core_regs.sv
@@ -1,4 +1,4 @@
-// Host port of the core: control, status, step count, delays and the coefficient window.
+// Host port of the core: control, status, step count, dropped steps, delays and the coefficient window.
 module fdl_core_regs
   import fdl_pkg::*;
 #(
@@ -51,6 +51,7 @@
   localparam logic [13:0] OFFSET_STATUS = 14'h0002;
   localparam logic [13:0] OFFSET_STEPS = 14'h0003;
   localparam logic [13:0] OFFSET_TAU = 14'h0004;
+  localparam logic [13:0] OFFSET_DROPS = 14'h000A;
 
   // completion delay of a coefficient read: request, memory inputs, memory, capture
   localparam int READ_DELAY = 4;
@@ -73,6 +74,12 @@
   logic                      write_pending;
   logic                      ctrl_run;
   logic [STEP_WIDTH-1:0]     steps;
+  logic [15:0]               drops;
+  logic                      drops_read;
+  logic                      error_next;
+  logic [31:0]               rdata_next;
+  (* keep *) logic           error_released;
+  (* keep *) logic [15:0]    rdata_released;
 
   // DECODE
   // RUNNING is judged as it will be after this edge, so a write that meets the
@@ -177,6 +184,15 @@
     else if (delivered) steps <= steps + 1'b1;
   end
 
+  // DROPPED STEPS
+  // Every malformed step that sets FRAME_ERR counts, whether the flag is set already or not. The count
+  // holds at its top and clears at a run start.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) drops <= '0;
+    else if (start) drops <= '0;
+    else if (frame_error && drops != 16'hFFFF) drops <= drops + 1'b1;
+  end
+
   // COEFFICIENT REQUEST
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -203,6 +219,31 @@
   end
 
   // COMPLETION
+  // The decode above refuses offset 0x0028 as in revision 1. A read of DROPS is laid over the completion
+  // that it gives: the error is taken back and the count is put into bits [15:0]. A write of DROPS keeps
+  // that decode's ERROR and changes nothing. The completion's next values below the overlay are kept by
+  // name, since the revision is built on the routed database of revision 1, where they are the existing
+  // read path's outputs.
+  assign drops_read = host_valid && !host_write && !is_coef && offset == OFFSET_DROPS;
+
+  always_comb begin
+    error_next = host_error;
+    rdata_next = host_rdata;
+    if (done_now) begin
+      error_next = refused;
+      rdata_next = refused || host_write ? '0 : read_value;
+    end else if (write_pending) begin
+      error_next = 1'b0;
+      rdata_next = '0;
+    end else if (read_pending[READ_DELAY-1]) begin
+      error_next = 1'b0;
+      rdata_next = 32'(signed'(coef_read_tap));
+    end
+  end
+
+  assign error_released = error_next;
+  assign rdata_released = rdata_next[15:0];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       host_done <= 1'b0;
@@ -210,16 +251,8 @@
       host_rdata <= '0;
     end else begin
       host_done <= done_now || write_pending || read_pending[READ_DELAY-1];
-      if (done_now) begin
-        host_error <= refused;
-        host_rdata <= refused || host_write ? '0 : read_value;
-      end else if (write_pending) begin
-        host_error <= 1'b0;
-        host_rdata <= '0;
-      end else if (read_pending[READ_DELAY-1]) begin
-        host_error <= 1'b0;
-        host_rdata <= 32'(signed'(coef_read_tap));
-      end
+      host_error <= error_released && !drops_read;
+      host_rdata <= {rdata_next[31:16], rdata_released | (drops_read ? drops : 16'd0)};
     end
   end
 
