--- a/model/mtt_model.py
+++ b/model/mtt_model.py
@@ -37,6 +37,7 @@
 REG_RTB_LO = 0x001
 REG_RTB_HI = 0x002
 REG_NENT = 0x003
+REG_FAULT = 0x006
 REG_VF_BASE = 0x100
 
 
@@ -331,6 +332,21 @@
     return descriptors
 
 
+def fault_register(registers, memory, requests, fault=0):
+    """FAULT after the requests, starting from the value fault, with no write to FAULT between.
+
+    Bit 0 is set by the first request that ends with status 6, and bits 12:8 keep its VF
+    until software writes 1 to bit 0.
+    """
+    for request in requests:
+        if fault & 1:
+            break
+        descriptors = translate_request(registers, memory, request, write_protect=True)
+        if descriptors[-1].status == STATUS_WRITE_PROTECT:
+            fault = 1 | (request.vf << 8)
+    return fault
+
+
 # IMAGE BUILDER
 
 class ImageBuilder:
--- a/model/test_mtt_model.py
+++ b/model/test_mtt_model.py
@@ -7,7 +7,7 @@
 from mtt_model import (
     STATUS_ACCESS, STATUS_BOUNDS, STATUS_BUS, STATUS_KEY, STATUS_OK, STATUS_PAGE,
     STATUS_WRITE_PROTECT, ImageBuilder, RegionDescriptor, RunDescriptor, WorkRequest,
-    load_case, translate,
+    fault_register, load_case, translate,
 )
 
 MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mtt_model.py")
@@ -223,6 +223,30 @@
         self.assertEqual(run(base_image(), 0x42F00, 0x200, write=True, write_protect=True),
                          [ok(0x7000F00, 0x100, last=False), fault(0x43000, STATUS_WRITE_PROTECT)])
 
+    def test_write_protect_read_passes(self):
+        self.assertEqual(run(base_image(), 0x42F00, 0x200, write_protect=True),
+                         [ok(0x7000F00, 0x200)])
+
+
+class FaultRegister(unittest.TestCase):
+
+    def requests(self, *pairs):
+        return [WorkRequest(va=va, length=0x100, key=KEY, vf=vf, write=write, tag=TAG)
+                for va, vf, write in pairs]
+
+    def test_first_fault_kept(self):
+        # a read of the protected page passes, and the second faulting write is not recorded
+        registers, memory = base_image().build()
+        requests = self.requests((0x41000, 3, True), (0x43000, 3, False), (0x43000, 3, True),
+                                 (0x43100, 3, True))
+        self.assertEqual(fault_register(registers, memory, requests), 0x301)
+
+    def test_reads_and_held_fault(self):
+        registers, memory = base_image().build()
+        self.assertEqual(fault_register(registers, memory, self.requests((0x43000, 3, False))), 0)
+        self.assertEqual(fault_register(registers, memory, self.requests((0x43000, 3, True)),
+                                        fault=0x1501), 0x1501)
+
 
 class CommandLine(unittest.TestCase):
 
--- a/rtl/mtt_pkg.sv
+++ b/rtl/mtt_pkg.sv
@@ -40,7 +40,10 @@
   localparam logic [2:0] STATUS_ACCESS = 3'd3;
   localparam logic [2:0] STATUS_PAGE = 3'd4;
   localparam logic [2:0] STATUS_BUS = 3'd5;
+  localparam logic [2:0] STATUS_PROTECT = 3'd6;
   localparam logic [2:0] STATUS_HOST_BUS = 3'd7;   // slot code of a host-leaf bus error, sent as 5
+  localparam logic [2:0] SLOT_BOUNDS = 3'd6;       // slot code of a bounds fault, sent as 2
+  localparam logic [2:0] SLOT_PROTECT = 3'd2;      // slot code of a valid host entry with W clear
 
   // RING REPLY STATUS
   localparam logic [1:0] RING_OK = 2'd0;
--- a/rtl/walker/mtt_walker.sv
+++ b/rtl/walker/mtt_walker.sv
@@ -139,6 +139,8 @@
   logic [39:0] leaf_base;
   logic [31:0] leaf_size;
   logic        leaf_port_busy;
+  logic        protect_fault;
+  logic [4:0]  protect_vf;
 
   mtt_walker_regs u_regs (
     .clk             (gated_clk),
@@ -165,6 +167,8 @@
     .leaf_base       (leaf_base),
     .leaf_size       (leaf_size),
     .leaf_port_busy  (leaf_port_busy),
+    .protect_fault   (protect_fault),
+    .protect_vf      (protect_vf),
     .input_pending   (regs_pending),
     .busy            (regs_busy)
   );
@@ -180,6 +184,7 @@
   logic [19:0] req_page_count;
   logic [39:0] req_array_base;
   logic [4:0]  req_vf;
+  logic        req_write;
 
   mtt_walker_front u_front (
     .clk             (gated_clk),
@@ -211,6 +216,7 @@
     .req_page_count  (req_page_count),
     .req_array_base  (req_array_base),
     .req_vf          (req_vf),
+    .req_write       (req_write),
     .input_pending   (front_pending),
     .busy            (front_busy)
   );
@@ -229,6 +235,7 @@
   logic        record_room;
   logic        record_push;
   logic [67:0] record_data;
+  logic        record_write;
 
   mtt_walker_split u_split (
     .clk            (gated_clk),
@@ -243,6 +250,7 @@
     .req_page_count (req_page_count),
     .req_array_base (req_array_base),
     .req_vf         (req_vf),
+    .req_write      (req_write),
     .slot_room      (slot_room),
     .alloc_valid    (alloc_valid),
     .alloc_page     (alloc_page),
@@ -256,6 +264,7 @@
     .record_room    (record_room),
     .record_push    (record_push),
     .record_data    (record_data),
+    .record_write   (record_write),
     .busy           (split_busy)
   );
 
@@ -288,6 +297,7 @@
   logic                   head_done;
   logic [39:0]            head_page;
   logic [2:0]             head_status;
+  logic [4:0]             head_vf;
   logic                   head_first;
   logic                   head_last;
   logic [SLOTS-1:0]       slot_guest;
@@ -341,6 +351,7 @@
     .head_done       (head_done),
     .head_page       (head_page),
     .head_status     (head_status),
+    .head_vf         (head_vf),
     .head_first      (head_first),
     .head_last       (head_last),
     .slot_guest      (slot_guest),
@@ -465,16 +476,20 @@
     .reset_next  (reset_next),
     .record_push (record_push),
     .record_data (record_data),
+    .record_write (record_write),
     .record_room (record_room),
     .head_done   (head_done),
     .head_page   (head_page),
     .head_status (head_status),
+    .head_vf     (head_vf),
     .head_first  (head_first),
     .head_last   (head_last),
     .retire      (retire),
     .run_valid   (run_valid),
     .run_ready   (run_ready),
     .run_data    (run_data),
+    .protect_fault (protect_fault),
+    .protect_vf  (protect_vf),
     .busy        (merge_busy)
   );
 
--- a/rtl/walker/mtt_walker_front.sv
+++ b/rtl/walker/mtt_walker_front.sv
@@ -41,6 +41,7 @@
   output logic [19:0]  req_page_count,   // pages minus one
   output logic [39:0]  req_array_base,
   output logic [4:0]   req_vf,
+  output logic         req_write,
 
   output logic         input_pending,
   output logic         busy
@@ -439,6 +440,7 @@
   assign req_page_count = stage_page_count;
   assign req_array_base = desc_array_base;
   assign req_vf = stage_vf;
+  assign req_write = stage_write;
 
   assign input_pending = (|in_valid) | fill_q_valid;
   assign busy = (|in_valid) | stage_valid;
--- a/rtl/walker/mtt_walker_merge.sv
+++ b/rtl/walker/mtt_walker_merge.sv
@@ -11,12 +11,14 @@
   // REQUEST RECORDS
   input  logic        record_push,
   input  logic [67:0] record_data,   // tag, va, end offset
+  input  logic        record_write,
   output logic        record_room,
 
   // HEAD SLOT
   input  logic        head_done,
   input  logic [39:0] head_page,
   input  logic [2:0]  head_status,
+  input  logic [4:0]  head_vf,
   input  logic        head_first,
   input  logic        head_last,
   output logic        retire,
@@ -26,6 +28,10 @@
   input  logic        run_ready,
   output logic [95:0] run_data,
 
+  // WRITE-PROTECTION FAULT
+  output logic        protect_fault,
+  output logic [4:0]  protect_vf,
+
   output logic        busy
 );
 
@@ -37,6 +43,7 @@
 
   logic        record_pending;
   logic [67:0] record;
+  logic        record_head_write;
   logic [7:0]  record_tag;
   logic [47:0] record_va;
   logic [11:0] record_end;
@@ -49,9 +56,11 @@
     .reset     (reset),
     .push      (record_push),
     .push_data (record_data),
+    .push_flag (record_write),
     .room      (record_room),
     .pop       (retire & head_first),
     .head_data (record),
+    .head_flag (record_head_write),
     .nonempty  (record_pending)
   );
 
@@ -71,10 +80,14 @@
   (* keep *) logic page_take;   // ECO tap
 
   logic [7:0]  current_tag;
+  logic        current_write;
   logic [11:0] current_end;
   logic [35:0] current_vpage;      // VA page of the request's latest page
 
   logic [7:0]  read_tag;
+  logic        read_write;
+  (* keep *) logic [2:0] head_code;   // page status as the base sends it
+  logic [2:0]  page_code;
   logic [11:0] read_start_offset;
   logic [11:0] read_end_offset;
   logic [12:0] length_first;
@@ -86,6 +99,7 @@
   logic [51:0] read_last_byte;
 
   assign read_tag = head_first ? record_tag : current_tag;
+  assign read_write = head_first ? record_head_write : current_write;
   assign read_start_offset = head_first ? record_va[11:0] : 12'd0;
   assign read_end_offset = head_first ? record_end : current_end;
 
@@ -113,6 +127,18 @@
   // compares and selects registered values.
   assign read_last_byte = {head_page, head_last ? read_end_offset : 12'hFFF};
 
+  // A page with W clear faults for a write only. Bounds faults come from the
+  // splitter as slot code 6, which leaves code 2 to W clear.
+  assign head_code = (head_status == STATUS_HOST_BUS) ? STATUS_BUS : head_status;
+
+  always_comb begin
+    unique case (head_code)
+      SLOT_BOUNDS: page_code = STATUS_BOUNDS;
+      SLOT_PROTECT: page_code = read_write ? STATUS_PROTECT : STATUS_OK;
+      default: page_code = head_code;
+    endcase
+  end
+
   assign retire = head_done & (~page_valid | page_take);
 
   always_ff @(posedge clk) begin
@@ -130,9 +156,10 @@
       page_length <= read_length;
       page_fault_addr <= read_fault_addr;
       page_tag <= read_tag;
-      page_status <= (head_status == STATUS_HOST_BUS) ? STATUS_BUS : head_status;
+      page_status <= page_code;
       page_last <= head_last;
       current_tag <= read_tag;
+      current_write <= read_write;
       current_end <= read_end_offset;
       current_vpage <= head_first ? record_va[47:12] : current_next_vpage;
     end
@@ -264,6 +291,11 @@
     end
   end
 
+  // A write fault is recorded as its page leaves the slot, unless an earlier
+  // page of the request has failed. The reset term matches the register's.
+  assign protect_fault = retire & (head_code == SLOT_PROTECT) & read_write & ~(dropping_next & ~reset);
+  assign protect_vf = head_vf;
+
   // RUN OUTPUT
   mtt_walker_out_queue #(
     .WIDTH (96)
--- a/rtl/walker/mtt_walker_regs.sv
+++ b/rtl/walker/mtt_walker_regs.sv
@@ -35,6 +35,10 @@
   output logic [31:0] leaf_size,
   output logic        leaf_port_busy,
 
+  // WRITE-PROTECTION FAULT
+  input  logic        protect_fault,
+  input  logic [4:0]  protect_vf,
+
   output logic        input_pending,
   output logic        busy
 );
@@ -132,6 +136,10 @@
   logic [39:0]       rtb_q;
   logic [16:0]       nent_q;
   logic [4:0]        port_vf;
+  logic              fault_q;
+  logic [4:0]        fault_vf_q;
+  logic              fault_clear;
+  logic [31:0]       fault_data;
 
   assign start = (state == IDLE) & access_valid;
   assign leaf_read = start & known & ~access_write & is_vf & (access_field != 2'd0);
@@ -269,7 +277,7 @@
   always_ff @(posedge clk) begin
     if (ack) begin
       reg_status_q <= ack_status;
-      reg_rdata_q <= ack_data;
+      reg_rdata_q <= ack_data | fault_data;
     end
     if (inv_pulse) begin
       inv_kind <= inv_pulse_kind;
@@ -309,6 +317,33 @@
     end
   end
 
+  // FAULT REGISTER
+  // The first fault is kept until software writes 1 to bit 0. A fault in the
+  // cycle of that write is kept as a new first fault.
+  assign fault_clear = do_write & is_fault & access_wdata[0];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      fault_q <= 1'b0;
+    end else if (protect_fault) begin
+      fault_q <= 1'b1;
+    end else if (fault_clear) begin
+      fault_q <= 1'b0;
+    end
+  end
+
+  // The VF follows the head slot while no fault is held, so that it is the
+  // first fault's once fault_q is set.
+  always_ff @(posedge clk) begin
+    if (!fault_q || fault_clear) begin
+      fault_vf_q <= protect_vf;
+    end
+  end
+
+  // A FAULT read falls to the zero data of the read multiplexer, so its
+  // fields are ORed in after it.
+  assign fault_data = {19'd0, fault_vf_q & {5{fault_q}}, 7'd0, fault_q} & {32{is_fault & ~access_write}};
+
   assign rtb_page = rtb_q;
   assign nent = nent_q;
   assign vf_enable = enable_table;
--- a/rtl/walker/mtt_walker_request_queue.sv
+++ b/rtl/walker/mtt_walker_request_queue.sv
@@ -7,9 +7,11 @@
   input  logic             reset,
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
+  input  logic             push_flag,   // one bit beside the record
   output logic             room,
   input  logic             pop,
   output logic [WIDTH-1:0] head_data,
+  output logic             head_flag,
   output logic             nonempty
 );
 
@@ -18,6 +20,7 @@
   localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);
 
   logic [DEPTH-1:0][WIDTH-1:0] entry;
+  logic [DEPTH-1:0]   flag;          // kept apart from entry, whose layout stays as it was
   logic [PTR_W-1:0]   write_ptr;
   logic [DEPTH-1:0]   read_select;   // one-hot read pointer
   logic [COUNT_W-1:0] count;
@@ -44,6 +47,7 @@
   always_ff @(posedge clk) begin
     if (push) begin
       entry[write_ptr] <= push_data;
+      flag[write_ptr] <= push_flag;
     end
   end
 
@@ -56,6 +60,8 @@
     .out    (head_data)
   );
 
+  assign head_flag = |(flag & read_select);
+
   assign room = count != COUNT_W'(DEPTH);
   assign nonempty = count != '0;
 
--- a/rtl/walker/mtt_walker_response.sv
+++ b/rtl/walker/mtt_walker_response.sv
@@ -69,6 +69,7 @@
   logic [1:0][1:0]            held_error;
   logic [1:0][1:0][3:0]       held_entry_valid;
   logic [1:0][1:0][3:0][39:0] held_entry_page;
+  logic [1:0][1:0][3:0]       held_entry_write;
 
   mtt_walker_response_port #(
     .WALK_CONTEXTS (WALK_CONTEXTS)
@@ -96,6 +97,7 @@
     .held_error       (held_error[0]),
     .held_entry_valid (held_entry_valid[0]),
     .held_entry_page  (held_entry_page[0]),
+    .held_entry_write (held_entry_write[0]),
     .take             (take[0])
   );
 
@@ -125,6 +127,7 @@
     .held_error       (held_error[1]),
     .held_entry_valid (held_entry_valid[1]),
     .held_entry_page  (held_entry_page[1]),
+    .held_entry_write (held_entry_write[1]),
     .take             (take[1])
   );
 
@@ -170,6 +173,7 @@
         .error        (held_error[kind][port]),
         .entry_valid  (held_entry_valid[kind][port]),
         .entry_page   (held_entry_page[kind][port]),
+        .entry_write  (held_entry_write[kind][port]),
         .slot_waiting ((kind == 1) ? slot_host : slot_guest),
         .slot_lead    (slot_lead),
         .slot_sub     (slot_sub),
--- a/rtl/walker/mtt_walker_response_lanes.sv
+++ b/rtl/walker/mtt_walker_response_lanes.sv
@@ -14,6 +14,9 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [3:0]             entry_valid,
   input  logic [3:0][39:0]       entry_page,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [3:0]             entry_write,    // read by the host variant only
+  /* verilator lint_on UNUSEDSIGNAL */
 
   // SLOT STATE
   input  logic [SLOTS-1:0]       slot_waiting,   // waiting for this kind of entry
@@ -112,13 +115,15 @@
     // whose leader sits in the table's last line is checked here with the
     // limit the leader keeps in its sub field. The status code is written
     // whole into the slot: 7 or 5 for a bus error (7 where the selected entry
-    // reads as valid; the merge stage sends both as 5), 4 for a page fault and
-    // 0 otherwise. The entry's one-hot select, fault and status are kept
-    // through synthesis as ECO taps. Bit 1 takes the entry's validity so that
-    // it is a net of its own: with bits 1 and 0 both equal to the bus error,
-    // synthesis shared their logic in every slot, and write protection, which
-    // sets bit 1 alone, needed a new cell in each of the 32 slots (Tongariro-MTT
-    // specification, ECO readiness; runs: Closure pass, ninth pass).
+    // reads as valid; the merge stage sends both as 5), 4 for a page fault, 2
+    // for a valid entry with W clear (a fault for a write only, decided by the
+    // merge stage) and 0 otherwise. The entry's one-hot select, fault and
+    // status are kept through synthesis as ECO taps. Bit 1 takes the entry's
+    // validity so that it is a net of its own: with bits 1 and 0 both equal to
+    // the bus error, synthesis shared their logic in every slot, and write
+    // protection, which sets bit 1 alone, needed a new cell in each of the 32
+    // slots (Tongariro-MTT specification, ECO readiness; runs: Closure pass,
+    // ninth pass).
     for (genvar lane = 0; lane < 4; lane++) begin : g_lane
       logic [1:0]            entry;
       (* keep *) logic [3:0] entry_select;   // one-hot
@@ -126,6 +131,8 @@
       logic                  ok;
       (* keep *) logic       fault;          // bus error or page fault
       (* keep *) logic [2:0] status;
+      (* keep *) logic       clear;          // W clear in the selected entry
+      (* keep *) logic       bus_valid;      // bit 1 of the base
 
       assign entry = cand_page[lane];
       assign entry_select = 4'b0001 << entry;
@@ -141,7 +148,9 @@
 
       assign ok = entry_read[40] & ~((lane_distance[lane] != 2'd0) & leader_sub[2] & (entry >= leader_sub[1:0]));
       assign fault = error | ~ok;
-      assign status = {fault, error & ok, error};
+      assign clear = ~|(entry_write & entry_select);
+      assign bus_valid = error & ok;
+      assign status = {fault, bus_valid | (clear & ~fault), error};
       assign lane_page[lane] = entry_read[39:0];
       assign lane_ok[lane] = ok;
       assign lane_lead[lane] = 2'd0;
--- a/rtl/walker/mtt_walker_response_port.sv
+++ b/rtl/walker/mtt_walker_response_port.sv
@@ -29,6 +29,7 @@
   output logic [1:0]       held_error,
   output logic [1:0][3:0]  held_entry_valid,
   output logic [1:0][3:0][39:0] held_entry_page,
+  output logic [1:0][3:0]  held_entry_write,
   input  logic [1:0]       take
 );
 
@@ -41,6 +42,7 @@
   logic [1:0]             held_next;
   logic                   east_first_next;
   logic [1:0][HOLD_W-1:0] hold;
+  logic [1:0][3:0]        hold_write;   // W bit of each entry
 
   /* verilator lint_off UNUSEDSIGNAL */
   function automatic logic [HOLD_W-1:0] pack(input logic [1:0] lane, input logic retry,
@@ -132,11 +134,13 @@
   always_ff @(posedge clk) begin
     if (ready_q[0]) begin
       hold[0] <= pack(west_tag[1:0], west_retry, west_error, west_data);
+      hold_write[0] <= {west_data[193], west_data[129], west_data[65], west_data[1]};
       held_context[0] <= decode(west_tag);
       held_distance[0] <= distance(west_tag[1:0]);
     end
     if (ready_q[1]) begin
       hold[1] <= pack(east_tag[1:0], east_retry, east_error, east_data);
+      hold_write[1] <= {east_data[193], east_data[129], east_data[65], east_data[1]};
       held_context[1] <= decode(east_tag);
       held_distance[1] <= distance(east_tag[1:0]);
     end
@@ -147,6 +151,7 @@
     for (genvar e = 0; e < 4; e++) begin : g_entry
       assign held_entry_valid[p][e] = hold[p][e * 41];
       assign held_entry_page[p][e] = hold[p][e * 41 + 1 +: 40];
+      assign held_entry_write[p][e] = hold_write[p][e];
     end
   end
 
--- a/rtl/walker/mtt_walker_slots.sv
+++ b/rtl/walker/mtt_walker_slots.sv
@@ -54,6 +54,7 @@
   output logic                   head_done,
   output logic [39:0]            head_page,
   output logic [2:0]             head_status,
+  output logic [4:0]             head_vf,
   output logic                   head_first,
   output logic                   head_last,
 
@@ -374,6 +375,17 @@
   assign slot_room = count != 7'(SLOTS);
   assign empty = count == 7'd0;
 
+  // HEAD VF
+  // A multiplexer of its own, so that the head read keeps its cells.
+  mtt_walker_onehot_mux #(
+    .COUNT (SLOTS),
+    .WIDTH (5)
+  ) u_head_vf_mux (
+    .select (head_select),
+    .data   (slot_vf),
+    .out    (head_vf)
+  );
+
   // HEAD READ
   logic [45:0] head_read;
 
--- a/rtl/walker/mtt_walker_split.sv
+++ b/rtl/walker/mtt_walker_split.sv
@@ -16,6 +16,7 @@
   input  logic [19:0] req_page_count,
   input  logic [39:0] req_array_base,
   input  logic [4:0]  req_vf,
+  input  logic        req_write,
 
   // SLOT ALLOCATION
   input  logic        slot_room,
@@ -33,6 +34,7 @@
   input  logic        record_room,
   output logic        record_push,
   output logic [67:0] record_data,   // tag, va, end offset
+  output logic        record_write,
 
   output logic        busy
 );
@@ -46,6 +48,7 @@
   logic [19:0] split_remaining;    // pages left after this one
   logic [39:0] split_array_base;
   logic [4:0]  split_vf;
+  logic        split_write;
   logic        split_first;
   logic [1:0]  split_index;        // page index inside the request, saturating at 3
   logic        fault;
@@ -70,9 +73,11 @@
     end
   end
 
+  // A bounds fault takes slot code 6, so that W clear in a host entry can
+  // set bit 1 of the host code alone.
   always_ff @(posedge clk) begin
     if (load) begin
-      split_status <= req_status;
+      split_status <= (req_status == STATUS_BOUNDS) ? SLOT_BOUNDS : req_status;
       split_va <= req_va;
       split_tag <= req_tag;
       split_end_offset <= req_end_offset;
@@ -80,6 +85,7 @@
       split_remaining <= req_page_count;
       split_array_base <= req_array_base;
       split_vf <= req_vf;
+      split_write <= req_write;
       split_first <= 1'b1;
       split_index <= 2'd0;
     end else if (alloc_valid) begin
@@ -116,6 +122,7 @@
 
   assign record_push = alloc_valid & split_first;
   assign record_data = {split_tag, split_va, split_end_offset};
+  assign record_write = split_write;
 
   assign busy = split_valid;
 
--- a/tb/mtt_tb.sv
+++ b/tb/mtt_tb.sv
@@ -257,6 +257,9 @@
                      entry.loose ? {" or", expected_text(entry.secondary)} : ""));
     end
     entry.received.push_back(run);
+    if (run.status == STATUS_PROTECT && !fault_register[0]) begin
+      fault_register = {19'd0, entry.request.vf, 7'd0, 1'b1};
+    end
     if (run.last) begin
       void'(pending.pop_front());
       completed_requests++;
@@ -3007,6 +3010,52 @@
       $display("FIGURE guest_contended_cycles %0d", guest_contended);
     endtask
 
+    // WRITE PROTECTION
+    // A write to a page whose leaf entry has W clear ends with status 6 on
+    // that page's descriptor, while reads of the page pass. FAULT keeps the
+    // first fault's VF until software writes 1 to bit 0. A write that fails
+    // at an earlier page ends there and records no fault.
+    static task test_write_protect();
+      int region [3];
+      int vf;
+      bit [39:0] guest_page;
+      bit [63:0] leaf;
+      use_vf(0);
+      use_vf(3);
+      region[0] = add_region(16'h0040, 0, 20'd8);
+      region[1] = add_region(16'h0041, 3, 20'd8);
+      region[2] = add_region(16'h0042, 3, 20'd8);
+      foreach (region[index]) begin
+        map_pages(region[index], 0, 8, 50);
+        vf = regions[region[index]].vf;
+        guest_page = guest_page_of(region[index], 3);
+        leaf = host::read_entry(leaf_entry_address(layout_leaf_base[vf], guest_page), 0);
+        host::write_leaf_entry(layout_leaf_base[vf], guest_page, 1, 0, leaf[51:12]);
+      end
+      guest_page = guest_page_of(region[2], 1);
+      leaf = host::read_entry(leaf_entry_address(layout_leaf_base[3], guest_page), 0);
+      host::write_leaf_entry(layout_leaf_base[3], guest_page, 0, 1, leaf[51:12]);
+      program_registers(17'h0100);
+
+      send_and_wait(make_request(region[0], 2, 3, 0));
+      register_check(REG_FAULT);
+      send_and_wait(make_request(region[0], 2, 3, 1));
+      register_check(REG_FAULT);
+      send_and_wait(make_request(region[1], 3, 1, 1));
+      register_check(REG_FAULT);
+      register_write(REG_FAULT, 32'd1);
+      register_check(REG_FAULT);
+      send_and_wait(make_request(region[1], 0, 8, 1));
+      send_and_wait(make_request(region[1], 4, 4, 1));
+      send_and_wait(make_request(region[0], 3, 1, 0));
+      register_check(REG_FAULT);
+      register_write(REG_FAULT, 32'd1);
+      register_check(REG_FAULT);
+      send_and_wait(make_request(region[2], 0, 6, 1));
+      send_and_wait(make_request(region[2], 2, 3, 0));
+      register_check(REG_FAULT);
+    endtask
+
   endclass
 
   // BANK ARBITRATION MONITOR
@@ -3082,6 +3131,7 @@
       "idle_reset": bench::test_idle_reset();
       "ring_pipelined": bench::test_ring_pipelined();
       "arbitration": bench::test_arbitration();
+      "write_protect": bench::test_write_protect();
 `ifdef MTT_TB_PARTITION_PORTS
       "reset_outputs": bench::test_reset_outputs();
       "host_share": bench::test_host_share();
--- a/tb/mtt_tb_pkg.sv
+++ b/tb/mtt_tb_pkg.sv
@@ -51,6 +51,7 @@
   localparam bit [2:0] STATUS_ACCESS = 3'd3;
   localparam bit [2:0] STATUS_PAGE = 3'd4;
   localparam bit [2:0] STATUS_BUS = 3'd5;
+  localparam bit [2:0] STATUS_PROTECT = 3'd6;
 
   localparam bit [1:0] RING_OK = 2'd0;
   localparam bit [1:0] RING_CORE_RESET = 2'd1;
@@ -128,9 +129,11 @@
   bit        vf_enable [32];
   bit [39:0] vf_leaf_base [32];
   bit [31:0] vf_leaf_size [32];
+  bit [31:0] fault_register = '0;   // [0] fault, [12:8] VF of the first fault
 
   function automatic void reset_registers();
     rtb = '0;
+    fault_register = '0;
     nent = '0;
     for (int vf = 0; vf < 32; vf++) begin
       vf_enable[vf] = 0;
@@ -145,6 +148,7 @@
       REG_RTB_LO: rtb[31:12] = data[31:12];
       REG_RTB_HI: rtb[51:32] = data[19:0];
       REG_NENT: nent = data[16:0];
+      REG_FAULT: fault_register = data[0] ? '0 : fault_register;
       default: begin
         if (address >= REG_VF_BASE && address < REG_VF_BASE + 12'd128) begin
           vf = int'(address - REG_VF_BASE) / 4;
@@ -169,7 +173,7 @@
       REG_RTB_HI: data = {12'h000, rtb[51:32]};
       REG_NENT: data = {15'h0000, nent};
       REG_INVALIDATE: data = '0;
-      REG_FAULT: data = '0;
+      REG_FAULT: data = fault_register;
       default: begin
         if (address >= REG_VF_BASE && address < REG_VF_BASE + 12'd128) begin
           vf = int'(address - REG_VF_BASE) / 4;
@@ -327,6 +331,8 @@
               host_page = leaf_entry[51:12];
               if (!leaf_entry[0]) begin
                 status = STATUS_PAGE;
+              end else if (request.write && !leaf_entry[1]) begin
+                status = STATUS_PROTECT;
               end
             end
           end
