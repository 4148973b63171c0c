// Three-entry response queue with the head selected by a read pointer.
module mtt_bank_rsp_fifo (
  input  logic         clk,
  input  logic         reset,

  input  logic         load,           // write the entry into the slot after the last held one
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

  localparam int unsigned ENTRIES = 3;
  localparam int unsigned ENTRY_W = 266;
  localparam int unsigned GROUP_W = 16;
  localparam int unsigned GROUPS = (ENTRY_W + GROUP_W - 1) / GROUP_W;

  logic [ENTRIES-1:0]              valid_q;   // thermometer of held entries
  logic [ENTRIES-1:0]              write_q;   // one-hot, slot of the next load
  logic [GROUPS-1:0][ENTRIES-1:0]  read_q;    // one-hot, slot of the head, one copy per group
  logic [ENTRIES-1:0][ENTRY_W-1:0] entry_q;
  logic [ENTRY_W-1:0]              push_entry;
  logic [ENTRY_W-1:0]              head;

  assign push_entry = {push_kind, push_tag, push_retry, push_error, push_data};
  assign pop = valid_q[0] & rsp_ready;

  // OCCUPANCY AND POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else if (push && !pop) begin
      valid_q <= {valid_q[1:0], 1'b1};
    end else if (pop && !push) begin
      valid_q <= {1'b0, valid_q[2:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 3'b001;
    end else if (push) begin
      write_q <= {write_q[1:0], write_q[2]};
    end
  end

  // The read pointer is held in one copy per 16 bits of the entry, and each copy drives
  // the select of its own bits with no buffer tree in between. The response outputs must
  // reach the pins within about 290 ps of the clock edge.
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (reset) begin
        read_q[group] <= 3'b001;
      end else if (pop) begin
        read_q[group] <= {read_q[group][1:0], read_q[group][2]};
      end
    end
  end

  // STORAGE
  // Only the write side enables the entries, so rsp_ready reaches nothing but the read
  // pointer, the occupancy and the lookup credit. The payload write does not wait for the
  // push decision, which comes from the MSHR match late in the cycle, and an uncounted
  // entry is overwritten by the next load. No load arrives while all three entries are
  // held, because the lookup credit reserves an entry for every lookup in T and D and the
  // fill answers wait for room.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (load && write_q[slot]) begin
        entry_q[slot] <= push_entry;
      end
    end
  end

  // HEAD SELECT
  always_comb begin
    for (int bit_index = 0; bit_index < ENTRY_W; bit_index++) begin
      head[bit_index] = 1'b0;
      for (int slot = 0; slot < ENTRIES; slot++) begin
        head[bit_index] = head[bit_index]
                        | (entry_q[slot][bit_index] & read_q[bit_index / GROUP_W][slot]);
      end
    end
  end

  assign rsp_valid = valid_q[0];
  assign {rsp_kind, rsp_tag, rsp_retry, rsp_error, rsp_data} = head;
  assign count = {valid_q[1], valid_q[0] & ~valid_q[1] | valid_q[2]};
  assign room = ~valid_q[2];

endmodule
