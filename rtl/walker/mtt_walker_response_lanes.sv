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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOTS-1:0]       slot_open,      // read by the guest variant only
  input  logic [SLOTS-1:0]       slot_first,
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic [3:0]      cand_first;     // guest variant only
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0] cand_page;      // host entry index, host variant only
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    logic [WALK_CONTEXTS-1:0][8:0] fields;
    logic [8:0]                    read;

    for (genvar c = 0; c < WALK_CONTEXTS; c++) begin : g_context
      assign fields[c] = {slot_waiting[c * 4 + lane], slot_lead[c * 4 + lane], slot_first[c * 4 + lane],
                          slot_sub[c * 4 + lane][2:0], slot_page[c * 4 + lane][1:0]};
    end

    mtt_walker_onehot_mux #(
      .COUNT (WALK_CONTEXTS),
      .WIDTH (9)
    ) u_read (
      .select (lane_context[lane]),
      .data   (fields),
      .out    (read)
    );

    assign {cand_waiting[lane], cand_lead[lane], cand_first[lane], cand_sub[lane], cand_page[lane]} = read;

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
    // at the leader's entry, and entry order is page order. An entry joins the
    // host lookup of one of the three slots before the leader when that slot
    // belongs to the request, leads a host lookup that has not left, and its
    // page falls in the same host leaf line. Otherwise it leads back to the
    // first valid entry of the group in the same host leaf line that joined
    // no earlier slot, or leads a lookup of its own.

    // EARLIER SLOTS
    // Lane l holds the slot four before its candidate, which lies
    // (leader_lane - l) mod 4 slots before the leader.
    logic [3:0]       prior_open;
    logic [3:0]       prior_first;
    logic [3:0][37:0] prior_line;
    logic [3:0][1:0]  prior_back;
    logic [3:0]       prior_usable;

    for (genvar lane = 0; lane < 4; lane++) begin : g_prior
      logic [WALK_CONTEXTS-1:0]       prior_context;
      logic [WALK_CONTEXTS-1:0][39:0] fields;
      logic [39:0]                    read;

      assign prior_context = {lane_context[lane][0], lane_context[lane][WALK_CONTEXTS-1:1]};

      for (genvar c = 0; c < WALK_CONTEXTS; c++) begin : g_context
        assign fields[c] = {slot_open[c * 4 + lane], slot_first[c * 4 + lane], slot_page[c * 4 + lane][39:2]};
      end

      mtt_walker_onehot_mux #(
        .COUNT (WALK_CONTEXTS),
        .WIDTH (40)
      ) u_prior_read (
        .select (prior_context),
        .data   (fields),
        .out    (read)
      );

      assign {prior_open[lane], prior_first[lane], prior_line[lane]} = read;
      assign prior_back[lane] = 2'(leader_lane - 2'(lane));
    end

    // A slot before the leader belongs to the request when neither the
    // leader nor any slot between them is a first page.
    always_comb begin
      for (int unsigned lane = 0; lane < 4; lane++) begin
        prior_usable[lane] = prior_open[lane] & (prior_back[lane] != 2'd0) & ~cand_first[leader_lane];
        for (int unsigned between = 0; between < 4; between++) begin
          if ((prior_back[between] != 2'd0) && (prior_back[between] < prior_back[lane]) && prior_first[between]) begin
            prior_usable[lane] = 1'b0;
          end
        end
      end
    end

    // ENTRY LEADS
    logic [3:0][3:0] joins_prior;   // entry, lane of the earlier slot
    logic [3:0]      joined;
    logic [3:0][1:0] joined_lead;
    logic [3:0][3:0] same_leaf;
    logic [3:0][1:0] entry_lead;

    always_comb begin
      for (int unsigned e = 0; e < 4; e++) begin
        for (int unsigned lane = 0; lane < 4; lane++) begin
          joins_prior[e][lane] = prior_usable[lane] && entry_valid[e] && (2'(e) >= leader_sub[1:0])
                                 && ({1'b0, 2'(e) - leader_sub[1:0]} + {1'b0, prior_back[lane]} <= 3'd3)
                                 && (entry_page[e][39:2] == prior_line[lane]);
        end
        joined[e] = |joins_prior[e];
        joined_lead[e] = 2'd0;
        for (int unsigned lane = 4; lane > 0; lane--) begin
          if (joins_prior[e][lane - 1]) begin
            joined_lead[e] = 2'(e) - leader_sub[1:0] + prior_back[lane - 1];
          end
        end
      end

      for (int unsigned e = 0; e < 4; e++) begin
        for (int unsigned earlier = 0; earlier < 4; earlier++) begin
          same_leaf[e][earlier] = (earlier < e) && entry_valid[earlier] && !joined[earlier]
                                  && (2'(earlier) >= leader_sub[1:0])
                                  && (entry_page[e][39:2] == entry_page[earlier][39:2]);
        end
        entry_lead[e] = 2'd0;
        for (int unsigned earlier = 4; earlier > 0; earlier--) begin
          if (same_leaf[e][earlier - 1]) begin
            entry_lead[e] = 2'(e - (earlier - 1));
          end
        end
        if (joined[e]) begin
          entry_lead[e] = joined_lead[e];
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
