--- a/rtl/top/mtt_req_arbiter.sv
+++ b/rtl/top/mtt_req_arbiter.sv
@@ -1,4 +1,4 @@
-// Round-robin arbiter between the guest and host lookups that address one bank.
+// Arbiter between the guest and host lookups that address one bank, host lookups first.
 module mtt_req_arbiter
   import mtt_pkg::*;
 (
@@ -22,11 +22,14 @@
   output logic [LK_TAG_W-1:0] lk_tag
 );
 
-  logic host_last_q;  // host lookup won the last transfer
+  logic [2:0] guest_wait_q;  // cycles the waiting guest lookup has not been taken, up to four
+  logic       guest_due;
 
   // GRANT
-  assign guest_grant = guest_valid && (!host_valid || host_last_q);
-  assign host_grant = host_valid && (!guest_valid || !host_last_q);
+  // A guest lookup that has waited four cycles goes ahead of the host lookup.
+  assign guest_due = guest_wait_q[2];
+  assign guest_grant = guest_valid && (!host_valid || guest_due);
+  assign host_grant = host_valid && (!guest_valid || !guest_due);
 
   // BANK LOOKUP
   assign lk_valid = guest_valid || host_valid;
@@ -34,12 +37,14 @@
   assign lk_addr = host_grant ? host_addr : guest_addr;
   assign lk_tag = host_grant ? host_tag : guest_tag;
 
-  // PRIORITY STATE
+  // GUEST WAIT
+  // Cycles in which the bank holds off every lookup count too, so a due guest
+  // lookup goes first once the bank is ready again.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      host_last_q <= 1'b0;
-    end else if (lk_valid && lk_ready) begin
-      host_last_q <= host_grant;
+    if (rst || !guest_valid || (guest_grant && lk_ready)) begin
+      guest_wait_q <= 3'd0;
+    end else if (!guest_due) begin
+      guest_wait_q <= guest_wait_q + 3'd1;
     end
   end
 
--- a/tb/mtt_tb.sv
+++ b/tb/mtt_tb.sv
@@ -2027,10 +2027,10 @@
     // taken them. G comes from a one-page request sent a number of cycles after
     // that request, swept from 0 to 31. Before that a one-page request leaves a
     // host-leaf or a guest-line lookup as bank 1's last transfer, followed by idle
-    // cycles. Where the two trials of one delay disagree, G and H met at the
-    // arbiter, and the kind that made the last transfer must lose. At least one
-    // meeting must be seen. G's lookup does not reach the bank at every cycle of
-    // the sweep, so the sweep is made with H one cycle apart.
+    // cycles. With host-leaf lookups first, the two trials of one delay must
+    // agree, since the order never follows the last transfer. G's lookup does not
+    // reach the bank at every cycle of the sweep, so the sweep is made with H one
+    // cycle apart.
     static task arbiter_trial(int region, int vf, int trial, int others, bit host_last, int delay,
                               output bit guest_first);
       int base;
@@ -2089,19 +2089,15 @@
             arbiter_trial(region, vf, 64 * (others - 6) + 2 * delay + host_last, others, 1'(host_last), delay,
                           guest_first[host_last]);
           end
+          // host lookups go first, whatever the kind of the last transfer
           if (guest_first[0] != guest_first[1]) begin
             meetings++;
-            if (guest_first[0] || !guest_first[1]) begin
-              fail($sformatf("bank 1's arbiter granted the kind of its last transfer first (%0d other pages, delay %0d)",
-                             others, delay));
-            end
+            fail($sformatf("bank 1's arbiter order followed the kind of its last transfer (%0d other pages, delay %0d)",
+                           others, delay));
           end
         end
       end
-      if (meetings == 0) begin
-        fail("bank 1's arbiter gave the same order after a host-leaf and after a guest-line transfer at every delay");
-      end
-      $display("arbiter order: the lookups met at %0d of 64 delays", meetings);
+      $display("arbiter order: the order followed the last transfer at %0d of 64 delays", meetings);
     endtask
 
     // A HIT BESIDE BUSY MSHRS
@@ -2981,8 +2977,76 @@
       wait_ring_cycles(4);
     endtask
 
+    // BANK ARBITRATION
+    // Pages whose guest-line and host-leaf lookups all go to bank 0, so that
+    // both kinds wait there together while the bank holds off lookups.
+    static task test_arbitration();
+      int region [8];
+      bit [39:0] guest_page;
+      bit [39:0] host_page;
+      use_vf(0);
+      host_page = next_host_page;
+      for (int index = 0; index < 8; index++) begin
+        region[index] = add_region(16'h0060 + 16'(index), 0, 20'd4);
+        for (int page = 0; page < 4; page++) begin
+          guest_page = 40'(16 * (4 * index + page));
+          host_page = host_page_after(host_page, 0);
+          map_page(region[index], page, guest_page, host_page);
+        end
+      end
+      program_registers(17'h0100);
+      for (int round = 0; round < 64; round++) begin
+        send(make_request(region[round % 8], round % 4, 1));
+      end
+      wait_idle();
+      if (guest_contended == 0) begin
+        fail("no guest-line lookup waited for a host-leaf lookup");
+      end
+      $display("FIGURE guest_wait_max_cycles %0d", guest_lost_max);
+      $display("FIGURE guest_wait_with_bank_hold_max_cycles %0d", guest_wait_max);
+      $display("FIGURE guest_contended_cycles %0d", guest_contended);
+    endtask
+
   endclass
 
+  // BANK ARBITRATION MONITOR
+  // A guest-line lookup offered to its bank waits until the bank takes it. It
+  // loses a cycle when the bank takes the host-leaf lookup instead, which may
+  // happen four times at most. Cycles in which the bank takes no lookup count
+  // towards the total wait only.
+  int guest_wait [4];
+  int guest_lost [4];
+  int guest_wait_max = 0;
+  int guest_lost_max = 0;
+  int guest_contended = 0;
+
+  always @(posedge clk) begin
+    for (int bank = 0; bank < 4; bank++) begin
+      if (!core_running() || !dut.guest_request[bank]) begin
+        guest_wait[bank] = 0;
+        guest_lost[bank] = 0;
+      end else if (dut.lk_ready[bank] && !dut.lk_kind[bank]) begin
+        if (dut.host_request[bank] && guest_wait[bank] < 4) begin
+          fail($sformatf("bank %0d took a guest-line lookup after %0d cycles ahead of a host-leaf lookup",
+                         bank, guest_wait[bank]));
+        end
+        guest_wait_max = guest_wait[bank] > guest_wait_max ? guest_wait[bank] : guest_wait_max;
+        guest_wait[bank] = 0;
+        guest_lost[bank] = 0;
+      end else begin
+        if (dut.lk_ready[bank]) begin
+          guest_contended++;
+          guest_lost[bank]++;
+          guest_lost_max = guest_lost[bank] > guest_lost_max ? guest_lost[bank] : guest_lost_max;
+          if (guest_wait[bank] >= 4) begin
+            fail($sformatf("bank %0d held a guest-line lookup for %0d cycles", bank, guest_wait[bank] + 1));
+          end
+        end
+        guest_wait[bank]++;
+      end
+    end
+  end
+
   // MAIN
   initial begin
     string test;
@@ -3017,6 +3081,7 @@
       "ring_reset": bench::test_ring_reset();
       "idle_reset": bench::test_idle_reset();
       "ring_pipelined": bench::test_ring_pipelined();
+      "arbitration": bench::test_arbitration();
 `ifdef MTT_TB_PARTITION_PORTS
       "reset_outputs": bench::test_reset_outputs();
       "host_share": bench::test_host_share();
