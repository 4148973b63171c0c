// AXI4 read port: miss arbitration, outstanding-read tracking and the fill bus.
module mtt_axi_port
  import mtt_pkg::*;
(
  input  logic                                clk,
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
  localparam int unsigned IDS = 40;

  logic [2:0]                 last_source_q;
  logic [AXI_ID_W-1:0]        request_id [SOURCES];
  logic [SOURCES-1:0]         eligible;
  logic [SOURCES-1:0]         upper;
  logic [SOURCES-1:0]         candidates;
  logic [SOURCES-1:0]         grant;
  logic [2:0]                 grant_source;
  logic                       accept;
  logic [LINE_W-1:0]          new_line;
  logic [AXI_ID_W-1:0]        new_id;

  logic [1:0]                 stage_valid_q;
  logic [1:0][LINE_W-1:0]     stage_line_q;
  logic [1:0][AXI_ID_W-1:0]   stage_id_q;
  logic                       stage_write_q;     // entry the next pushed miss takes
  logic                       stage_read_q;      // oldest entry
  logic                       stage_empty;
  logic                       stage_full;
  logic                       bypass;
  logic                       push;
  logic                       pop;

  logic                       ar_valid_q;
  logic [LINE_W-1:0]          ar_line_q;
  logic [AXI_ID_W-1:0]        ar_id_q;
  logic                       ar_load;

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
  logic [IDS-1:0]             issue_id;
  logic [IDS-1:0]             beat_id;
  logic                       discard_beat;

  // MISS ARBITER
  // A miss waits while its ID still has a read outstanding, from before a core reset too.
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    localparam logic [2:0] SOURCE = source[2:0];
    assign request_id[source] = {SOURCE, miss_slot[source]};
    assign eligible[source] = miss_valid[source] && !outstanding_q[request_id[source]];
  end

  assign upper = ~((5'd2 << last_source_q) - 5'd1);  // sources after the last grant

  always_comb begin
    candidates = eligible & {SOURCES{!stage_full && !core_reset}};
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

  assign accept = |grant;
  assign miss_ready = grant;

  always_comb begin
    new_line = '0;
    new_id = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        new_line = miss_addr[source];
        new_id = request_id[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_source_q <= '0;
    end else if (accept) begin
      last_source_q <= grant_source;
    end
  end

  // READ ADDRESS STAGE
  // Accepted misses queue in two entries ahead of the AR register. ARREADY only enables the
  // AR register and moves the queue pointers, so it reaches no data select, and miss_ready
  // is built from registered state only. An idle port loads a miss straight into AR, but a
  // miss taken in the cycle of an AR handshake goes through the stage and waits one more cycle.
  assign stage_empty = stage_valid_q == 2'b00;
  assign stage_full = stage_valid_q == 2'b11;
  assign ar_load = !ar_valid_q || m_axi_arready;
  assign bypass = !ar_valid_q && stage_empty;
  assign push = accept && !bypass;
  assign pop = ar_load && !stage_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
      stage_write_q <= 1'b0;
      stage_read_q <= 1'b0;
    end else begin
      if (push) begin
        stage_valid_q[stage_write_q] <= 1'b1;
        stage_write_q <= !stage_write_q;
      end
      if (pop) begin
        stage_valid_q[stage_read_q] <= 1'b0;
        stage_read_q <= !stage_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      stage_line_q[stage_write_q] <= new_line;
      stage_id_q[stage_write_q] <= new_id;
    end
  end

  // AR REGISTER
  // ARVALID and its payload follow only m_axi_aresetn, so a core reset never drops a read
  // before ARREADY.
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q <= !stage_empty || (bypass && accept);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_line_q <= stage_empty ? new_line : stage_line_q[stage_read_q];
      ar_id_q <= stage_empty ? new_id : stage_id_q[stage_read_q];
    end
  end

  assign m_axi_arvalid = ar_valid_q;
  assign m_axi_araddr = {ar_line_q, 5'b0};
  assign m_axi_arid = ar_id_q;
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
  // An ID is outstanding from the cycle its miss is accepted, not from the AR handshake. No
  // beat can return before the handshake, so every read queued in the stage or in AR holds
  // its bit, which keeps its ID from being accepted again and makes it an orphan when the
  // core reset is seen. Orphan beats are taken and dropped.
  for (genvar id = 0; id < IDS; id++) begin : g_id
    localparam logic [AXI_ID_W-1:0] ID = id[AXI_ID_W-1:0];
    assign issue_id[id] = accept && (new_id == ID);
    assign beat_id[id] = r_valid_q && (r_id_q == ID);
  end

  assign discard_beat = core_reset || ((orphan_q & beat_id) != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_q <= '0;
      orphan_q <= '0;
    end else begin
      outstanding_q <= (outstanding_q & ~beat_id) | issue_id;
      orphan_q <= (orphan_q | (outstanding_q & {IDS{core_reset}})) & ~beat_id;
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
  // Every read in the stage, in AR or awaiting its beat holds an outstanding bit.
  assign clock_enable = rst
                     || r_valid_q
                     || fill_valid_q
                     || (outstanding_q != '0)
                     || (miss_valid != '0);

  // Single-beat reads: RLAST is always set, and RRESP[0] does not change the error class.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_beat_flags;
  assign unused_beat_flags = m_axi_rlast ^ m_axi_rresp[0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
