// Page splitter: cuts a checked request into guest pages, one slot per cycle.
module mtt_walker_split
  import mtt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // CHECKED REQUEST
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [2:0]  req_status,
  input  logic [47:0] req_va,
  input  logic [7:0]  req_tag,
  input  logic [11:0] req_end_offset,
  input  logic [19:0] req_rel_page,
  input  logic [19:0] req_page_count,
  input  logic [39:0] req_array_base,
  input  logic [4:0]  req_vf,

  // SLOT ALLOCATION
  input  logic        slot_room,
  output logic        alloc_valid,
  output logic [39:0] alloc_page,
  output logic [8:0]  alloc_sub,
  output logic [4:0]  alloc_vf,
  output logic [2:0]  alloc_status,
  output logic [1:0]  alloc_lead,
  output logic        alloc_first,
  output logic        alloc_last,
  output logic        alloc_done,

  // REQUEST RECORD
  input  logic        record_room,
  output logic        record_push,
  output logic [67:0] record_data,   // tag, va, end offset

  output logic        busy
);

  logic        split_valid;
  logic [2:0]  split_status;
  logic [47:0] split_va;
  logic [7:0]  split_tag;
  logic [11:0] split_end_offset;
  logic [19:0] split_rel;          // page index inside the region
  logic [19:0] split_remaining;    // pages left after this one
  logic [39:0] split_array_base;
  logic [4:0]  split_vf;
  logic        split_first;
  logic [1:0]  split_index;        // page index inside the request, saturating at 3
  logic        fault;
  logic        last;
  logic        finish;
  logic        load;

  assign fault = split_status != STATUS_OK;
  assign last = fault | (split_remaining == 20'd0);
  assign alloc_valid = split_valid & slot_room & (~split_first | record_room);
  assign finish = alloc_valid & last;
  assign req_ready = ~split_valid | finish;
  assign load = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      split_valid <= 1'b0;
    end else if (load) begin
      split_valid <= 1'b1;
    end else if (finish) begin
      split_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      split_status <= req_status;
      split_va <= req_va;
      split_tag <= req_tag;
      split_end_offset <= req_end_offset;
      split_rel <= req_rel_page;
      split_remaining <= req_page_count;
      split_array_base <= req_array_base;
      split_vf <= req_vf;
      split_first <= 1'b1;
      split_index <= 2'd0;
    end else if (alloc_valid) begin
      split_rel <= split_rel + 20'd1;
      split_remaining <= split_remaining - 20'd1;
      split_first <= 1'b0;
      if (split_index != 2'd3) begin
        split_index <= split_index + 2'd1;
      end
    end
  end

  // GUEST ARRAY POSITION
  // The slot keeps the page of the guest array and the entry index in that
  // page. Pages of the request that share a guest line lead back to the first
  // of them.
  assign alloc_page = split_array_base + {29'd0, split_rel[19:9]};
  assign alloc_sub = split_rel[8:0];
  assign alloc_vf = split_vf;
  assign alloc_status = split_status;
  always_comb begin
    if (fault) begin
      alloc_lead = 2'd0;
    end else if (split_index < split_rel[1:0]) begin
      alloc_lead = split_index;
    end else begin
      alloc_lead = split_rel[1:0];
    end
  end

  assign alloc_first = split_first;
  assign alloc_last = last;
  assign alloc_done = fault;

  assign record_push = alloc_valid & split_first;
  assign record_data = {split_tag, split_va, split_end_offset};

  assign busy = split_valid;

endmodule
