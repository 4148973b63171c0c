// AXI4 read port: miss arbitration, outstanding-read tracking and the fill bus.
module mtt_axi_port
  import mtt_pkg::*;
(
  input  logic                                clk,
  input  logic                                free_clk,    // clk ahead of the port's gate
  input  logic                                rst,         // registered m_axi_aresetn
  input  logic                                core_reset,
  output logic                                clock_enable,

  // MISS REQUESTS (bank 0 to 3, then walker)
  input  logic [4:0]                          miss_valid,
  output logic [4:0]                          miss_ready,
  input  logic [4:0][LINE_W-1:0]              miss_addr,
  input  logic [4:0][MSHR_SLOT_W-1:0]         miss_slot,

  // AXI READ ADDRESS
  output logic                                m_axi_arvalid,
  input  logic                                m_axi_arready,
  output logic [ADDR_W-1:0]                   m_axi_araddr,
  output logic [AXI_ID_W-1:0]                 m_axi_arid,
  output logic [7:0]                          m_axi_arlen,
  output logic [2:0]                          m_axi_arsize,
  output logic [1:0]                          m_axi_arburst,

  // AXI READ DATA
  input  logic                                m_axi_rvalid,
  output logic                                m_axi_rready,
  input  logic [AXI_ID_W-1:0]                 m_axi_rid,
  input  logic [LINE_DATA_W-1:0]              m_axi_rdata,
  input  logic [1:0]                          m_axi_rresp,
  input  logic                                m_axi_rlast,

  // FILL BUS
  output logic                                fill_valid,
  output logic [AXI_ID_W-1:0]                 fill_id,
  output logic                                fill_error,
  output logic [LINE_DATA_W-1:0]              fill_data
);

  localparam int unsigned SOURCES = 5;
  localparam int unsigned SLOTS = 2 ** MSHR_SLOT_W;
  localparam int unsigned IDS = SOURCES * SLOTS;

  logic [SOURCES-1:0]                   pending_valid_q;
  logic [SOURCES-1:0]                   pending_valid_next;
  logic [SOURCES-1:0]                   ready_q;
  logic [SOURCES-1:0]                   take;
  logic [SOURCES-1:0][LINE_W-1:0]       pending_line_q;
  logic [SOURCES-1:0][MSHR_SLOT_W-1:0]  pending_slot_q;
  logic [AXI_ID_W-1:0]                  pending_id [SOURCES];
  logic [SOURCES-1:0][SLOTS-1:0]        source_in_use;
  logic [SOURCES-1:0]                   blocked_q;       // ID of the registered miss in use

  logic [2:0]                 last_source_q;
  logic [SOURCES-1:0]         eligible;
  logic [SOURCES-1:0]         upper;
  logic [SOURCES-1:0]         candidates;
  logic [SOURCES-1:0]         grant;
  logic [2:0]                 grant_source;
  logic                       granted;
  logic                       issue;
  logic [LINE_W-1:0]          issue_line;
  logic [AXI_ID_W-1:0]        issue_id;

  logic [1:0]                 ar_valid_q;
  logic [LINE_W-1:0]          ar_line_q [2];
  logic [AXI_ID_W-1:0]        ar_id_q [2];
  logic                       ar_head_q;
  logic                       ar_tail_q;
  logic                       ar_full;
  logic                       ar_handshake;

  logic                       r_valid_q;
  logic [AXI_ID_W-1:0]        r_id_q;
  logic                       r_error_q;
  logic [LINE_DATA_W-1:0]     r_data_q;

  logic                       fill_valid_q;
  logic [AXI_ID_W-1:0]        fill_id_q;
  logic                       fill_error_q;
  logic [LINE_DATA_W-1:0]     fill_data_q;

  logic [IDS-1:0]             outstanding_q;
  logic [IDS-1:0]             orphan_q;
  logic [IDS-1:0]             ar_decoded;
  logic [IDS-1:0]             head_decoded;
  logic [IDS-1:0]             handshake_decoded;
  logic [IDS-1:0]             in_use;
  logic [IDS-1:0]             still_in_use;
  logic [IDS-1:0]             beat_decoded;
  logic                       discard_beat;

  // MISS REGISTERS
  // miss_ready leaves straight from a flop, because the partitions need it early in the cycle,
  // so a source gets one miss every two cycles. The ready flops take the core reset, which
  // lowers them one edge late, in step with the partitions' own reset register. A miss taken
  // at that edge, or still waiting here, is dropped because it was never issued.
  // These registers capture the partitions' outputs on the free clock, so that the port's gate
  // opens on their registered valid bits. A take needs a pending miss, which holds the gate
  // open, so the gated logic sees every edge at which one of these registers changes.
  assign take = grant & {SOURCES{!ar_full}};
  assign pending_valid_next = (pending_valid_q & ~take) | (miss_valid & miss_ready);

  always_ff @(posedge free_clk) begin
    if (rst || core_reset) begin
      pending_valid_q <= '0;
      ready_q <= '0;
    end else begin
      pending_valid_q <= pending_valid_next;
      ready_q <= ~pending_valid_next;
    end
  end

  assign miss_ready = ready_q;

  // The payload follows the port while the register is empty, which keeps miss_valid off its
  // load enable.
  always_ff @(posedge free_clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (!pending_valid_q[source]) begin
        pending_line_q[source] <= miss_addr[source];
        pending_slot_q[source] <= miss_slot[source];
      end
    end
  end

  // MISS ARBITER
  // A registered miss waits while its ID is in use, from before a core reset too. The lookup
  // is made one cycle early on the slot the register will hold, so the arbiter starts from
  // flops. A read issued at that edge cannot match, since it belongs to another source or
  // empties this source's register. The late miss_slot only selects among bits that come
  // from flops.
  // blocked_q runs on the free clock because it follows miss_slot, and the gated clock
  // misses the edge at which a miss reaches an idle port. A bank's slot is unknown until its
  // first miss, so it is read only with miss_valid.
  assign source_in_use = still_in_use;

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    localparam logic [2:0] SOURCE = source[2:0];
    assign pending_id[source] = {SOURCE, pending_slot_q[source]};

    always_ff @(posedge free_clk) begin
      if (pending_valid_q[source]) begin
        blocked_q[source] <= source_in_use[source][pending_slot_q[source]];
      end else begin
        blocked_q[source] <= miss_valid[source] && source_in_use[source][miss_slot[source]];
      end
    end

    assign eligible[source] = pending_valid_q[source] && !blocked_q[source];
  end

  assign upper = ~((5'd2 << last_source_q) - 5'd1);  // sources after the last grant

  always_comb begin
    candidates = eligible & {SOURCES{!core_reset}};
    if ((candidates & upper) != '0) begin
      candidates = candidates & upper;
    end
    grant = '0;
    grant_source = '0;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (candidates[source]) begin
        grant = '0;
        grant[source] = 1'b1;
        grant_source = source[2:0];
      end
    end
  end

  assign granted = |grant;

  always_comb begin
    issue_line = '0;
    issue_id = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        issue_line = pending_line_q[source];
        issue_id = pending_id[source];
      end
    end
  end

  // AR QUEUE
  // The grant and its payload come from flops. Two entries hold the reads issued to the
  // fabric, and a read is issued into the free entry whenever one is free, so the late
  // ARREADY reaches only the D pins of the entry valid and head flops, never a register's
  // load enable. The payload registers load on the grant and the full flag, which come from
  // flops, and their clock gates open on those alone. (With one AR register that loaded on
  // ARREADY, the routed top missed setup by 19.5 ps from m_axi_arready into that register's
  // clock gates; runs: Closure pass, fourth pass.) ARVALID and its payload follow only
  // m_axi_aresetn, so a core reset never drops a read before ARREADY.
  assign ar_full = &ar_valid_q;
  assign issue = granted && !ar_full;
  assign ar_handshake = ar_valid_q[ar_head_q] && m_axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid_q <= '0;
      ar_head_q <= 1'b0;
      ar_tail_q <= 1'b0;
      last_source_q <= '0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        ar_valid_q[entry] <= (ar_valid_q[entry] && !(ar_handshake && ar_head_q == 1'(entry)))
                             || (issue && ar_tail_q == 1'(entry));
      end
      ar_head_q <= ar_head_q ^ ar_handshake;
      if (issue) begin
        ar_tail_q <= !ar_tail_q;
        last_source_q <= grant_source;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (issue && ar_tail_q == 1'(entry)) begin
        ar_line_q[entry] <= issue_line;
        ar_id_q[entry] <= issue_id;
      end
    end
  end

  // A flop can start high, so the port is held quiet by the registered reset itself.
  assign m_axi_arvalid = ar_valid_q[ar_head_q] && !rst;
  assign m_axi_araddr = {ar_line_q[ar_head_q], 5'b0};
  assign m_axi_arid = ar_id_q[ar_head_q];
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // R REGISTER
  // The R inputs arrive late in the cycle, so they go straight into flops and every decision
  // on a beat is made in the next cycle.
  assign m_axi_rready = !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= m_axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    r_id_q <= m_axi_rid;
    r_error_q <= m_axi_rresp[1];
    r_data_q <= m_axi_rdata;
  end

  // OUTSTANDING READS
  // An ID is in use from the cycle its read enters the AR queue until its beat. The queue
  // entries' IDs cover the time to ARREADY and the outstanding bit the time after, which
  // keeps ARREADY one gate away from the outstanding bits. A read in use when the core reset
  // is seen becomes an orphan, even one still waiting for ARREADY, and its beat is dropped.
  for (genvar id = 0; id < IDS; id++) begin : g_id
    localparam logic [AXI_ID_W-1:0] ID = id[AXI_ID_W-1:0];
    assign ar_decoded[id] = (ar_valid_q[0] && (ar_id_q[0] == ID))
                         || (ar_valid_q[1] && (ar_id_q[1] == ID));
    assign head_decoded[id] = ar_valid_q[ar_head_q] && (ar_id_q[ar_head_q] == ID);
    assign beat_decoded[id] = r_valid_q && (r_id_q == ID);
  end

  assign handshake_decoded = head_decoded & {IDS{m_axi_arready}};
  assign in_use = outstanding_q | ar_decoded;
  assign still_in_use = (outstanding_q & ~beat_decoded) | ar_decoded;
  assign discard_beat = core_reset || ((orphan_q & beat_decoded) != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
      orphan_q <= '0;
    end else begin
      outstanding_q <= (outstanding_q & ~beat_decoded) | handshake_decoded;
      orphan_q <= (orphan_q | (in_use & {IDS{core_reset}})) & ~beat_decoded;
    end
  end

  // FILL REGISTER
  // The fill bus crosses the die, so it leaves from flops. The orphan lookup sits between the
  // R register and this one, which costs a second register stage on the data.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= r_valid_q && !discard_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid_q) begin
      fill_id_q <= r_id_q;
      fill_error_q <= r_error_q;
      fill_data_q <= r_data_q;
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_id = fill_id_q;
  assign fill_error = fill_error_q;
  assign fill_data = fill_data_q;

  // CLOCK ENABLE
  // The last term lets the ready flops follow the core reset on an idle port.
  assign clock_enable = rst
                     || r_valid_q
                     || fill_valid_q
                     || (ar_valid_q != '0)
                     || (outstanding_q != '0)
                     || (pending_valid_q != '0)
                     || (ready_q != {SOURCES{!core_reset}});

  // Single-beat reads: RLAST is always set, and RRESP[0] does not change the error class.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_beat_flags;
  assign unused_beat_flags = m_axi_rlast ^ m_axi_rresp[0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
