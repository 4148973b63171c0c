// Three-entry response queue whose head register drives the response port.
module mtt_bank_rsp_fifo (
  input  logic         clk,
  input  logic         reset,

  input  logic         load,           // write the entry into the first free slot
  input  logic         push,           // and count it
  input  logic         push_kind,
  input  logic [6:0]   push_tag,
  input  logic         push_retry,
  input  logic         push_error,
  input  logic [255:0] push_data,

  input  logic         rsp_ready,
  output logic         rsp_valid,
  output logic         rsp_kind,
  output logic [6:0]   rsp_tag,
  output logic         rsp_retry,
  output logic         rsp_error,
  output logic [255:0] rsp_data,

  output logic         pop,
  output logic [1:0]   count,
  output logic         room
);

  localparam int unsigned ENTRY_W = 266;

  logic [2:0]              valid_q;   // thermometer, entry 0 is the head
  logic [2:0][ENTRY_W-1:0] entry_q;
  logic [ENTRY_W-1:0]      push_entry;
  logic [2:0]              valid_kept;
  logic [2:0]              first_free;

  assign push_entry = {push_kind, push_tag, push_retry, push_error, push_data};
  assign pop = valid_q[0] & rsp_ready;
  assign valid_kept = pop ? {1'b0, valid_q[2:1]} : valid_q;
  assign first_free = ~valid_kept & {valid_kept[1:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 3'b000;
    end else if (push) begin
      valid_q <= {valid_kept[1:0], 1'b1};
    end else begin
      valid_q <= valid_kept;
    end
  end

  // The payload write does not wait for the push decision, which comes from the MSHR
  // match late in the cycle. An uncounted entry lies beyond the valid ones and is unused.
  always_ff @(posedge clk) begin
    if (load && first_free[0]) begin
      entry_q[0] <= push_entry;
    end else if (pop) begin
      entry_q[0] <= entry_q[1];
    end

    if (load && first_free[1]) begin
      entry_q[1] <= push_entry;
    end else if (pop) begin
      entry_q[1] <= entry_q[2];
    end

    if (load && first_free[2]) begin
      entry_q[2] <= push_entry;
    end
  end

  assign rsp_valid = valid_q[0];
  assign {rsp_kind, rsp_tag, rsp_retry, rsp_error, rsp_data} = entry_q[0];
  assign count = {valid_q[1], valid_q[0] & ~valid_q[1] | valid_q[2]};
  assign room = ~valid_q[2];

endmodule
