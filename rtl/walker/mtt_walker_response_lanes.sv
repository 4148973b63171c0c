// One held response turned into per-lane slot events (a slot lane is slot index mod 4).
module mtt_walker_response_lanes #(
  parameter  int unsigned WALK_CONTEXTS = 16,
  parameter  bit          HOST = 1'b0,    // 0 guest-line response, 1 host-leaf response
  localparam int unsigned SLOTS = 4 * WALK_CONTEXTS
) (
  input  logic                   valid,
  input  logic [1:0]             leader_lane,    // tag[1:0]
  input  logic [3:0][1:0]        lane_distance,  // slots after the leader
  input  logic [3:0][WALK_CONTEXTS-1:0] lane_context,   // candidate slot's context, one-hot
  input  logic                   retry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   error,          // read by the host variant only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]             entry_valid,
  input  logic [3:0][39:0]       entry_page,

  // SLOT STATE
  input  logic [SLOTS-1:0]       slot_waiting,   // waiting for this kind of entry
  input  logic [SLOTS-1:0][1:0]  slot_lead,
  input  logic [SLOTS-1:0][8:0]  slot_sub,
  input  logic [SLOTS-1:0][39:0] slot_page,

  // LANE EVENTS
  output logic [3:0]             lane_target,
  output logic [3:0]             lane_ok,        // entry valid and inside the leaf table
  output logic [3:0][1:0]        lane_lead,      // host lookup leader, guest responses only
  output logic [3:0][39:0]       lane_page,
  output logic [3:0][2:0]        lane_status     // slot status code, host responses only
);

  // CANDIDATE SLOTS
  // Each lane reads the one slot that can be a target.
  logic [3:0]      cand_waiting;
  logic [3:0][1:0] cand_lead;
  logic [3:0][2:0] cand_sub;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0] cand_page;      // host entry index, host variant only
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    logic [WALK_CONTEXTS-1:0][7:0] fields;
    logic [7:0]                    read;

    for (genvar c = 0; c < WALK_CONTEXTS; c++) begin : g_context
      assign fields[c] = {slot_waiting[c * 4 + lane], slot_lead[c * 4 + lane],
                          slot_sub[c * 4 + lane][2:0], slot_page[c * 4 + lane][1:0]};
    end

    mtt_walker_onehot_mux #(
      .COUNT (WALK_CONTEXTS),
      .WIDTH (8)
    ) u_read (
      .select (lane_context[lane]),
      .data   (fields),
      .out    (read)
    );

    assign {cand_waiting[lane], cand_lead[lane], cand_sub[lane], cand_page[lane]} = read;

    // A retry only re-queues the leader.
    assign lane_target[lane] = valid & (retry ? (lane_distance[lane] == 2'd0)
                                              : (cand_waiting[lane] & (cand_lead[lane] == lane_distance[lane])));
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] leader_sub;          // the limit bit is used by the host variant only
  /* verilator lint_on UNUSEDSIGNAL */

  assign leader_sub = cand_sub[leader_lane];

  if (!HOST) begin : g_guest
    // Pages of one guest lookup hold consecutive entries of the line starting
    // at the leader's entry, and entry order is page order. Host sharing is
    // found in entry order: an entry leads back to the first valid entry of
    // the group that falls in the same host leaf line.
    logic [3:0][3:0] same_leaf;
    logic [3:0][1:0] entry_lead;

    always_comb begin
      for (int unsigned e = 0; e < 4; e++) begin
        for (int unsigned earlier = 0; earlier < 4; earlier++) begin
          same_leaf[e][earlier] = (earlier < e) && entry_valid[earlier]
                                  && (2'(earlier) >= leader_sub[1:0])
                                  && (entry_page[e][39:2] == entry_page[earlier][39:2]);
        end
        entry_lead[e] = 2'd0;
        for (int unsigned earlier = 4; earlier > 0; earlier--) begin
          if (same_leaf[e][earlier - 1]) begin
            entry_lead[e] = 2'(e - (earlier - 1));
          end
        end
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [1:0] entry;
      assign entry = leader_sub[1:0] + lane_distance[lane];
      assign lane_page[lane] = entry_page[entry];
      assign lane_ok[lane] = entry_valid[entry];
      assign lane_lead[lane] = entry_lead[entry];
      assign lane_status[lane] = 3'd0;
    end
  end else begin : g_host
    logic [3:0][40:0] entry_fields;

    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign entry_fields[e] = {entry_valid[e], entry_page[e]};
    end

    // The leader was checked against the leaf table size at issue. A follower
    // whose leader sits in the table's last line is checked here with the
    // limit the leader keeps in its sub field. The status code is written
    // whole into the slot: 7 or 5 for a bus error (7 where the selected entry
    // reads as valid; the merge stage sends both as 5), 4 for a page fault and
    // 0 otherwise. The entry's one-hot select, fault and status are kept
    // through synthesis as ECO taps. Bit 1 takes the entry's validity so that
    // it is a net of its own: with bits 1 and 0 both equal to the bus error,
    // synthesis shared their logic in every slot, and write protection, which
    // sets bit 1 alone, needed a new cell in each of the 32 slots (Tongariro-MTT
    // specification, ECO readiness; runs: Closure pass, ninth pass).
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [1:0]            entry;
      (* keep *) logic [3:0] entry_select;   // one-hot
      logic [40:0]           entry_read;
      logic                  ok;
      (* keep *) logic       fault;          // bus error or page fault
      (* keep *) logic [2:0] status;

      assign entry = cand_page[lane];
      assign entry_select = 4'b0001 << entry;

      mtt_walker_onehot_mux #(
        .COUNT (4),
        .WIDTH (41)
      ) u_entry_mux (
        .select (entry_select),
        .data   (entry_fields),
        .out    (entry_read)
      );

      assign ok = entry_read[40] & ~((lane_distance[lane] != 2'd0) & leader_sub[2] & (entry >= leader_sub[1:0]));
      assign fault = error | ~ok;
      assign status = {fault, error & ok, error};
      assign lane_page[lane] = entry_read[39:0];
      assign lane_ok[lane] = ok;
      assign lane_lead[lane] = 2'd0;
      assign lane_status[lane] = status;
    end
  end

endmodule
