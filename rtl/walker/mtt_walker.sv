// Walker partition: request checks, page walk through the banks and run merging.
module mtt_walker #(
  parameter int unsigned WALK_CONTEXTS = 8    // groups of four page slots, 8 to 20
) (
  input  logic         clk,
  input  logic         rst_n,

  // WORK REQUESTS AND RUN DESCRIPTORS
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  output logic         run_valid,
  input  logic         run_ready,
  output logic [95:0]  run_data,

  // LOOKUPS
  output logic         glk_w_valid,
  input  logic         glk_w_ready,
  output logic [46:0]  glk_w_addr,
  output logic [6:0]   glk_w_tag,
  output logic         hlk_w_valid,
  input  logic         hlk_w_ready,
  output logic [46:0]  hlk_w_addr,
  output logic [6:0]   hlk_w_tag,
  output logic         glk_e_valid,
  input  logic         glk_e_ready,
  output logic [46:0]  glk_e_addr,
  output logic [6:0]   glk_e_tag,
  output logic         hlk_e_valid,
  input  logic         hlk_e_ready,
  output logic [46:0]  hlk_e_addr,
  output logic [6:0]   hlk_e_tag,

  // RESPONSES
  input  logic         grsp_w_valid,
  output logic         grsp_w_ready,
  input  logic [6:0]   grsp_w_tag,
  input  logic         grsp_w_retry,
  input  logic         grsp_w_error,
  input  logic [255:0] grsp_w_data,
  input  logic         hrsp_w_valid,
  output logic         hrsp_w_ready,
  input  logic [6:0]   hrsp_w_tag,
  input  logic         hrsp_w_retry,
  input  logic         hrsp_w_error,
  input  logic [255:0] hrsp_w_data,
  input  logic         grsp_e_valid,
  output logic         grsp_e_ready,
  input  logic [6:0]   grsp_e_tag,
  input  logic         grsp_e_retry,
  input  logic         grsp_e_error,
  input  logic [255:0] grsp_e_data,
  input  logic         hrsp_e_valid,
  output logic         hrsp_e_ready,
  input  logic [6:0]   hrsp_e_tag,
  input  logic         hrsp_e_retry,
  input  logic         hrsp_e_error,
  input  logic [255:0] hrsp_e_data,

  // DESCRIPTOR FETCH AND FILL BUS
  output logic         dmiss_valid,
  input  logic         dmiss_ready,
  output logic [46:0]  dmiss_addr,
  input  logic         fill_valid,
  input  logic [5:0]   fill_id,
  input  logic         fill_error,
  input  logic [255:0] fill_data,

  // REGISTER BUS AND INVALIDATION
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [1:0]   reg_status,
  output logic [31:0]  reg_rdata,
  output logic         inv_valid,
  output logic [1:0]   inv_kind,
  input  logic         inv_busy,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,      // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int unsigned SLOTS = 4 * WALK_CONTEXTS;

  // RESET AND CLOCK ROOT
  // Registers that capture the partition inputs run on the free clock. Each
  // sets its own pending flag at the capture edge, and the flag holds the
  // coarse enable high during the following cycle, so the gated logic sees
  // the next edge and takes the captured work. Reset holds the gate open so
  // that synchronous reset reaches every gated register.
  logic rst_n_q;
  logic reset;
  logic reset_next;
  logic gated_clk;
  logic core_enable;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;
  assign reset_next = ~rst_n;

  logic front_pending;
  logic response_pending;
  logic regs_pending;
  logic front_busy;
  logic split_busy;
  logic slots_empty;
  logic issue_busy;
  logic merge_busy;
  logic regs_busy;
  logic idle;

  assign core_enable = reset | front_pending | response_pending | regs_pending
                       | front_busy | split_busy | ~slots_empty | issue_busy | merge_busy | regs_busy;
  assign idle = ~front_busy & ~split_busy & slots_empty & ~issue_busy & ~merge_busy & ~response_pending;

  mtt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REGISTERS
  logic        wr_block;
  logic        desc_invalidate;
  logic [39:0] rtb_page;
  logic [16:0] nent;
  logic [31:0] vf_enable;
  logic [4:0]  leaf_vf;
  logic [39:0] leaf_base;
  logic [31:0] leaf_size;
  logic        leaf_port_busy;

  mtt_walker_regs u_regs (
    .clk             (gated_clk),
    .clk_free        (clk),
    .reset           (reset),
    .reset_next      (reset_next),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_status      (reg_status),
    .reg_rdata       (reg_rdata),
    .inv_valid       (inv_valid),
    .inv_kind        (inv_kind),
    .inv_busy        (inv_busy),
    .idle            (idle),
    .wr_block        (wr_block),
    .desc_invalidate (desc_invalidate),
    .rtb_page        (rtb_page),
    .nent            (nent),
    .vf_enable       (vf_enable),
    .leaf_vf         (leaf_vf),
    .leaf_base       (leaf_base),
    .leaf_size       (leaf_size),
    .leaf_port_busy  (leaf_port_busy),
    .input_pending   (regs_pending),
    .busy            (regs_busy)
  );

  // FRONT END
  logic        req_valid;
  logic        req_ready;
  logic [2:0]  req_status;
  logic [47:0] req_va;
  logic [7:0]  req_tag;
  logic [11:0] req_end_offset;
  logic [19:0] req_rel_page;
  logic [19:0] req_page_count;
  logic [39:0] req_array_base;
  logic [4:0]  req_vf;

  mtt_walker_front u_front (
    .clk             (gated_clk),
    .clk_free        (clk),
    .reset           (reset),
    .reset_next      (reset_next),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .wr_block        (wr_block),
    .dmiss_valid     (dmiss_valid),
    .dmiss_ready     (dmiss_ready),
    .dmiss_addr      (dmiss_addr),
    .fill_valid      (fill_valid),
    .fill_id         (fill_id),
    .fill_error      (fill_error),
    .fill_data       (fill_data),
    .rtb_page        (rtb_page),
    .nent            (nent),
    .vf_enable       (vf_enable),
    .desc_invalidate (desc_invalidate),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_status      (req_status),
    .req_va          (req_va),
    .req_tag         (req_tag),
    .req_end_offset  (req_end_offset),
    .req_rel_page    (req_rel_page),
    .req_page_count  (req_page_count),
    .req_array_base  (req_array_base),
    .req_vf          (req_vf),
    .input_pending   (front_pending),
    .busy            (front_busy)
  );

  // SPLITTER
  logic        slot_room;
  logic        alloc_valid;
  logic [39:0] alloc_page;
  logic [8:0]  alloc_sub;
  logic [4:0]  alloc_vf;
  logic [2:0]  alloc_status;
  logic [1:0]  alloc_lead;
  logic        alloc_first;
  logic        alloc_last;
  logic        alloc_done;
  logic        record_room;
  logic        record_push;
  logic [67:0] record_data;

  mtt_walker_split u_split (
    .clk            (gated_clk),
    .reset          (reset),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_status     (req_status),
    .req_va         (req_va),
    .req_tag        (req_tag),
    .req_end_offset (req_end_offset),
    .req_rel_page   (req_rel_page),
    .req_page_count (req_page_count),
    .req_array_base (req_array_base),
    .req_vf         (req_vf),
    .slot_room      (slot_room),
    .alloc_valid    (alloc_valid),
    .alloc_page     (alloc_page),
    .alloc_sub      (alloc_sub),
    .alloc_vf       (alloc_vf),
    .alloc_status   (alloc_status),
    .alloc_lead     (alloc_lead),
    .alloc_first    (alloc_first),
    .alloc_last     (alloc_last),
    .alloc_done     (alloc_done),
    .record_room    (record_room),
    .record_push    (record_push),
    .record_data    (record_data),
    .busy           (split_busy)
  );

  // SLOT RING
  logic [3:0]             guest_lane_valid;
  logic [3:0][WALK_CONTEXTS-1:0] guest_lane_context;
  logic [3:0]             guest_lane_retry;
  logic [3:0]             guest_lane_error;
  logic [3:0]             guest_lane_ok;
  logic [3:0][1:0]        guest_lane_lead;
  logic [3:0][39:0]       guest_lane_page;
  logic [3:0]             host_lane_valid;
  logic [3:0][WALK_CONTEXTS-1:0] host_lane_context;
  logic [3:0]             host_lane_retry;
  logic [3:0][2:0]        host_lane_status;
  logic [3:0][39:0]       host_lane_page;
  logic                   alloc_leader;
  logic                   alloc_issued;
  logic [SLOTS-1:0]       alloc_select;
  logic [SLOTS-1:0]       guest_issued;
  logic [SLOTS-1:0]       host_issued;
  logic [SLOTS-1:0]       probe;
  logic [37:0]            probe_line;
  logic                   leaf_valid;
  logic [6:0]             leaf_tag;
  logic                   leaf_fault;
  logic [2:0]             leaf_limit;
  logic                   retire;
  logic [6:0]             head;
  logic                   head_done;
  logic [39:0]            head_page;
  logic [2:0]             head_status;
  logic                   head_first;
  logic                   head_last;
  logic [SLOTS-1:0]       slot_guest;
  logic [SLOTS-1:0]       slot_host;
  logic [SLOTS-1:0]       slot_pending;
  logic [SLOTS-1:0]       slot_held;
  logic [SLOTS-1:0][1:0]  slot_lead;
  logic [SLOTS-1:0][39:0] slot_page;
  logic [SLOTS-1:0][8:0]  slot_sub;
  logic [SLOTS-1:0][4:0]  slot_vf;

  mtt_walker_slots #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_slots (
    .clk             (gated_clk),
    .reset           (reset),
    .alloc_valid     (alloc_valid),
    .alloc_page      (alloc_page),
    .alloc_sub       (alloc_sub),
    .alloc_vf        (alloc_vf),
    .alloc_status    (alloc_status),
    .alloc_lead      (alloc_lead),
    .alloc_first     (alloc_first),
    .alloc_last      (alloc_last),
    .alloc_done      (alloc_done),
    .alloc_issued    (alloc_issued),
    .alloc_select    (alloc_select),
    .slot_room       (slot_room),
    .guest_lane_valid   (guest_lane_valid),
    .guest_lane_context (guest_lane_context),
    .guest_lane_retry   (guest_lane_retry),
    .guest_lane_error   (guest_lane_error),
    .guest_lane_ok      (guest_lane_ok),
    .guest_lane_lead    (guest_lane_lead),
    .guest_lane_page    (guest_lane_page),
    .host_lane_valid    (host_lane_valid),
    .host_lane_context  (host_lane_context),
    .host_lane_retry    (host_lane_retry),
    .host_lane_status   (host_lane_status),
    .host_lane_page     (host_lane_page),
    .guest_issued    (guest_issued),
    .host_issued     (host_issued),
    .probe           (probe),
    .probe_line      (probe_line),
    .leaf_valid      (leaf_valid),
    .leaf_tag        (leaf_tag),
    .leaf_fault      (leaf_fault),
    .leaf_limit      (leaf_limit),
    .retire          (retire),
    .head            (head),
    .head_done       (head_done),
    .head_page       (head_page),
    .head_status     (head_status),
    .head_first      (head_first),
    .head_last       (head_last),
    .slot_guest      (slot_guest),
    .slot_host       (slot_host),
    .slot_pending    (slot_pending),
    .slot_held       (slot_held),
    .slot_lead       (slot_lead),
    .slot_page       (slot_page),
    .slot_sub        (slot_sub),
    .slot_vf         (slot_vf),
    .empty           (slots_empty)
  );

  // LOOKUP ISSUE
  assign alloc_leader = alloc_valid & ~alloc_done & (alloc_lead == 2'd0);

  mtt_walker_issue #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_issue (
    .clk            (gated_clk),
    .reset          (reset),
    .reset_next     (reset_next),
    .head           (head),
    .slot_guest     (slot_guest),
    .slot_host      (slot_host),
    .slot_pending   (slot_pending),
    .slot_held      (slot_held),
    .slot_page      (slot_page),
    .slot_sub       (slot_sub),
    .slot_vf        (slot_vf),
    .guest_issued   (guest_issued),
    .host_issued    (host_issued),
    .probe          (probe),
    .probe_line     (probe_line),
    .alloc_select   (alloc_select),
    .alloc_leader   (alloc_leader),
    .alloc_bank     (alloc_sub[3:2]),
    .alloc_issued   (alloc_issued),
    .leaf_valid     (leaf_valid),
    .leaf_tag       (leaf_tag),
    .leaf_fault     (leaf_fault),
    .leaf_limit     (leaf_limit),
    .leaf_vf        (leaf_vf),
    .leaf_base      (leaf_base),
    .leaf_size      (leaf_size),
    .leaf_port_busy (leaf_port_busy),
    .glk_w_valid    (glk_w_valid),
    .glk_w_ready    (glk_w_ready),
    .glk_w_addr     (glk_w_addr),
    .glk_w_tag      (glk_w_tag),
    .glk_e_valid    (glk_e_valid),
    .glk_e_ready    (glk_e_ready),
    .glk_e_addr     (glk_e_addr),
    .glk_e_tag      (glk_e_tag),
    .hlk_w_valid    (hlk_w_valid),
    .hlk_w_ready    (hlk_w_ready),
    .hlk_w_addr     (hlk_w_addr),
    .hlk_w_tag      (hlk_w_tag),
    .hlk_e_valid    (hlk_e_valid),
    .hlk_e_ready    (hlk_e_ready),
    .hlk_e_addr     (hlk_e_addr),
    .hlk_e_tag      (hlk_e_tag),
    .busy           (issue_busy)
  );

  // RESPONSES
  mtt_walker_response #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_response (
    .clk_free        (clk),
    .reset           (reset),
    .grsp_w_valid    (grsp_w_valid),
    .grsp_w_ready    (grsp_w_ready),
    .grsp_w_tag      (grsp_w_tag),
    .grsp_w_retry    (grsp_w_retry),
    .grsp_w_error    (grsp_w_error),
    .grsp_w_data     (grsp_w_data),
    .grsp_e_valid    (grsp_e_valid),
    .grsp_e_ready    (grsp_e_ready),
    .grsp_e_tag      (grsp_e_tag),
    .grsp_e_retry    (grsp_e_retry),
    .grsp_e_error    (grsp_e_error),
    .grsp_e_data     (grsp_e_data),
    .hrsp_w_valid    (hrsp_w_valid),
    .hrsp_w_ready    (hrsp_w_ready),
    .hrsp_w_tag      (hrsp_w_tag),
    .hrsp_w_retry    (hrsp_w_retry),
    .hrsp_w_error    (hrsp_w_error),
    .hrsp_w_data     (hrsp_w_data),
    .hrsp_e_valid    (hrsp_e_valid),
    .hrsp_e_ready    (hrsp_e_ready),
    .hrsp_e_tag      (hrsp_e_tag),
    .hrsp_e_retry    (hrsp_e_retry),
    .hrsp_e_error    (hrsp_e_error),
    .hrsp_e_data     (hrsp_e_data),
    .slot_guest         (slot_guest),
    .slot_host          (slot_host),
    .slot_lead          (slot_lead),
    .slot_sub           (slot_sub),
    .slot_page          (slot_page),
    .guest_lane_valid   (guest_lane_valid),
    .guest_lane_context (guest_lane_context),
    .guest_lane_retry   (guest_lane_retry),
    .guest_lane_error   (guest_lane_error),
    .guest_lane_ok      (guest_lane_ok),
    .guest_lane_lead    (guest_lane_lead),
    .guest_lane_page    (guest_lane_page),
    .host_lane_valid    (host_lane_valid),
    .host_lane_context  (host_lane_context),
    .host_lane_retry    (host_lane_retry),
    .host_lane_status   (host_lane_status),
    .host_lane_page     (host_lane_page),
    .pending         (response_pending)
  );

  // MERGE
  mtt_walker_merge #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_merge (
    .clk         (gated_clk),
    .reset       (reset),
    .reset_next  (reset_next),
    .record_push (record_push),
    .record_data (record_data),
    .record_room (record_room),
    .head_done   (head_done),
    .head_page   (head_page),
    .head_status (head_status),
    .head_first  (head_first),
    .head_last   (head_last),
    .retire      (retire),
    .run_valid   (run_valid),
    .run_ready   (run_ready),
    .run_data    (run_data),
    .busy        (merge_busy)
  );

  assign scan_out = 8'd0;

endmodule
