diff --git a/rtl/mtt_pkg.sv b/rtl/mtt_pkg.sv
--- a/rtl/mtt_pkg.sv
+++ b/rtl/mtt_pkg.sv
@@ -40,6 +40,7 @@
   localparam logic [2:0] STATUS_ACCESS = 3'd3;
   localparam logic [2:0] STATUS_PAGE = 3'd4;
   localparam logic [2:0] STATUS_BUS = 3'd5;
+  localparam logic [2:0] STATUS_HOST_BUS = 3'd7;   // slot code of a host-leaf bus error, sent as 5
 
   // RING REPLY STATUS
   localparam logic [1:0] RING_OK = 2'd0;
diff --git a/rtl/walker/mtt_walker.sv b/rtl/walker/mtt_walker.sv
--- a/rtl/walker/mtt_walker.sv
+++ b/rtl/walker/mtt_walker.sv
@@ -270,8 +270,7 @@
   logic [3:0]             host_lane_valid;
   logic [3:0][WALK_CONTEXTS-1:0] host_lane_context;
   logic [3:0]             host_lane_retry;
-  logic [3:0]             host_lane_error;
-  logic [3:0]             host_lane_ok;
+  logic [3:0][2:0]        host_lane_status;
   logic [3:0][39:0]       host_lane_page;
   logic                   alloc_leader;
   logic                   alloc_issued;
@@ -324,8 +323,7 @@
     .host_lane_valid    (host_lane_valid),
     .host_lane_context  (host_lane_context),
     .host_lane_retry    (host_lane_retry),
-    .host_lane_error    (host_lane_error),
-    .host_lane_ok       (host_lane_ok),
+    .host_lane_status   (host_lane_status),
     .host_lane_page     (host_lane_page),
     .guest_issued    (guest_issued),
     .host_issued     (host_issued),
@@ -444,8 +442,7 @@
     .host_lane_valid    (host_lane_valid),
     .host_lane_context  (host_lane_context),
     .host_lane_retry    (host_lane_retry),
-    .host_lane_error    (host_lane_error),
-    .host_lane_ok       (host_lane_ok),
+    .host_lane_status   (host_lane_status),
     .host_lane_page     (host_lane_page),
     .pending         (response_pending)
   );
diff --git a/rtl/walker/mtt_walker_merge.sv b/rtl/walker/mtt_walker_merge.sv
--- a/rtl/walker/mtt_walker_merge.sv
+++ b/rtl/walker/mtt_walker_merge.sv
@@ -68,7 +68,7 @@
   logic [7:0]  page_tag;
   logic [2:0]  page_status;
   logic        page_last;
-  logic        page_take;
+  (* keep *) logic page_take;   // ECO tap
 
   logic [7:0]  current_tag;
   logic [11:0] current_end;
@@ -130,7 +130,7 @@
       page_length <= read_length;
       page_fault_addr <= read_fault_addr;
       page_tag <= read_tag;
-      page_status <= head_status;
+      page_status <= (head_status == STATUS_HOST_BUS) ? STATUS_BUS : head_status;
       page_last <= head_last;
       current_tag <= read_tag;
       current_end <= read_end_offset;
diff --git a/rtl/walker/mtt_walker_regs.sv b/rtl/walker/mtt_walker_regs.sv
--- a/rtl/walker/mtt_walker_regs.sv
+++ b/rtl/walker/mtt_walker_regs.sv
@@ -89,7 +89,7 @@
   logic       is_nent;
   logic       is_invalidate;
   logic       is_status;
-  logic       is_fault;
+  (* keep *) logic is_fault;   // ECO tap
   logic       is_vf;
   logic       known;
   logic [4:0] access_vf;
@@ -115,7 +115,7 @@
   logic          do_write;
   logic          ack;
   logic [1:0]    ack_status;
-  logic [31:0]   ack_data;
+  (* keep *) logic [31:0] ack_data;   // ECO tap
   logic          inv_pulse;
   logic [1:0]    inv_pulse_kind;
   logic          desc_pulse;
diff --git a/rtl/walker/mtt_walker_response.sv b/rtl/walker/mtt_walker_response.sv
--- a/rtl/walker/mtt_walker_response.sv
+++ b/rtl/walker/mtt_walker_response.sv
@@ -52,8 +52,7 @@
   output logic [3:0]             host_lane_valid,
   output logic [3:0][WALK_CONTEXTS-1:0] host_lane_context,
   output logic [3:0]             host_lane_retry,
-  output logic [3:0]             host_lane_error,
-  output logic [3:0]             host_lane_ok,
+  output logic [3:0][2:0]        host_lane_status,
   output logic [3:0][39:0]       host_lane_page,
 
   output logic                   pending
@@ -133,21 +132,30 @@
 
   // LANES OF EACH HELD RESPONSE
   logic [1:0][1:0][3:0]       target;
-  logic [1:0][1:0][3:0]       ok_of;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [1:0][1:0][3:0]       ok_of;          // host lanes send a status code instead
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [1:0][3:0][1:0]       guest_lead_of;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [1:0][3:0][1:0]       host_lead_of;   // host responses lead no further lookup
   /* verilator lint_on UNUSEDSIGNAL */
   logic [1:0][1:0][3:0][39:0] page_of;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [1:0][3:0][2:0]       guest_status_of;   // guest responses use ok and error
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [1:0][3:0][2:0]       host_status_of;
 
   for (genvar kind = 0; kind < 2; kind++) begin : g_kind
     for (genvar port = 0; port < 2; port++) begin : g_port
       logic [3:0][1:0] lead_of_port;
+      logic [3:0][2:0] status_of_port;
 
       if (kind == 0) begin : g_guest_lead
         assign guest_lead_of[port] = lead_of_port;
+        assign guest_status_of[port] = status_of_port;
       end else begin : g_host_lead
         assign host_lead_of[port] = lead_of_port;
+        assign host_status_of[port] = status_of_port;
       end
 
       mtt_walker_response_lanes #(
@@ -159,6 +167,7 @@
         .lane_distance  (held_distance[kind][port]),
         .lane_context   (held_context[kind][port]),
         .retry        (held_retry[kind][port]),
+        .error        (held_error[kind][port]),
         .entry_valid  (held_entry_valid[kind][port]),
         .entry_page   (held_entry_page[kind][port]),
         .slot_waiting ((kind == 1) ? slot_host : slot_guest),
@@ -168,7 +177,8 @@
         .lane_target  (target[kind][port]),
         .lane_ok      (ok_of[kind][port]),
         .lane_lead    (lead_of_port),
-        .lane_page    (page_of[kind][port])
+        .lane_page    (page_of[kind][port]),
+        .lane_status  (status_of_port)
       );
     end
 
@@ -200,8 +210,7 @@
         assign host_lane_valid[lane] = (target[1][0][lane] & take[1][0]) | from_east[lane];
         assign host_lane_context[lane] = held_context[1][side][lane];
         assign host_lane_retry[lane] = held_retry[1][side];
-        assign host_lane_error[lane] = held_error[1][side];
-        assign host_lane_ok[lane] = ok_of[1][side][lane];
+        assign host_lane_status[lane] = host_status_of[side][lane];
         assign host_lane_page[lane] = page_of[1][side][lane];
       end
     end
diff --git a/rtl/walker/mtt_walker_response_lanes.sv b/rtl/walker/mtt_walker_response_lanes.sv
--- a/rtl/walker/mtt_walker_response_lanes.sv
+++ b/rtl/walker/mtt_walker_response_lanes.sv
@@ -9,6 +9,9 @@
   input  logic [3:0][1:0]        lane_distance,  // slots after the leader
   input  logic [3:0][WALK_CONTEXTS-1:0] lane_context,   // candidate slot's context, one-hot
   input  logic                   retry,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic                   error,          // read by the host variant only
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [3:0]             entry_valid,
   input  logic [3:0][39:0]       entry_page,
 
@@ -22,7 +25,8 @@
   output logic [3:0]             lane_target,
   output logic [3:0]             lane_ok,        // entry valid and inside the leaf table
   output logic [3:0][1:0]        lane_lead,      // host lookup leader, guest responses only
-  output logic [3:0][39:0]       lane_page
+  output logic [3:0][39:0]       lane_page,
+  output logic [3:0][2:0]        lane_status     // slot status code, host responses only
 );
 
   // CANDIDATE SLOTS
@@ -95,18 +99,48 @@
       assign lane_page[lane] = entry_page[entry];
       assign lane_ok[lane] = entry_valid[entry];
       assign lane_lead[lane] = entry_lead[entry];
+      assign lane_status[lane] = 3'd0;
     end
   end else begin : g_host
+    logic [3:0][40:0] entry_fields;
+
+    for (genvar e = 0; e < 4; e++) begin : g_entry
+      assign entry_fields[e] = {entry_valid[e], entry_page[e]};
+    end
+
     // The leader was checked against the leaf table size at issue. A follower
     // whose leader sits in the table's last line is checked here with the
-    // limit the leader keeps in its sub field.
+    // limit the leader keeps in its sub field. The status code is written
+    // whole into the slot: 7 for a bus error (sent as 5 by the merge stage),
+    // 4 for a page fault and 0 otherwise. The entry's one-hot select, fault
+    // and status are kept through synthesis as ECO taps.
     for (genvar lane = 0; lane < 4; lane++) begin : g_lane
-      logic [1:0] entry;
+      logic [1:0]            entry;
+      (* keep *) logic [3:0] entry_select;   // one-hot
+      logic [40:0]           entry_read;
+      logic                  ok;
+      (* keep *) logic       fault;          // bus error or page fault
+      (* keep *) logic [2:0] status;
+
       assign entry = cand_page[lane];
-      assign lane_page[lane] = entry_page[entry];
-      assign lane_ok[lane] = entry_valid[entry]
-                             & ~((lane_distance[lane] != 2'd0) & leader_sub[2] & (entry >= leader_sub[1:0]));
+      assign entry_select = 4'b0001 << entry;
+
+      mtt_walker_onehot_mux #(
+        .COUNT (4),
+        .WIDTH (41)
+      ) u_entry_mux (
+        .select (entry_select),
+        .data   (entry_fields),
+        .out    (entry_read)
+      );
+
+      assign ok = entry_read[40] & ~((lane_distance[lane] != 2'd0) & leader_sub[2] & (entry >= leader_sub[1:0]));
+      assign fault = error | ~ok;
+      assign status = {fault, error, error};
+      assign lane_page[lane] = entry_read[39:0];
+      assign lane_ok[lane] = ok;
       assign lane_lead[lane] = 2'd0;
+      assign lane_status[lane] = status;
     end
   end
 
diff --git a/rtl/walker/mtt_walker_slots.sv b/rtl/walker/mtt_walker_slots.sv
--- a/rtl/walker/mtt_walker_slots.sv
+++ b/rtl/walker/mtt_walker_slots.sv
@@ -35,8 +35,7 @@
   input  logic [3:0]             host_lane_valid,
   input  logic [3:0][WALK_CONTEXTS-1:0] host_lane_context,
   input  logic [3:0]             host_lane_retry,
-  input  logic [3:0]             host_lane_error,
-  input  logic [3:0]             host_lane_ok,
+  input  logic [3:0][2:0]        host_lane_status,
   input  logic [3:0][39:0]       host_lane_page,
 
   // ISSUE
@@ -196,13 +195,8 @@
           lead <= guest_lane_lead[LANE];
         end
       end else if (host_here && !host_lane_retry[LANE]) begin
-        if (host_lane_error[LANE]) begin
-          status <= STATUS_BUS;
-        end else if (!host_lane_ok[LANE]) begin
-          status <= STATUS_PAGE;
-        end else begin
-          page <= host_lane_page[LANE];
-        end
+        status <= host_lane_status[LANE];
+        page <= host_lane_page[LANE];
       end else if (leaf_target) begin
         status <= STATUS_PAGE;
       end else if (leaf_select[j]) begin
