// Slot ring: page slots allocated and retired in request order.
module mtt_walker_slots
  import mtt_pkg::*;
#(
  parameter  int unsigned WALK_CONTEXTS = 16,
  localparam int unsigned SLOTS = 4 * WALK_CONTEXTS
) (
  input  logic                   clk,
  input  logic                   reset,

  // ALLOCATION
  input  logic                   alloc_valid,
  input  logic [39:0]            alloc_page,
  input  logic [8:0]             alloc_sub,
  input  logic [4:0]             alloc_vf,
  input  logic [2:0]             alloc_status,
  input  logic [1:0]             alloc_lead,
  input  logic                   alloc_first,
  input  logic                   alloc_last,
  input  logic                   alloc_done,
  input  logic                   alloc_issued,    // leader taken by the guest pick at allocation
  output logic [SLOTS-1:0]       alloc_select,
  output logic                   slot_room,

  // GUEST LANE EVENTS
  input  logic [3:0]             guest_lane_valid,
  input  logic [3:0][WALK_CONTEXTS-1:0] guest_lane_context,   // one-hot
  input  logic [3:0]             guest_lane_retry,
  input  logic [3:0]             guest_lane_error,
  input  logic [3:0]             guest_lane_ok,
  input  logic [3:0][1:0]        guest_lane_lead,
  input  logic [3:0][39:0]       guest_lane_page,

  // HOST LANE EVENTS
  input  logic [3:0]             host_lane_valid,
  input  logic [3:0][WALK_CONTEXTS-1:0] host_lane_context,
  input  logic [3:0]             host_lane_retry,
  input  logic [3:0][2:0]        host_lane_status,
  input  logic [3:0][39:0]       host_lane_page,

  // ISSUE
  input  logic [SLOTS-1:0]       guest_issued,
  input  logic [SLOTS-1:0]       host_issued,
  input  logic [SLOTS-1:0]       probe,          // host leader in the pick stage, one-hot
  input  logic [37:0]            probe_line,
  input  logic                   leaf_valid,
  input  logic [6:0]             leaf_tag,
  input  logic                   leaf_fault,
  input  logic [2:0]             leaf_limit,

  // RETIRE
  input  logic                   retire,
  output logic [6:0]             head,
  output logic                   head_done,
  output logic [39:0]            head_page,
  output logic [2:0]             head_status,
  output logic                   head_first,
  output logic                   head_last,

  // SLOT STATE
  output logic [SLOTS-1:0]       slot_guest,
  output logic [SLOTS-1:0]       slot_host,
  output logic [SLOTS-1:0]       slot_pending,
  output logic [SLOTS-1:0]       slot_held,      // host leader that must not issue yet
  output logic [SLOTS-1:0][1:0]  slot_lead,
  output logic [SLOTS-1:0][39:0] slot_page,
  output logic [SLOTS-1:0][8:0]  slot_sub,
  output logic [SLOTS-1:0][4:0]  slot_vf,
  output logic                   empty
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] GUEST = 2'd1;   // waiting for the guest entry
  localparam logic [1:0] HOST = 2'd2;    // waiting for the host entry
  localparam logic [1:0] DONE = 2'd3;
  localparam logic [6:0] LAST_SLOT = 7'(SLOTS - 1);

  logic [6:0]             tail;
  logic [6:0]             count;
  logic [SLOTS-1:0]       head_select;   // one-hot copy of head, keeps the decode off the merge path
  logic [SLOTS-1:0]       leaf_select;
  logic                   leaf_held_valid;
  logic [6:0]             leaf_held_tag;
  logic                   leaf_held_fault;
  logic [2:0]             leaf_held_limit;
  logic [SLOTS-1:0]       guest_event;
  logic [SLOTS-1:0]       slot_open;     // host leader whose lookup has not left
  logic [SLOTS-1:0]       slot_first;
  logic [SLOTS-1:0]       slot_follows;  // host page waiting on another slot's lookup
  logic [SLOTS-1:0][3:1]  back_same;     // a slot within three before it, of the same request
  logic [SLOTS-1:0][3:1]  ahead_same;    // a slot within three after it, of the same request
  logic [SLOTS-1:0]       join_next;     // joins the lookup of the probed leader at the next edge
  logic [SLOTS-1:0][1:0]  join_distance;
  logic [SLOTS-1:0][45:0] head_fields;

  // LEAF CHECK
  // The result is held for a cycle before the slots take it, so that a join
  // that lands at the earliest edge of the picked lookup's check is already in
  // the stored leads, and the check reads no join logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_held_valid <= 1'b0;
    end else begin
      leaf_held_valid <= leaf_valid;
    end
  end

  always_ff @(posedge clk) begin
    leaf_held_tag <= leaf_tag;
    leaf_held_fault <= leaf_fault;
    leaf_held_limit <= leaf_limit;
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_decode
    assign leaf_select[j] = leaf_held_valid & (leaf_held_tag == 7'(j));
  end

  // SLOTS
  // Per slot: the page field (guest array page, then guest page, then host
  // page), the sub field (entry index in that page, later the leaf limit of a
  // host leader), and the distance back to the slot that leads its lookup.
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    localparam int unsigned LANE = j % 4;
    localparam int unsigned CONTEXT = j / 4;
    localparam int unsigned BACK1 = (j + SLOTS - 1) % SLOTS;
    localparam int unsigned BACK2 = (j + SLOTS - 2) % SLOTS;
    localparam int unsigned BACK3 = (j + SLOTS - 3) % SLOTS;
    localparam int unsigned AHEAD1 = (j + 1) % SLOTS;
    localparam int unsigned AHEAD2 = (j + 2) % SLOTS;
    localparam int unsigned AHEAD3 = (j + 3) % SLOTS;

    logic [1:0]  state;
    logic        pending;
    logic [1:0]  lead;
    logic [2:0]  status;
    logic        first;
    logic        last;
    logic [39:0] page;
    logic [8:0]  sub;
    logic [4:0]  vf;
    logic        alloc_here;
    logic        alloc_join;
    logic [1:0]  alloc_lead_here;
    logic        retire_here;
    logic        guest_here;
    logic        host_here;
    logic        leaf_lead_hit;
    logic        leaf_target;
    logic        join_follow;
    logic [1:0]  join_follow_distance;
    logic [1:0]  joined_lead;    // the lead after a join at this edge

    assign alloc_here = alloc_valid & (tail == 7'(j));
    assign alloc_select[j] = alloc_here;
    assign retire_here = retire & head_select[j];
    assign guest_here = guest_lane_valid[LANE] & guest_lane_context[LANE][CONTEXT];
    assign guest_event[j] = guest_here;
    assign host_here = host_lane_valid[LANE] & host_lane_context[LANE][CONTEXT];

    // When the splitter stalls inside a guest line, the leader's response may
    // come back before a later page of the line is allocated. That page then
    // leads a lookup of its own instead of waiting for a response that is gone.
    always_comb begin
      case (alloc_lead)
        2'd1: alloc_join = slot_guest[BACK1] & ~guest_event[BACK1];
        2'd2: alloc_join = slot_guest[BACK2] & ~guest_event[BACK2];
        2'd3: alloc_join = slot_guest[BACK3] & ~guest_event[BACK3];
        default: alloc_join = 1'b0;
      endcase
    end

    assign alloc_lead_here = alloc_join ? alloc_lead : 2'd0;

    // A failed leaf check at issue ends the leader and every slot waiting on it.
    always_comb begin
      case (lead)
        2'd0: leaf_lead_hit = leaf_select[j];
        2'd1: leaf_lead_hit = leaf_select[BACK1];
        2'd2: leaf_lead_hit = leaf_select[BACK2];
        default: leaf_lead_hit = leaf_select[BACK3];
      endcase
    end

    assign leaf_target = leaf_lead_hit & leaf_held_fault & (state == HOST);

    always_ff @(posedge clk) begin
      if (reset) begin
        state <= FREE;
        pending <= 1'b0;
      end else if (alloc_here) begin
        state <= alloc_done ? DONE : GUEST;
        pending <= ~alloc_done & ~alloc_join & ~alloc_issued;
      end else if (guest_here) begin
        if (guest_lane_retry[LANE]) begin
          pending <= 1'b1;
        end else if (guest_lane_error[LANE] || !guest_lane_ok[LANE]) begin
          state <= DONE;
        end else begin
          state <= HOST;
          pending <= guest_lane_lead[LANE] == 2'd0;
        end
      end else if (host_here) begin
        if (host_lane_retry[LANE]) begin
          pending <= 1'b1;
        end else begin
          state <= DONE;
        end
      end else if (leaf_target) begin
        state <= DONE;
      end else if (retire_here) begin
        state <= FREE;
      end else if (guest_issued[j] || host_issued[j] || join_next[j]) begin
        pending <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        page <= alloc_page;
        sub <= alloc_sub;
        vf <= alloc_vf;
        status <= alloc_status;
        first <= alloc_first;
        last <= alloc_last;
      end else if (guest_here && !guest_lane_retry[LANE]) begin
        if (guest_lane_error[LANE]) begin
          status <= STATUS_BUS;
        end else if (!guest_lane_ok[LANE]) begin
          status <= STATUS_PAGE;
        end else begin
          page <= guest_lane_page[LANE];
        end
      end else if (host_here && !host_lane_retry[LANE]) begin
        status <= host_lane_status[LANE];
        page <= host_lane_page[LANE];
      end else if (leaf_target) begin
        status <= STATUS_PAGE;
      end else if (leaf_select[j]) begin
        sub[2:0] <= leaf_held_limit;
      end
    end

    // A join never meets another event of the slot, so the lead has its own
    // write and the other fields do not wait for the join.
    always_ff @(posedge clk) begin
      if (alloc_here) begin
        lead <= alloc_lead_here;
      end else if (guest_here && !guest_lane_retry[LANE] && !guest_lane_error[LANE] && guest_lane_ok[LANE]) begin
        lead <= guest_lane_lead[LANE];
      end else if (join_next[j] || join_follow) begin
        lead <= joined_lead;
      end
    end

    assign slot_guest[j] = state == GUEST;
    assign slot_host[j] = state == HOST;
    assign slot_pending[j] = pending;
    assign slot_open[j] = (state == HOST) & pending & (lead == 2'd0);
    assign slot_follows[j] = (state == HOST) & (lead != 2'd0);
    assign slot_first[j] = first;

    // HOST LOOKUP JOIN
    // While a host leader waits in the pick stage, its leaf line is sent to
    // every slot. An open leader up to three slots after it in the same
    // request and on the same line joins its lookup, with the pages that
    // follow it, when they all stay within three slots of it. The join is
    // registered and lands at the next edge, at least a cycle before the
    // picked lookup's leaf check reaches the slots.
    logic        same_line;
    logic [3:1]  near_line;      // low line bits equal to those of the slot d before
    logic [3:1]  joinable;
    logic [1:0]  reach;          // farthest page that follows this leader

    assign back_same[j][1] = ~first & ~head_select[j];
    assign back_same[j][2] = back_same[j][1] & ~slot_first[BACK1] & ~head_select[BACK1];
    assign back_same[j][3] = back_same[j][2] & ~slot_first[BACK2] & ~head_select[BACK2];
    assign ahead_same[j][1] = ~slot_first[AHEAD1] & ~head_select[AHEAD1];
    assign ahead_same[j][2] = ahead_same[j][1] & ~slot_first[AHEAD2] & ~head_select[AHEAD2];
    assign ahead_same[j][3] = ahead_same[j][2] & ~slot_first[AHEAD3] & ~head_select[AHEAD3];

    assign same_line = page[39:2] == probe_line;
    assign near_line[1] = page[7:2] == slot_page[BACK1][7:2];
    assign near_line[2] = page[7:2] == slot_page[BACK2][7:2];
    assign near_line[3] = page[7:2] == slot_page[BACK3][7:2];

    always_comb begin
      reach = 2'd0;
      if (slot_follows[AHEAD1] && slot_lead[AHEAD1] == 2'd1) reach = 2'd1;
      if (slot_follows[AHEAD2] && slot_lead[AHEAD2] == 2'd2) reach = 2'd2;
      if (slot_follows[AHEAD3] && slot_lead[AHEAD3] == 2'd3) reach = 2'd3;
    end

    assign joinable[1] = back_same[j][1] & probe[BACK1] & (reach <= 2'd2);
    assign joinable[2] = back_same[j][2] & probe[BACK2] & (reach <= 2'd1);
    assign joinable[3] = back_same[j][3] & probe[BACK3] & (reach == 2'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        join_next[j] <= 1'b0;
      end else begin
        join_next[j] <= slot_open[j] & ~join_next[j] & same_line & (|joinable);
      end
    end

    always_ff @(posedge clk) begin
      join_distance[j] <= joinable[1] ? 2'd1 : joinable[2] ? 2'd2 : 2'd3;
    end

    // The pages that follow a joining leader move with it.
    always_comb begin
      case (lead)
        2'd1: join_follow = join_next[BACK1];
        2'd2: join_follow = join_next[BACK2];
        default: join_follow = join_next[BACK3];
      endcase
      case (lead)
        2'd1: join_follow_distance = join_distance[BACK1];
        2'd2: join_follow_distance = join_distance[BACK2];
        default: join_follow_distance = join_distance[BACK3];
      endcase
      join_follow = join_follow & slot_follows[j];
      if (join_next[j]) begin
        joined_lead = join_distance[j];
      end else if (join_follow) begin
        joined_lead = lead + join_follow_distance;
      end else begin
        joined_lead = lead;
      end
    end

    // A leader's lookup waits while a later page of its request within three
    // slots has no guest entry, since that page may still join it when it is
    // picked. It also waits while an earlier page within three slots has no
    // guest entry, sits in the pick stage, or leads a lookup not yet issued
    // whose leaf line may be the same, since this leader may join that
    // lookup, and while its own join lands. Equal low line bits stand for the
    // same line here, so a leader on another line rarely waits for nothing,
    // while the probe decides the join on the whole line.
    assign slot_held[j] = (ahead_same[j][1] & slot_guest[AHEAD1])
                        | (ahead_same[j][2] & slot_guest[AHEAD2])
                        | (ahead_same[j][3] & slot_guest[AHEAD3])
                        | (back_same[j][1] & (slot_guest[BACK1] | (near_line[1] & (slot_open[BACK1] | probe[BACK1]))))
                        | (back_same[j][2] & (slot_guest[BACK2] | (near_line[2] & (slot_open[BACK2] | probe[BACK2]))))
                        | (back_same[j][3] & (slot_guest[BACK3] | (near_line[3] & (slot_open[BACK3] | probe[BACK3]))))
                        | join_next[j];
    assign slot_lead[j] = lead;
    assign slot_page[j] = page;
    assign slot_sub[j] = sub;
    assign slot_vf[j] = vf;
    assign head_fields[j] = {state == DONE, page, status, first, last};
  end

  // RING POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 7'd0;
      head_select <= {{(SLOTS - 1){1'b0}}, 1'b1};
      tail <= 7'd0;
      count <= 7'd0;
    end else begin
      if (retire) begin
        head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      end
      if (alloc_valid) begin
        tail <= (tail == LAST_SLOT) ? 7'd0 : tail + 7'd1;
      end
      if (retire) begin
        head <= (head == LAST_SLOT) ? 7'd0 : head + 7'd1;
      end
      count <= count + {6'd0, alloc_valid} - {6'd0, retire};
    end
  end

  assign slot_room = count != 7'(SLOTS);
  assign empty = count == 7'd0;

  // HEAD READ
  logic [45:0] head_read;

  mtt_walker_onehot_mux #(
    .COUNT (SLOTS),
    .WIDTH (46)
  ) u_head_mux (
    .select (head_select),
    .data   (head_fields),
    .out    (head_read)
  );

  assign {head_done, head_page, head_status, head_first, head_last} = head_read;

endmodule
