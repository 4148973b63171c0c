diff --git a/rtl/walker/mtt_walker_merge.sv b/rtl/walker/mtt_walker_merge.sv
--- a/rtl/walker/mtt_walker_merge.sv
+++ b/rtl/walker/mtt_walker_merge.sv
@@ -66,7 +66,7 @@
   logic [12:0] page_length;
   logic [47:0] page_fault_addr;
   logic [7:0]  page_tag;
-  logic [2:0]  page_status;
+  logic [2:0]  page_status;      // slot code
   logic        page_last;
   (* keep *) logic page_take;   // ECO tap
 
@@ -130,7 +130,7 @@
       page_length <= read_length;
       page_fault_addr <= read_fault_addr;
       page_tag <= read_tag;
-      page_status <= (head_status == STATUS_HOST_BUS) ? STATUS_BUS : head_status;
+      page_status <= head_status;
       page_last <= head_last;
       current_tag <= read_tag;
       current_end <= read_end_offset;
@@ -161,10 +161,16 @@
   logic        closing_next;
   logic        dropping_next;
   logic        contiguous;
+  logic [2:0]  fault_status;
   logic [31:0] extended_length;
   logic [95:0] open_run_descriptor;
   logic [95:0] closing_run_descriptor;
 
+  // The page register keeps the slot code and a host-leaf bus error (7) is
+  // sent as 5 here, so that each status bit of the head slot reaches the page
+  // register on a net of its own, where write protection changes the code
+  // (Tongariro-MTT specification, ECO readiness).
+  assign fault_status = (page_status == STATUS_HOST_BUS) ? STATUS_BUS : page_status;
   assign contiguous = run_open & (page_start == run_end);
   assign extended_length = run_length + {19'd0, page_length};
   assign open_run_descriptor = {run_tag, 1'b0, STATUS_OK, run_length, run_start};
@@ -206,7 +212,7 @@
           if (run_open) begin
             open_next = 1'b0;
           end else begin
-            emit_data = {page_tag, 1'b1, page_status, 32'd0, 4'd0, page_fault_addr};
+            emit_data = {page_tag, 1'b1, fault_status, 32'd0, 4'd0, page_fault_addr};
             page_take = 1'b1;
             dropping_next = ~page_last;
           end
