`timescale 1ns/1ps

module mtt_tb_axi_memory (
  input  logic         clk,
  input  logic         aresetn,
  input  logic         arvalid,
  output logic         arready,
  input  logic [51:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import mtt_tb_pkg::*;

  typedef struct {
    bit [5:0]    id;
    bit [46:0]   line;
    bit [255:0]  data;
    bit [1:0]    resp;
    longint      due;
    int unsigned epoch;
    int unsigned invalidations;
    bit          during_invalidation;
  } read_t;

  read_t       reads[$];
  read_t       beat;
  bit          beat_valid = 0;
  int unsigned busy_epoch [64];
  longint      cycle = 0;
  int unsigned resets_seen = 0;

  bit          waiting = 0;                 // ARVALID seen without ARREADY
  bit [51:0]   waiting_addr;
  bit [5:0]    waiting_id;
  bit [12:0]   waiting_control;
  bit [1:0]    reset_history = '0;
  bit [1:0]    reset_known = '0;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    for (int id = 0; id < 64; id++) begin
      id_busy[id] = 0;
      id_reads[id] = 0;
      busy_epoch[id] = 0;
    end
  end

  // Port in reset at this edge when the registered fabric reset is low.
  function automatic bit port_in_reset();
    return reset_history[AXI_RESET_EDGES - 1] == 0;
  endfunction

  function automatic bit port_state_known();
    return reset_known[AXI_RESET_EDGES - 1];
  endfunction

  function automatic void take_read();
    read_t read;
    bit [46:0] line;
    line = araddr[51:5];

    if (arlen != 8'd0 || arsize != 3'd5 || arburst != 2'd1) begin
      fail($sformatf("AXI read id %02h addr %013h with ARLEN %0d ARSIZE %0d ARBURST %0d", arid, araddr,
                     arlen, arsize, arburst));
    end
    if (araddr[4:0] != 5'd0) begin
      fail($sformatf("AXI read id %02h address %013h is not line aligned", arid, araddr));
    end
    if (arid[5:3] > 3'd4 || (arid[5:3] == 3'd4 && arid[2:0] != 3'd0)) begin
      fail($sformatf("AXI read with ARID %02h outside the ID map", arid));
    end
    if (arid[5:3] < 3'd4 && line[1:0] != arid[4:3]) begin
      fail($sformatf("bank %0d reads line %012h of bank %0d", arid[5:3], line, line[1:0]));
    end
    if (id_busy[arid]) begin
      fail($sformatf("ARID %02h reused while a read with that ID is outstanding%s", arid,
                     busy_epoch[arid] != core_reset_count ? " (issued before a core reset)" : ""));
    end

    // A bank keeps one read per line outstanding until an invalidation makes it stale.
    if (arid[5:3] < 3'd4 && !invalidation_open) begin
      foreach (reads[index]) begin
        if (reads[index].line == line && reads[index].id[5:3] < 3'd4 && reads[index].epoch == core_reset_count
            && reads[index].invalidations == invalidations_sent && !reads[index].during_invalidation) begin
          fail($sformatf("second read of line %012h (id %02h) while id %02h still reads it", line, arid,
                         reads[index].id));
        end
      end
      if (beat_valid && beat.line == line && beat.id[5:3] < 3'd4 && beat.epoch == core_reset_count
          && beat.invalidations == invalidations_sent && !beat.during_invalidation) begin
        fail($sformatf("second read of line %012h (id %02h) while the beat of id %02h is on the bus", line, arid,
                       beat.id));
      end
    end

    read.id = arid;
    read.line = line;
    read.data = host::read_line(line, 0);
    read.resp = error_lines.exists(line) ? error_lines[line] : 2'b00;
    read.due = cycle + longint'($urandom_range(axi_latency_max, axi_latency_min));
    read.epoch = core_reset_count;
    read.invalidations = invalidations_sent;
    read.during_invalidation = invalidation_open;
    reads.push_back(read);
    id_busy[arid] = 1;
    id_reads[arid]++;
    busy_epoch[arid] = core_reset_count;
    axi_reads++;
    axi_outstanding++;
    line_reads[line] = reads_of(line) + 1;
    line_outstanding[line] = outstanding_of(line) + 1;
    line_read_id[line] = arid;
  endfunction

  always @(posedge clk) begin
    int due_count;
    int pick;
    cycle <= cycle + 1;

    // Reads issued before a core reset stay outstanding in the fabric.
    if (resets_seen != core_reset_count) begin
      resets_seen = core_reset_count;
      axi_orphan_reads = reads.size() + (beat_valid ? 1 : 0);
    end

    // AR CHANNEL
    if (!port_state_known()) begin
      waiting = 0;
    end else if (port_in_reset()) begin
      if (arvalid) begin
        fail("m_axi_arvalid high while the AXI port is in reset");
      end
      if (rready) begin
        fail("m_axi_rready high while the AXI port is in reset");
      end
      waiting = 0;
    end else begin
      if (!rready) begin
        fail("m_axi_rready low while the AXI port is out of reset");
      end
      if (waiting) begin
        if (!arvalid) begin
          fail($sformatf("m_axi_arvalid dropped before ARREADY (id %02h addr %013h)", waiting_id, waiting_addr));
        end else if (araddr != waiting_addr || arid != waiting_id || {arlen, arsize, arburst} != waiting_control) begin
          fail($sformatf("AR payload changed before ARREADY: id %02h addr %013h became id %02h addr %013h",
                         waiting_id, waiting_addr, arid, araddr));
        end
      end
      if (arvalid && arready) begin
        take_read();
      end
      waiting = arvalid && !arready;
      waiting_addr = araddr;
      waiting_id = arid;
      waiting_control = {arlen, arsize, arburst};
    end

    // R CHANNEL
    if (beat_valid && rready) begin
      id_busy[beat.id] = 0;
      axi_outstanding--;
      line_outstanding[beat.line] = outstanding_of(beat.line) - 1;
      if (beat.epoch != core_reset_count) begin
        axi_orphan_reads--;
      end
      beat_valid = 0;
    end
    if (!beat_valid) begin
      due_count = 0;
      foreach (reads[index]) begin
        if (reads[index].due <= cycle) begin
          due_count++;
        end
      end
      if (due_count != 0) begin
        pick = $urandom_range(due_count - 1);
        foreach (reads[index]) begin
          if (reads[index].due <= cycle) begin
            if (pick == 0) begin
              beat = reads[index];
              reads.delete(index);
              beat_valid = 1;
              break;
            end
            pick--;
          end
        end
      end
    end
    rvalid <= beat_valid;
    rid <= beat_valid ? beat.id : 6'd0;
    rdata <= beat_valid ? beat.data : '0;
    rresp <= beat_valid ? beat.resp : 2'b00;
    rlast <= beat_valid;

    arready <= $urandom_range(99) >= axi_arready_stall_percent;
    reset_history <= {reset_history[0], aresetn};
    reset_known <= {reset_known[0], 1'b1};
  end

endmodule
