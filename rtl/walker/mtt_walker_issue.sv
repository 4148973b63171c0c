// Lookup issue: one guest-line and one host-leaf lookup per cycle toward the side of their bank.
module mtt_walker_issue #(
  parameter  int unsigned WALK_CONTEXTS = 16,
  localparam int unsigned SLOTS = 4 * WALK_CONTEXTS
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_next,

  // SLOT STATE
  input  logic [6:0]             head,
  input  logic [SLOTS-1:0]       slot_guest,
  input  logic [SLOTS-1:0]       slot_host,
  input  logic [SLOTS-1:0]       slot_pending,
  input  logic [SLOTS-1:0]       slot_held,
  input  logic [SLOTS-1:0][39:0] slot_page,
  input  logic [SLOTS-1:0][8:0]  slot_sub,
  input  logic [SLOTS-1:0][4:0]  slot_vf,
  output logic [SLOTS-1:0]       guest_issued,
  output logic [SLOTS-1:0]       host_issued,
  output logic [SLOTS-1:0]       probe,          // host leader in the pick stage, one-hot
  output logic [37:0]            probe_line,     // its leaf line

  // ALLOCATION
  input  logic [SLOTS-1:0]       alloc_select,
  input  logic                   alloc_leader,
  input  logic [1:0]             alloc_bank,
  output logic                   alloc_issued,

  // LEAF CHECK RESULT
  output logic                   leaf_valid,
  output logic [6:0]             leaf_tag,
  output logic                   leaf_fault,
  output logic [2:0]             leaf_limit,

  // VF TABLE READ
  output logic [4:0]             leaf_vf,
  input  logic [39:0]            leaf_base,
  input  logic [31:0]            leaf_size,
  input  logic                   leaf_port_busy,

  // LOOKUP PORTS
  output logic                   glk_w_valid,
  input  logic                   glk_w_ready,
  output logic [46:0]            glk_w_addr,
  output logic [6:0]             glk_w_tag,
  output logic                   glk_e_valid,
  input  logic                   glk_e_ready,
  output logic [46:0]            glk_e_addr,
  output logic [6:0]             glk_e_tag,
  output logic                   hlk_w_valid,
  input  logic                   hlk_w_ready,
  output logic [46:0]            hlk_w_addr,
  output logic [6:0]             hlk_w_tag,
  output logic                   hlk_e_valid,
  input  logic                   hlk_e_ready,
  output logic [46:0]            hlk_e_addr,
  output logic [6:0]             hlk_e_tag,

  output logic                   busy
);

  // Slot index of a one-hot grant
  function automatic logic [6:0] encode(input logic [SLOTS-1:0] onehot);
    logic [6:0] index;
    index = 7'd0;
    for (int unsigned j = 0; j < SLOTS; j++) begin
      index = index | ({7{onehot[j]}} & 7'(j));
    end
    return index;
  endfunction

  logic        guest_w_room;
  logic        guest_e_room;
  logic        host_w_room;
  logic        host_e_room;
  logic        guest_w_busy;
  logic        guest_e_busy;
  logic        host_w_busy;
  logic        host_e_busy;

  logic [SLOTS-1:0] side_of;
  logic [SLOTS-1:0] bank_low_of;
  logic [SLOTS-1:0] bank_high_of;

  // HOST PICK STAGE
  logic             pick_valid;
  logic [SLOTS-1:0] pick_grant;
  logic [1:0]       pick_bank;
  logic             pick_load;

  // GUEST PICK
  // The oldest waiting leader is picked whose side queue has room and whose
  // bank differs from the host pick of the previous cycle, the host lookup
  // that reaches the bank together with this one.
  logic [SLOTS-1:0] guest_request;
  logic [SLOTS-1:0] guest_grant;
  logic             guest_any;
  logic             guest_valid;
  logic [SLOTS-1:0] guest_select;
  logic             guest_side;
  logic             guest_free;
  logic             guest_advance;
  logic             guest_load;
  logic             bypass;

  for (genvar j = 0; j < SLOTS; j++) begin : g_guest_request
    assign side_of[j] = slot_sub[j][2];
    assign guest_request[j] = slot_guest[j] & slot_pending[j]
                              & (slot_sub[j][2] ? guest_e_room : guest_w_room)
                              & ~(pick_valid & (slot_sub[j][3:2] == pick_bank));
  end

  mtt_walker_pick #(
    .SLOTS (SLOTS)
  ) u_guest_pick (
    .request (guest_request),
    .head    (head),
    .grant   (guest_grant),
    .any     (guest_any)
  );

  // A leader allocated while no other guest lookup waits goes straight into
  // the pick stage, so a request on an idle walker loses no cycle here.
  assign guest_advance = guest_valid & (guest_side ? guest_e_room : guest_w_room);
  assign guest_free = ~guest_valid | guest_advance;
  assign bypass = guest_free & ~guest_any & alloc_leader
                  & (alloc_bank[0] ? guest_e_room : guest_w_room)
                  & ~(pick_valid & (alloc_bank == pick_bank));
  assign guest_load = guest_free & guest_any;
  assign guest_issued = guest_load ? guest_grant : '0;
  assign alloc_issued = bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      guest_valid <= 1'b0;
    end else if (guest_free) begin
      guest_valid <= guest_any | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (guest_load) begin
      guest_select <= guest_grant;
      guest_side <= |(guest_grant & side_of);
    end else if (bypass) begin
      guest_select <= alloc_select;
      guest_side <= alloc_bank[0];
    end
  end

  // GUEST LOOKUP
  logic [SLOTS-1:0][46:0] guest_line_of;
  logic [46:0]            guest_line;
  logic [6:0]             guest_tag;

  for (genvar j = 0; j < SLOTS; j++) begin : g_guest_line
    assign guest_line_of[j] = {slot_page[j], slot_sub[j][8:2]};
  end

  mtt_walker_onehot_mux #(
    .COUNT (SLOTS),
    .WIDTH (47)
  ) u_guest_line_mux (
    .select (guest_select),
    .data   (guest_line_of),
    .out    (guest_line)
  );

  assign guest_tag = encode(guest_select);

  mtt_walker_out_queue #(
    .WIDTH (54)
  ) u_glk_w (
    .clk       (clk),
    .reset     (reset),
    .reset_next (reset_next),
    .push      (guest_advance & ~guest_side),
    .push_data ({guest_line, guest_tag}),
    .can_push  (guest_w_room),
    .out_valid (glk_w_valid),
    .out_ready (glk_w_ready),
    .out_data  ({glk_w_addr, glk_w_tag}),
    .busy      (guest_w_busy)
  );

  mtt_walker_out_queue #(
    .WIDTH (54)
  ) u_glk_e (
    .clk       (clk),
    .reset     (reset),
    .reset_next (reset_next),
    .push      (guest_advance & guest_side),
    .push_data ({guest_line, guest_tag}),
    .can_push  (guest_e_room),
    .out_valid (glk_e_valid),
    .out_ready (glk_e_ready),
    .out_data  ({glk_e_addr, glk_e_tag}),
    .busy      (guest_e_busy)
  );

  // HOST PICK
  // The host leaf bank is guest page bits [3:2], known before the leaf
  // address is formed.
  logic [SLOTS-1:0]      host_request;
  logic [SLOTS-1:0]      host_grant;
  logic                  host_any;
  logic                  read_valid;
  logic                  read_load;
  logic                  read_advance;

  for (genvar j = 0; j < SLOTS; j++) begin : g_host_request
    assign host_request[j] = slot_host[j] & slot_pending[j] & ~slot_held[j];
    assign bank_low_of[j] = slot_page[j][2];
    assign bank_high_of[j] = slot_page[j][3];
  end

  mtt_walker_pick #(
    .SLOTS (SLOTS)
  ) u_host_pick (
    .request (host_request),
    .head    (head),
    .grant   (host_grant),
    .any     (host_any)
  );

  assign read_load = pick_valid & (~read_valid | read_advance) & ~leaf_port_busy;
  assign pick_load = host_any & (~pick_valid | read_load);
  assign host_issued = pick_load ? host_grant : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else if (~pick_valid | read_load) begin
      pick_valid <= host_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_grant <= host_grant;
      pick_bank <= {|(host_grant & bank_high_of), |(host_grant & bank_low_of)};
    end
  end

  // HOST READ STAGE
  // The picked slot's guest page and the VF's leaf table are read into
  // registers, the leaf address is formed from them in the next cycle.
  logic [SLOTS-1:0][44:0] host_fields_of;
  logic [44:0]            host_fields;
  logic [6:0]             read_tag;
  logic [39:0]            read_page;    // guest page
  logic [39:0]            read_base;
  logic [31:0]            read_size;

  for (genvar j = 0; j < SLOTS; j++) begin : g_host_fields
    assign host_fields_of[j] = {slot_page[j], slot_vf[j]};
  end

  mtt_walker_onehot_mux #(
    .COUNT (SLOTS),
    .WIDTH (45)
  ) u_host_fields_mux (
    .select (pick_grant),
    .data   (host_fields_of),
    .out    (host_fields)
  );

  assign leaf_vf = host_fields[4:0];
  assign probe = pick_valid ? pick_grant : '0;
  assign probe_line = host_fields[44:7];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (~read_valid | read_advance) begin
      read_valid <= read_load;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_tag <= encode(pick_grant);
      read_page <= host_fields[44:5];
      read_base <= leaf_base;
      read_size <= leaf_size;
    end
  end

  // LEAF ADDRESS AND SIZE CHECK
  // The host leaf line is leaf_base * 128 + page / 4. A leader in the last
  // line of the table passes the table size on to its followers.
  logic [46:0] host_line;
  logic        host_side;
  logic        beyond;
  logic        edge_line;

  assign host_line = {read_base + {9'd0, read_page[39:9]}, read_page[8:2]};
  assign host_side = read_page[2];
  assign beyond = (|read_page[39:32]) | (read_page[31:0] >= read_size);
  assign edge_line = (read_page[39:32] == 8'd0) & (read_page[31:2] == read_size[31:2]);
  assign read_advance = read_valid & (host_side ? host_e_room : host_w_room);

  assign leaf_valid = read_advance;
  assign leaf_tag = read_tag;
  assign leaf_fault = beyond;
  assign leaf_limit = {edge_line, read_size[1:0]};

  mtt_walker_out_queue #(
    .WIDTH (54)
  ) u_hlk_w (
    .clk       (clk),
    .reset     (reset),
    .reset_next (reset_next),
    .push      (read_advance & ~beyond & ~host_side),
    .push_data ({host_line, read_tag}),
    .can_push  (host_w_room),
    .out_valid (hlk_w_valid),
    .out_ready (hlk_w_ready),
    .out_data  ({hlk_w_addr, hlk_w_tag}),
    .busy      (host_w_busy)
  );

  mtt_walker_out_queue #(
    .WIDTH (54)
  ) u_hlk_e (
    .clk       (clk),
    .reset     (reset),
    .reset_next (reset_next),
    .push      (read_advance & ~beyond & host_side),
    .push_data ({host_line, read_tag}),
    .can_push  (host_e_room),
    .out_valid (hlk_e_valid),
    .out_ready (hlk_e_ready),
    .out_data  ({hlk_e_addr, hlk_e_tag}),
    .busy      (host_e_busy)
  );

  assign busy = guest_valid | pick_valid | read_valid | guest_w_busy | guest_e_busy | host_w_busy | host_e_busy;

endmodule
