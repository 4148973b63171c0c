// Two-entry output queue whose head entry is the port register.
module mtt_walker_out_queue #(
  parameter int unsigned WIDTH = 54
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_next,   // reset after the coming edge
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             can_push,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             busy
);

  logic             head_valid;
  logic             port_valid;
  logic             next_valid;
  logic [WIDTH-1:0] next_data;
  logic             head_free;

  // A push is only made while the second entry is empty, so the pusher never
  // needs the consumer's ready in the same cycle.
  assign can_push = ~next_valid;
  assign out_valid = port_valid;
  assign head_free = ~head_valid | out_ready;
  assign busy = head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= next_valid | push;
      next_valid <= 1'b0;
    end else if (push) begin
      next_valid <= 1'b1;
    end
  end

  // The port valid is its own register, cleared in the same cycle as the
  // reset register so that it drops in the first reset cycle. Taking the
  // partition reset into the port instead put its buffer tree on the output.
  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      port_valid <= 1'b0;
    end else if (head_free) begin
      port_valid <= next_valid | push;
    end
  end

  // The port register loads whenever the head is free, and out_data is read
  // only with out_valid. Loading only with a new entry put that term after
  // out_ready on the register's clock gate enable, which is clocked ahead of
  // the port budget's reference register and needs its own setup.
  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= next_valid ? next_data : push_data;
    end
    if (push && !head_free) begin
      next_data <= push_data;
    end
  end

endmodule
