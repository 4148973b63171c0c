// Response handling: guest-line and host-leaf responses become per-lane slot updates.
module mtt_walker_response #(
  parameter  int unsigned WALK_CONTEXTS = 16,
  localparam int unsigned SLOTS = 4 * WALK_CONTEXTS
) (
  input  logic                   clk_free,
  input  logic                   reset,

  // RESPONSE PORTS
  input  logic                   grsp_w_valid,
  output logic                   grsp_w_ready,
  input  logic [6:0]             grsp_w_tag,
  input  logic                   grsp_w_retry,
  input  logic                   grsp_w_error,
  input  logic [255:0]           grsp_w_data,
  input  logic                   grsp_e_valid,
  output logic                   grsp_e_ready,
  input  logic [6:0]             grsp_e_tag,
  input  logic                   grsp_e_retry,
  input  logic                   grsp_e_error,
  input  logic [255:0]           grsp_e_data,
  input  logic                   hrsp_w_valid,
  output logic                   hrsp_w_ready,
  input  logic [6:0]             hrsp_w_tag,
  input  logic                   hrsp_w_retry,
  input  logic                   hrsp_w_error,
  input  logic [255:0]           hrsp_w_data,
  input  logic                   hrsp_e_valid,
  output logic                   hrsp_e_ready,
  input  logic [6:0]             hrsp_e_tag,
  input  logic                   hrsp_e_retry,
  input  logic                   hrsp_e_error,
  input  logic [255:0]           hrsp_e_data,

  // SLOT STATE
  input  logic [SLOTS-1:0]       slot_guest,
  input  logic [SLOTS-1:0]       slot_host,
  input  logic [SLOTS-1:0][1:0]  slot_lead,
  input  logic [SLOTS-1:0][8:0]  slot_sub,
  input  logic [SLOTS-1:0][39:0] slot_page,

  // GUEST LANE EVENTS
  output logic [3:0]             guest_lane_valid,
  output logic [3:0][WALK_CONTEXTS-1:0] guest_lane_context,
  output logic [3:0]             guest_lane_retry,
  output logic [3:0]             guest_lane_error,
  output logic [3:0]             guest_lane_ok,
  output logic [3:0][1:0]        guest_lane_lead,
  output logic [3:0][39:0]       guest_lane_page,

  // HOST LANE EVENTS
  output logic [3:0]             host_lane_valid,
  output logic [3:0][WALK_CONTEXTS-1:0] host_lane_context,
  output logic [3:0]             host_lane_retry,
  output logic [3:0][2:0]        host_lane_status,
  output logic [3:0][39:0]       host_lane_page,

  output logic                   pending
);

  logic [1:0][1:0] held;     // kind, port
  logic [1:0]      east_first;
  logic [1:0][1:0] take;

  logic [1:0][1:0][1:0]       held_lane;
  logic [1:0][1:0][3:0][1:0]  held_distance;
  logic [1:0][1:0][3:0][WALK_CONTEXTS-1:0] held_context;
  logic [1:0][1:0]            held_retry;
  logic [1:0][1:0]            held_error;
  logic [1:0][1:0][3:0]       held_entry_valid;
  logic [1:0][1:0][3:0][39:0] held_entry_page;

  mtt_walker_response_port #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_guest_port (
    .clk              (clk_free),
    .reset            (reset),
    .west_valid       (grsp_w_valid),
    .west_ready       (grsp_w_ready),
    .west_tag         (grsp_w_tag),
    .west_retry       (grsp_w_retry),
    .west_error       (grsp_w_error),
    .west_data        (grsp_w_data),
    .east_valid       (grsp_e_valid),
    .east_ready       (grsp_e_ready),
    .east_tag         (grsp_e_tag),
    .east_retry       (grsp_e_retry),
    .east_error       (grsp_e_error),
    .east_data        (grsp_e_data),
    .held             (held[0]),
    .east_first       (east_first[0]),
    .held_lane        (held_lane[0]),
    .held_distance    (held_distance[0]),
    .held_context     (held_context[0]),
    .held_retry       (held_retry[0]),
    .held_error       (held_error[0]),
    .held_entry_valid (held_entry_valid[0]),
    .held_entry_page  (held_entry_page[0]),
    .take             (take[0])
  );

  mtt_walker_response_port #(
    .WALK_CONTEXTS (WALK_CONTEXTS)
  ) u_host_port (
    .clk              (clk_free),
    .reset            (reset),
    .west_valid       (hrsp_w_valid),
    .west_ready       (hrsp_w_ready),
    .west_tag         (hrsp_w_tag),
    .west_retry       (hrsp_w_retry),
    .west_error       (hrsp_w_error),
    .west_data        (hrsp_w_data),
    .east_valid       (hrsp_e_valid),
    .east_ready       (hrsp_e_ready),
    .east_tag         (hrsp_e_tag),
    .east_retry       (hrsp_e_retry),
    .east_error       (hrsp_e_error),
    .east_data        (hrsp_e_data),
    .held             (held[1]),
    .east_first       (east_first[1]),
    .held_lane        (held_lane[1]),
    .held_distance    (held_distance[1]),
    .held_context     (held_context[1]),
    .held_retry       (held_retry[1]),
    .held_error       (held_error[1]),
    .held_entry_valid (held_entry_valid[1]),
    .held_entry_page  (held_entry_page[1]),
    .take             (take[1])
  );

  assign pending = |held;

  // LANES OF EACH HELD RESPONSE
  logic [1:0][1:0][3:0]       target;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][1:0][3:0]       ok_of;          // host lanes send a status code instead
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][3:0][1:0]       guest_lead_of;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][3:0][1:0]       host_lead_of;   // host responses lead no further lookup
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][1:0][3:0][39:0] page_of;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][3:0][2:0]       guest_status_of;   // guest responses use ok and error
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][3:0][2:0]       host_status_of;

  for (genvar kind = 0; kind < 2; kind++) begin : g_kind
    for (genvar port = 0; port < 2; port++) begin : g_port
      logic [3:0][1:0] lead_of_port;
      logic [3:0][2:0] status_of_port;

      if (kind == 0) begin : g_guest_lead
        assign guest_lead_of[port] = lead_of_port;
        assign guest_status_of[port] = status_of_port;
      end else begin : g_host_lead
        assign host_lead_of[port] = lead_of_port;
        assign host_status_of[port] = status_of_port;
      end

      mtt_walker_response_lanes #(
        .WALK_CONTEXTS (WALK_CONTEXTS),
        .HOST          (kind == 1)
      ) u_lanes (
        .valid        (held[kind][port]),
        .leader_lane    (held_lane[kind][port]),
        .lane_distance  (held_distance[kind][port]),
        .lane_context   (held_context[kind][port]),
        .retry        (held_retry[kind][port]),
        .error        (held_error[kind][port]),
        .entry_valid  (held_entry_valid[kind][port]),
        .entry_page   (held_entry_page[kind][port]),
        .slot_waiting ((kind == 1) ? slot_host : slot_guest),
        .slot_lead    (slot_lead),
        .slot_sub     (slot_sub),
        .slot_page    (slot_page),
        .lane_target  (target[kind][port]),
        .lane_ok      (ok_of[kind][port]),
        .lane_lead    (lead_of_port),
        .lane_page    (page_of[kind][port]),
        .lane_status  (status_of_port)
      );
    end

    // TAKE
    // One response of each kind is taken per cycle, the older one first. The
    // choice depends on registers only, so it stays off the slot update path.
    logic [3:0] from_east;

    assign take[kind][0] = held[kind][0] & (~east_first[kind] | ~held[kind][1]);
    assign take[kind][1] = held[kind][1] & ~take[kind][0];
    assign from_east = target[kind][1] & {4{take[kind][1]}};

    if (kind == 0) begin : g_guest_out
      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic side;
        assign side = from_east[lane];
        assign guest_lane_valid[lane] = (target[0][0][lane] & take[0][0]) | from_east[lane];
        assign guest_lane_context[lane] = held_context[0][side][lane];
        assign guest_lane_retry[lane] = held_retry[0][side];
        assign guest_lane_error[lane] = held_error[0][side];
        assign guest_lane_ok[lane] = ok_of[0][side][lane];
        assign guest_lane_lead[lane] = guest_lead_of[side][lane];
        assign guest_lane_page[lane] = page_of[0][side][lane];
      end
    end else begin : g_host_out
      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic side;
        assign side = from_east[lane];
        assign host_lane_valid[lane] = (target[1][0][lane] & take[1][0]) | from_east[lane];
        assign host_lane_context[lane] = held_context[1][side][lane];
        assign host_lane_retry[lane] = held_retry[1][side];
        assign host_lane_status[lane] = host_status_of[side][lane];
        assign host_lane_page[lane] = page_of[1][side][lane];
      end
    end
  end

endmodule
