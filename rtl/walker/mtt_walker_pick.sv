// Oldest-first pick over the slot ring, counted from the head slot.
module mtt_walker_pick #(
  parameter int unsigned SLOTS = 64
) (
  input  logic [SLOTS-1:0] request,
  input  logic [6:0]       head,
  output logic [SLOTS-1:0] grant,
  output logic             any
);

  logic [SLOTS-1:0] from_head;
  logic [SLOTS-1:0] upper;

  // Lowest set bit, with a parallel prefix OR to keep the depth logarithmic
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int unsigned stride = 1; stride < SLOTS; stride = stride * 2) begin
      below = below | (below << stride);
    end
    return vector & ~below;
  endfunction

  always_comb begin
    for (int unsigned j = 0; j < SLOTS; j++) begin
      from_head[j] = 7'(j) >= head;
    end
  end

  assign upper = request & from_head;
  assign grant = (|upper) ? lowest(upper) : lowest(request);
  assign any = |request;

endmodule
