// Join stage: pages of a guest-line response join a host-leaf lookup led by
// one of the three slots before the response's leader.
//
// A guest-line response writes its pages into their slots in the cycle it is
// taken (T), sharing host lookups within its own four entries. Pages in the
// same host leaf line as an earlier page of the request, led by a slot of an
// earlier guest line, are found here over the next two cycles, from registers:
//   T+1  the response's lanes, their leads and their page lines are held; the
//        three slots before the leader are read and compared;
//   T+2  each page of a joining group takes the earlier slot as its leader
//        (lead set, pending cleared) in the slot ring.
// A group is a host leader written at T and the pages that lead back to it.
// It joins only as a whole, when every page of it lies within three slots of
// the earlier leader, so no page is left leading back to a slot that no longer
// leads. The slot ring keeps the earlier leader and the group's leaders from
// issuing during T+1 and T+2 (slot_fresh, slot_held), so neither lookup has
// left when the join lands. Splitting the work over two cycles keeps the
// earlier-slot read off the response's lane target path into the slots'
// clock gate enables (runs: Closure pass, fourteenth pass).
module mtt_walker_join #(
  parameter  int unsigned WALK_CONTEXTS = 16,
  localparam int unsigned SLOTS = 4 * WALK_CONTEXTS
) (
  input  logic                   clk,
  input  logic                   reset,

  // GUEST LANE EVENTS OF THE RESPONSE TAKEN (T)
  input  logic [3:0]             guest_lane_valid,
  input  logic [3:0]             guest_lane_retry,
  input  logic [3:0]             guest_lane_error,
  input  logic [3:0]             guest_lane_ok,
  input  logic [3:0][1:0]        guest_lane_lead,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][39:0]       guest_lane_page,   // the line, page[39:2], is read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             guest_taken_leader,
  input  logic [3:0][1:0]        guest_taken_distance,
  input  logic [3:0][WALK_CONTEXTS-1:0] guest_taken_context,

  // SLOT STATE (T+1)
  input  logic [SLOTS-1:0]       slot_open,
  input  logic [SLOTS-1:0]       slot_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOTS-1:0][39:0] slot_page,         // the line, page[39:2], is read
  /* verilator lint_on UNUSEDSIGNAL */

  // JOIN (T+2), per lane of the slots written at T
  output logic [3:0]             join_lane,
  output logic [3:0][1:0]        join_lead
);

  // T: THE RESPONSE'S LANES
  logic                          held_valid;
  logic [3:0]                    held_host;      // the lane's slot became a host page
  logic [3:0][1:0]               held_lead;
  logic [3:0][37:0]              held_line;
  logic [1:0]                    held_leader;
  logic [3:0][1:0]               held_distance;
  logic [3:0][WALK_CONTEXTS-1:0] held_context;
  logic [3:0]                    lane_host;

  assign lane_host = guest_lane_valid & ~guest_lane_retry & ~guest_lane_error & guest_lane_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= |lane_host;
    end
  end

  always_ff @(posedge clk) begin
    if (|lane_host) begin
      held_host <= lane_host;
      held_lead <= guest_lane_lead;
      held_leader <= guest_taken_leader;
      held_distance <= guest_taken_distance;
      held_context <= guest_taken_context;
      for (int unsigned lane = 0; lane < 4; lane++) begin
        held_line[lane] <= guest_lane_page[lane][39:2];
      end
    end
  end

  // T+1: THE RESPONSE'S LEADER AND THE THREE SLOTS BEFORE IT
  // Lane l's candidate is a slot of the response; the slot four before it
  // lies (leader - l) mod 4 slots before the leader, or is the leader itself
  // less four (distance 0, not read).
  logic [3:0]       cand_first;
  logic [3:0]       prior_open;
  logic [3:0]       prior_first;
  logic [3:0][37:0] prior_line;
  logic [3:0][1:0]  prior_back;
  logic [3:0]       prior_usable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    logic [WALK_CONTEXTS-1:0]       first_column;
    logic [WALK_CONTEXTS-1:0]       prior_context;
    logic [WALK_CONTEXTS-1:0][39:0] fields;
    logic [39:0]                    read;

    for (genvar c = 0; c < WALK_CONTEXTS; c++) begin : g_context
      assign first_column[c] = slot_first[c * 4 + lane];
      assign fields[c] = {slot_open[c * 4 + lane], slot_first[c * 4 + lane], slot_page[c * 4 + lane][39:2]};
    end

    assign cand_first[lane] = |(first_column & held_context[lane]);
    assign prior_context = {held_context[lane][0], held_context[lane][WALK_CONTEXTS-1:1]};

    mtt_walker_onehot_mux #(
      .COUNT (WALK_CONTEXTS),
      .WIDTH (40)
    ) u_prior_read (
      .select (prior_context),
      .data   (fields),
      .out    (read)
    );

    assign {prior_open[lane], prior_first[lane], prior_line[lane]} = read;
    assign prior_back[lane] = 2'(held_leader - 2'(lane));
  end

  // An earlier slot belongs to the request when neither the leader nor any
  // slot between them is a first page.
  always_comb begin
    for (int unsigned lane = 0; lane < 4; lane++) begin
      prior_usable[lane] = prior_open[lane] & (prior_back[lane] != 2'd0) & ~cand_first[held_leader];
      for (int unsigned between = 0; between < 4; between++) begin
        if ((prior_back[between] != 2'd0) && (prior_back[between] < prior_back[lane]) && prior_first[between]) begin
          prior_usable[lane] = 1'b0;
        end
      end
    end
  end

  // GROUPS
  // A lane's leader lane is its own lane less its lead. Each leader's group
  // spans up to its farthest page.
  logic [3:0][1:0] leader_of;
  logic [3:0][1:0] reach;          // farthest distance in the group of a leader lane
  logic [3:0]      group_joins;
  logic [3:0][1:0] group_back;

  always_comb begin
    for (int unsigned lane = 0; lane < 4; lane++) begin
      leader_of[lane] = 2'(2'(lane) - held_lead[lane]);
    end
    for (int unsigned leader = 0; leader < 4; leader++) begin
      reach[leader] = held_distance[leader];
      for (int unsigned lane = 0; lane < 4; lane++) begin
        if (held_host[lane] && (leader_of[lane] == 2'(leader)) && (held_distance[lane] > reach[leader])) begin
          reach[leader] = held_distance[lane];
        end
      end
    end
    for (int unsigned leader = 0; leader < 4; leader++) begin
      group_joins[leader] = 1'b0;
      group_back[leader] = 2'd0;
      for (int unsigned prior = 4; prior > 0; prior--) begin
        if (prior_usable[prior - 1] && held_host[leader] && (held_lead[leader] == 2'd0)
            && ({1'b0, reach[leader]} + {1'b0, prior_back[prior - 1]} <= 3'd3)
            && (held_line[leader] == prior_line[prior - 1])) begin
          group_joins[leader] = 1'b1;
          group_back[leader] = prior_back[prior - 1];
        end
      end
    end
  end

  // T+2: THE JOIN
  always_ff @(posedge clk) begin
    if (reset) begin
      join_lane <= 4'd0;
    end else begin
      for (int unsigned lane = 0; lane < 4; lane++) begin
        join_lane[lane] <= held_valid & held_host[lane] & group_joins[leader_of[lane]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int unsigned lane = 0; lane < 4; lane++) begin
      join_lead[lane] <= held_distance[lane] + group_back[leader_of[lane]];
    end
  end

endmodule
