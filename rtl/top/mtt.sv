// Memory translation table top level: walker, four banks, crossbars, AXI port and ring station.
module mtt
  import mtt_pkg::*;
#(
  parameter logic [7:0] STATION_ID = 8'h2A
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     m_axi_aresetn,

  // WORK REQUESTS AND RUNS
  input  logic                     wr_valid,
  output logic                     wr_ready,
  input  logic [WR_W-1:0]          wr_data,
  output logic                     run_valid,
  input  logic                     run_ready,
  output logic [RUN_W-1:0]         run_data,

  // AXI4 READ MASTER
  output logic                     m_axi_arvalid,
  input  logic                     m_axi_arready,
  output logic [ADDR_W-1:0]        m_axi_araddr,
  output logic [AXI_ID_W-1:0]      m_axi_arid,
  output logic [7:0]               m_axi_arlen,
  output logic [2:0]               m_axi_arsize,
  output logic [1:0]               m_axi_arburst,
  input  logic                     m_axi_rvalid,
  output logic                     m_axi_rready,
  input  logic [AXI_ID_W-1:0]      m_axi_rid,
  input  logic [LINE_DATA_W-1:0]   m_axi_rdata,
  input  logic [1:0]               m_axi_rresp,
  input  logic                     m_axi_rlast,

  // REGISTER RING
  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,

  // SCAN
  input  logic                     scan_en,
  input  logic [TOP_CHAINS-1:0]    scan_in,
  output logic [TOP_CHAINS-1:0]    scan_out
);

  // Resets and clocks
  logic                              core_rst_sync_n;
  logic                              ring_rst_sync_n;
  logic                              walker_rst_n_q;
  logic [3:0]                        bank_rst_n_q;
  logic                              core_reset_q;
  logic [1:0]                        side_rst_n_q;
  logic                              axi_core_rst_n_q;
  logic [1:0]                        side_reset;
  logic                              axi_reset_q;
  logic                              ring_reset_q;
  logic [1:0]                        side_enable;
  logic [1:0]                        side_clk;
  logic                              axi_enable;
  logic                              axi_clk;

  // Walker lookups and responses, by side (0 west, 1 east)
  logic [1:0]                        guest_valid;
  logic [1:0]                        guest_ready;
  logic [1:0][LINE_W-1:0]            guest_addr;
  logic [1:0][LK_TAG_W-1:0]          guest_tag;
  logic [1:0]                        host_valid;
  logic [1:0]                        host_ready;
  logic [1:0][LINE_W-1:0]            host_addr;
  logic [1:0][LK_TAG_W-1:0]          host_tag;
  logic [1:0]                        guest_rsp_valid;
  logic [1:0]                        guest_rsp_ready;
  logic [1:0][LK_TAG_W-1:0]          guest_rsp_tag;
  logic [1:0]                        guest_rsp_retry;
  logic [1:0]                        guest_rsp_error;
  logic [1:0][LINE_DATA_W-1:0]       guest_rsp_data;
  logic [1:0]                        host_rsp_valid;
  logic [1:0]                        host_rsp_ready;
  logic [1:0][LK_TAG_W-1:0]          host_rsp_tag;
  logic [1:0]                        host_rsp_retry;
  logic [1:0]                        host_rsp_error;
  logic [1:0][LINE_DATA_W-1:0]       host_rsp_data;

  // Lookups held in the top, by side
  logic [1:0]                        guest_held_q;
  logic [1:0][LINE_W-1:0]            guest_held_addr_q;
  logic [1:0][LK_TAG_W-1:0]          guest_held_tag_q;
  logic [1:0]                        guest_source_valid;
  logic [1:0][LINE_W-1:0]            guest_source_addr;
  logic [1:0][LK_TAG_W-1:0]          guest_source_tag;
  logic [1:0]                        guest_accepted;
  logic [1:0]                        host_held_q;
  logic [1:0][LINE_W-1:0]            host_held_addr_q;
  logic [1:0][LK_TAG_W-1:0]          host_held_tag_q;
  logic [1:0]                        host_source_valid;
  logic [1:0][LINE_W-1:0]            host_source_addr;
  logic [1:0][LK_TAG_W-1:0]          host_source_tag;
  logic [1:0]                        host_accepted;

  // Bank ports, by bank
  logic [3:0]                        guest_request;
  logic [3:0]                        guest_grant;
  logic [3:0]                        host_request;
  logic [3:0]                        host_grant;
  logic [3:0]                        lk_valid;
  logic [3:0]                        lk_ready;
  logic [3:0]                        lk_kind;
  logic [3:0][LINE_W-1:0]            lk_addr;
  logic [3:0][LK_TAG_W-1:0]          lk_tag;
  logic [3:0]                        rsp_valid;
  logic [3:0]                        rsp_ready;
  logic [3:0]                        rsp_kind;
  logic [3:0][LK_TAG_W-1:0]          rsp_tag;
  logic [3:0]                        rsp_retry;
  logic [3:0]                        rsp_error;
  logic [3:0][LINE_DATA_W-1:0]       rsp_data;
  logic [3:0]                        guest_rsp_bank_ready;
  logic [3:0]                        host_rsp_bank_ready;
  logic [3:0]                        stale_busy;

  // Misses and fills
  logic [4:0]                        miss_valid;
  logic [4:0]                        miss_ready;
  logic [4:0][LINE_W-1:0]            miss_addr;
  logic [4:0][MSHR_SLOT_W-1:0]       miss_slot;
  logic                              fill_valid;
  logic [AXI_ID_W-1:0]               fill_id;
  logic                              fill_error;
  logic [LINE_DATA_W-1:0]            fill_data;
  logic                              south_fill_valid_q;  // fill bus to banks 2 and 3
  logic [AXI_ID_W-1:0]               south_fill_id_q;
  logic                              south_fill_error_q;
  logic [LINE_DATA_W-1:0]            south_fill_data_q;

  // Register bus and invalidation
  logic                              reg_valid;
  logic                              reg_write;
  logic [REG_ADDR_W-1:0]             reg_addr;
  logic [REG_DATA_W-1:0]             reg_wdata;
  logic                              reg_ack;
  logic [1:0]                        reg_status;
  logic [REG_DATA_W-1:0]             reg_rdata;
  logic                              inv_valid;
  logic [1:0]                        inv_kind;
  logic                              inv_busy;

  // Partition chain ends, stitched to scan_out at scan insertion
  logic [3:0][BANK_CHAINS-1:0]       bank_scan_out;
  logic [WALKER_CHAINS-1:0]          walker_scan_out;

  // RESET SYNCHRONIZERS
  mtt_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_sync_n)
  );

  mtt_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  // RESET REGISTERS
  // One register per partition reset pin so that each drives a short net into its own partition.
  // The core reset has its own copies for each side's crossbar logic and for the AXI port:
  // one register for all of them ran 600 ps of wire to the AXI port's clock gates in the
  // closure pass's top route (setup -134 ps at global route).
  always_ff @(posedge clk) begin
    walker_rst_n_q <= core_rst_sync_n;
    bank_rst_n_q <= {4{core_rst_sync_n}};
    side_rst_n_q <= {2{core_rst_sync_n}};
    axi_core_rst_n_q <= core_rst_sync_n;
    core_reset_q <= !core_rst_sync_n;
    axi_reset_q <= !m_axi_aresetn;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= !ring_rst_sync_n;
  end

  // COARSE CLOCK GATES
  // The enables include reset so that gated flops see clock edges while in reset.
  for (genvar side = 0; side < 2; side++) begin : g_side_gate
    assign side_reset[side] = !side_rst_n_q[side];
    assign side_enable[side] = side_reset[side]
                            || guest_valid[side]
                            || host_valid[side]
                            || guest_held_q[side]
                            || host_held_q[side]
                            || rsp_valid[side]
                            || rsp_valid[side + 2];
  end

  mtt_clock_gate u_gate_west (
    .clk         (clk),
    .enable      (side_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[0])
  );

  mtt_clock_gate u_gate_east (
    .clk         (clk),
    .enable      (side_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (side_clk[1])
  );

  mtt_clock_gate u_gate_axi (
    .clk         (clk),
    .enable      (axi_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // LOOKUP HOLD REGISTERS
  // The walker's lookup readies come from these registers rather than from the same cycle's
  // arbitration, which put a path from walker pin to walker pin through the top. A lookup
  // that its bank does not take at once waits here, and the walker waits while the register
  // is full. A lookup taken at once passes straight through, so the hit latency is unchanged.
  for (genvar side = 0; side < 2; side++) begin : g_lookup_hold
    assign guest_ready[side] = !guest_held_q[side] && side_rst_n_q[side];
    assign host_ready[side] = !host_held_q[side] && side_rst_n_q[side];

    assign guest_source_valid[side] = guest_held_q[side] || (guest_valid[side] && guest_ready[side]);
    assign guest_source_addr[side] = guest_held_q[side] ? guest_held_addr_q[side] : guest_addr[side];
    assign guest_source_tag[side] = guest_held_q[side] ? guest_held_tag_q[side] : guest_tag[side];
    assign host_source_valid[side] = host_held_q[side] || (host_valid[side] && host_ready[side]);
    assign host_source_addr[side] = host_held_q[side] ? host_held_addr_q[side] : host_addr[side];
    assign host_source_tag[side] = host_held_q[side] ? host_held_tag_q[side] : host_tag[side];

    assign guest_accepted[side] = (guest_grant[side] && lk_ready[side])
                               || (guest_grant[side + 2] && lk_ready[side + 2]);
    assign host_accepted[side] = (host_grant[side] && lk_ready[side])
                              || (host_grant[side + 2] && lk_ready[side + 2]);

    always_ff @(posedge side_clk[side]) begin
      if (side_reset[side]) begin
        guest_held_q[side] <= 1'b0;
        host_held_q[side] <= 1'b0;
      end else begin
        guest_held_q[side] <= guest_source_valid[side] && !guest_accepted[side];
        host_held_q[side] <= host_source_valid[side] && !host_accepted[side];
      end
    end

    // The payload follows the walker while the register is empty, which keeps the late
    // accept off its load enable.
    always_ff @(posedge side_clk[side]) begin
      if (!guest_held_q[side]) begin
        guest_held_addr_q[side] <= guest_addr[side];
        guest_held_tag_q[side] <= guest_tag[side];
      end
      if (!host_held_q[side]) begin
        host_held_addr_q[side] <= host_addr[side];
        host_held_tag_q[side] <= host_tag[side];
      end
    end
  end

  // REQUEST CROSSBAR
  // Bank b sits on side b[0] and takes the lookups of that side whose line address bit 1 is b[1].
  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    localparam int unsigned SIDE = bank % 2;
    localparam logic UPPER = bank / 2 == 1;
    assign guest_request[bank] = guest_source_valid[SIDE] && (guest_source_addr[SIDE][1] == UPPER);
    assign host_request[bank] = host_source_valid[SIDE] && (host_source_addr[SIDE][1] == UPPER);
  end

  mtt_req_arbiter u_req_arbiter0 (
    .clk         (side_clk[0]),
    .rst         (side_reset[0]),
    .guest_valid (guest_request[0]),
    .guest_addr  (guest_source_addr[0]),
    .guest_tag   (guest_source_tag[0]),
    .guest_grant (guest_grant[0]),
    .host_valid  (host_request[0]),
    .host_addr   (host_source_addr[0]),
    .host_tag    (host_source_tag[0]),
    .host_grant  (host_grant[0]),
    .lk_valid    (lk_valid[0]),
    .lk_ready    (lk_ready[0]),
    .lk_kind     (lk_kind[0]),
    .lk_addr     (lk_addr[0]),
    .lk_tag      (lk_tag[0])
  );

  mtt_req_arbiter u_req_arbiter1 (
    .clk         (side_clk[1]),
    .rst         (side_reset[1]),
    .guest_valid (guest_request[1]),
    .guest_addr  (guest_source_addr[1]),
    .guest_tag   (guest_source_tag[1]),
    .guest_grant (guest_grant[1]),
    .host_valid  (host_request[1]),
    .host_addr   (host_source_addr[1]),
    .host_tag    (host_source_tag[1]),
    .host_grant  (host_grant[1]),
    .lk_valid    (lk_valid[1]),
    .lk_ready    (lk_ready[1]),
    .lk_kind     (lk_kind[1]),
    .lk_addr     (lk_addr[1]),
    .lk_tag      (lk_tag[1])
  );

  mtt_req_arbiter u_req_arbiter2 (
    .clk         (side_clk[0]),
    .rst         (side_reset[0]),
    .guest_valid (guest_request[2]),
    .guest_addr  (guest_source_addr[0]),
    .guest_tag   (guest_source_tag[0]),
    .guest_grant (guest_grant[2]),
    .host_valid  (host_request[2]),
    .host_addr   (host_source_addr[0]),
    .host_tag    (host_source_tag[0]),
    .host_grant  (host_grant[2]),
    .lk_valid    (lk_valid[2]),
    .lk_ready    (lk_ready[2]),
    .lk_kind     (lk_kind[2]),
    .lk_addr     (lk_addr[2]),
    .lk_tag      (lk_tag[2])
  );

  mtt_req_arbiter u_req_arbiter3 (
    .clk         (side_clk[1]),
    .rst         (side_reset[1]),
    .guest_valid (guest_request[3]),
    .guest_addr  (guest_source_addr[1]),
    .guest_tag   (guest_source_tag[1]),
    .guest_grant (guest_grant[3]),
    .host_valid  (host_request[3]),
    .host_addr   (host_source_addr[1]),
    .host_tag    (host_source_tag[1]),
    .host_grant  (host_grant[3]),
    .lk_valid    (lk_valid[3]),
    .lk_ready    (lk_ready[3]),
    .lk_kind     (lk_kind[3]),
    .lk_addr     (lk_addr[3]),
    .lk_tag      (lk_tag[3])
  );

  // RESPONSE CROSSBAR
  // Each port takes the responses of its kind from banks side and side + 2.
  assign rsp_ready = guest_rsp_bank_ready | host_rsp_bank_ready;

  mtt_rsp_arbiter u_rsp_arbiter_guest_west (
    .clk        (side_clk[0]),
    .rst        (side_reset[0]),
    .bank_valid ({rsp_valid[2] && !rsp_kind[2], rsp_valid[0] && !rsp_kind[0]}),
    .bank_ready ({guest_rsp_bank_ready[2], guest_rsp_bank_ready[0]}),
    .bank_tag   ({rsp_tag[2], rsp_tag[0]}),
    .bank_retry ({rsp_retry[2], rsp_retry[0]}),
    .bank_error ({rsp_error[2], rsp_error[0]}),
    .bank_data  ({rsp_data[2], rsp_data[0]}),
    .port_valid (guest_rsp_valid[0]),
    .port_ready (guest_rsp_ready[0]),
    .port_tag   (guest_rsp_tag[0]),
    .port_retry (guest_rsp_retry[0]),
    .port_error (guest_rsp_error[0]),
    .port_data  (guest_rsp_data[0])
  );

  mtt_rsp_arbiter u_rsp_arbiter_host_west (
    .clk        (side_clk[0]),
    .rst        (side_reset[0]),
    .bank_valid ({rsp_valid[2] && rsp_kind[2], rsp_valid[0] && rsp_kind[0]}),
    .bank_ready ({host_rsp_bank_ready[2], host_rsp_bank_ready[0]}),
    .bank_tag   ({rsp_tag[2], rsp_tag[0]}),
    .bank_retry ({rsp_retry[2], rsp_retry[0]}),
    .bank_error ({rsp_error[2], rsp_error[0]}),
    .bank_data  ({rsp_data[2], rsp_data[0]}),
    .port_valid (host_rsp_valid[0]),
    .port_ready (host_rsp_ready[0]),
    .port_tag   (host_rsp_tag[0]),
    .port_retry (host_rsp_retry[0]),
    .port_error (host_rsp_error[0]),
    .port_data  (host_rsp_data[0])
  );

  mtt_rsp_arbiter u_rsp_arbiter_guest_east (
    .clk        (side_clk[1]),
    .rst        (side_reset[1]),
    .bank_valid ({rsp_valid[3] && !rsp_kind[3], rsp_valid[1] && !rsp_kind[1]}),
    .bank_ready ({guest_rsp_bank_ready[3], guest_rsp_bank_ready[1]}),
    .bank_tag   ({rsp_tag[3], rsp_tag[1]}),
    .bank_retry ({rsp_retry[3], rsp_retry[1]}),
    .bank_error ({rsp_error[3], rsp_error[1]}),
    .bank_data  ({rsp_data[3], rsp_data[1]}),
    .port_valid (guest_rsp_valid[1]),
    .port_ready (guest_rsp_ready[1]),
    .port_tag   (guest_rsp_tag[1]),
    .port_retry (guest_rsp_retry[1]),
    .port_error (guest_rsp_error[1]),
    .port_data  (guest_rsp_data[1])
  );

  mtt_rsp_arbiter u_rsp_arbiter_host_east (
    .clk        (side_clk[1]),
    .rst        (side_reset[1]),
    .bank_valid ({rsp_valid[3] && rsp_kind[3], rsp_valid[1] && rsp_kind[1]}),
    .bank_ready ({host_rsp_bank_ready[3], host_rsp_bank_ready[1]}),
    .bank_tag   ({rsp_tag[3], rsp_tag[1]}),
    .bank_retry ({rsp_retry[3], rsp_retry[1]}),
    .bank_error ({rsp_error[3], rsp_error[1]}),
    .bank_data  ({rsp_data[3], rsp_data[1]}),
    .port_valid (host_rsp_valid[1]),
    .port_ready (host_rsp_ready[1]),
    .port_tag   (host_rsp_tag[1]),
    .port_retry (host_rsp_retry[1]),
    .port_error (host_rsp_error[1]),
    .port_data  (host_rsp_data[1])
  );

  // AXI READ PORT
  assign miss_slot[4] = '0;

  mtt_axi_port u_axi_port (
    .clk           (axi_clk),
    .free_clk      (clk),
    .rst           (axi_reset_q),
    .core_reset    (!axi_core_rst_n_q),
    .clock_enable  (axi_enable),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_addr     (miss_addr),
    .miss_slot     (miss_slot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_error    (fill_error),
    .fill_data     (fill_data)
  );

  // SOUTH FILL REGISTER
  // Banks 2 and 3 take the fill bus one cycle later, from a register between them, because
  // the bus cannot reach their pins from the AXI region in one cycle. Fills of different
  // banks are independent, so only these banks' misses take one cycle more.
  always_ff @(posedge clk) begin
    if (axi_reset_q) begin
      south_fill_valid_q <= 1'b0;
    end else begin
      south_fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      south_fill_id_q <= fill_id;
      south_fill_error_q <= fill_error;
      south_fill_data_q <= fill_data;
    end
  end

  // RING STATION
  mtt_ring_station #(
    .STATION_ID (STATION_ID)
  ) u_ring_station (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_reset     (core_reset_q),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_status     (reg_status),
    .reg_rdata      (reg_rdata)
  );

  // INVALIDATION
  assign inv_busy = |stale_busy;

  // WALKER
  mtt_walker u_walker (
    .clk          (clk),
    .rst_n        (walker_rst_n_q),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .run_valid    (run_valid),
    .run_ready    (run_ready),
    .run_data     (run_data),
    .glk_w_valid  (guest_valid[0]),
    .glk_w_ready  (guest_ready[0]),
    .glk_w_addr   (guest_addr[0]),
    .glk_w_tag    (guest_tag[0]),
    .hlk_w_valid  (host_valid[0]),
    .hlk_w_ready  (host_ready[0]),
    .hlk_w_addr   (host_addr[0]),
    .hlk_w_tag    (host_tag[0]),
    .glk_e_valid  (guest_valid[1]),
    .glk_e_ready  (guest_ready[1]),
    .glk_e_addr   (guest_addr[1]),
    .glk_e_tag    (guest_tag[1]),
    .hlk_e_valid  (host_valid[1]),
    .hlk_e_ready  (host_ready[1]),
    .hlk_e_addr   (host_addr[1]),
    .hlk_e_tag    (host_tag[1]),
    .grsp_w_valid (guest_rsp_valid[0]),
    .grsp_w_ready (guest_rsp_ready[0]),
    .grsp_w_tag   (guest_rsp_tag[0]),
    .grsp_w_retry (guest_rsp_retry[0]),
    .grsp_w_error (guest_rsp_error[0]),
    .grsp_w_data  (guest_rsp_data[0]),
    .hrsp_w_valid (host_rsp_valid[0]),
    .hrsp_w_ready (host_rsp_ready[0]),
    .hrsp_w_tag   (host_rsp_tag[0]),
    .hrsp_w_retry (host_rsp_retry[0]),
    .hrsp_w_error (host_rsp_error[0]),
    .hrsp_w_data  (host_rsp_data[0]),
    .grsp_e_valid (guest_rsp_valid[1]),
    .grsp_e_ready (guest_rsp_ready[1]),
    .grsp_e_tag   (guest_rsp_tag[1]),
    .grsp_e_retry (guest_rsp_retry[1]),
    .grsp_e_error (guest_rsp_error[1]),
    .grsp_e_data  (guest_rsp_data[1]),
    .hrsp_e_valid (host_rsp_valid[1]),
    .hrsp_e_ready (host_rsp_ready[1]),
    .hrsp_e_tag   (host_rsp_tag[1]),
    .hrsp_e_retry (host_rsp_retry[1]),
    .hrsp_e_error (host_rsp_error[1]),
    .hrsp_e_data  (host_rsp_data[1]),
    .dmiss_valid  (miss_valid[4]),
    .dmiss_ready  (miss_ready[4]),
    .dmiss_addr   (miss_addr[4]),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_error   (fill_error),
    .fill_data    (fill_data),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_status   (reg_status),
    .reg_rdata    (reg_rdata),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_busy     (inv_busy),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (walker_scan_out)
  );

  // BANKS
  mtt_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n_q[0]),
    .lk_valid   (lk_valid[0]),
    .lk_ready   (lk_ready[0]),
    .lk_kind    (lk_kind[0]),
    .lk_addr    (lk_addr[0]),
    .lk_tag     (lk_tag[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_ready  (rsp_ready[0]),
    .rsp_kind   (rsp_kind[0]),
    .rsp_tag    (rsp_tag[0]),
    .rsp_retry  (rsp_retry[0]),
    .rsp_error  (rsp_error[0]),
    .rsp_data   (rsp_data[0]),
    .miss_valid (miss_valid[0]),
    .miss_ready (miss_ready[0]),
    .miss_addr  (miss_addr[0]),
    .miss_slot  (miss_slot[0]),
    .fill_valid (fill_valid),
    .fill_id    (fill_id),
    .fill_error (fill_error),
    .fill_data  (fill_data),
    .bank_id    (2'd0),
    .inv_valid  (inv_valid),
    .inv_kind   (inv_kind),
    .stale_busy (stale_busy[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (bank_scan_out[0])
  );

  mtt_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n_q[1]),
    .lk_valid   (lk_valid[1]),
    .lk_ready   (lk_ready[1]),
    .lk_kind    (lk_kind[1]),
    .lk_addr    (lk_addr[1]),
    .lk_tag     (lk_tag[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_ready  (rsp_ready[1]),
    .rsp_kind   (rsp_kind[1]),
    .rsp_tag    (rsp_tag[1]),
    .rsp_retry  (rsp_retry[1]),
    .rsp_error  (rsp_error[1]),
    .rsp_data   (rsp_data[1]),
    .miss_valid (miss_valid[1]),
    .miss_ready (miss_ready[1]),
    .miss_addr  (miss_addr[1]),
    .miss_slot  (miss_slot[1]),
    .fill_valid (fill_valid),
    .fill_id    (fill_id),
    .fill_error (fill_error),
    .fill_data  (fill_data),
    .bank_id    (2'd1),
    .inv_valid  (inv_valid),
    .inv_kind   (inv_kind),
    .stale_busy (stale_busy[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (bank_scan_out[1])
  );

  mtt_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n_q[2]),
    .lk_valid   (lk_valid[2]),
    .lk_ready   (lk_ready[2]),
    .lk_kind    (lk_kind[2]),
    .lk_addr    (lk_addr[2]),
    .lk_tag     (lk_tag[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_ready  (rsp_ready[2]),
    .rsp_kind   (rsp_kind[2]),
    .rsp_tag    (rsp_tag[2]),
    .rsp_retry  (rsp_retry[2]),
    .rsp_error  (rsp_error[2]),
    .rsp_data   (rsp_data[2]),
    .miss_valid (miss_valid[2]),
    .miss_ready (miss_ready[2]),
    .miss_addr  (miss_addr[2]),
    .miss_slot  (miss_slot[2]),
    .fill_valid (south_fill_valid_q),
    .fill_id    (south_fill_id_q),
    .fill_error (south_fill_error_q),
    .fill_data  (south_fill_data_q),
    .bank_id    (2'd2),
    .inv_valid  (inv_valid),
    .inv_kind   (inv_kind),
    .stale_busy (stale_busy[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (bank_scan_out[2])
  );

  mtt_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n_q[3]),
    .lk_valid   (lk_valid[3]),
    .lk_ready   (lk_ready[3]),
    .lk_kind    (lk_kind[3]),
    .lk_addr    (lk_addr[3]),
    .lk_tag     (lk_tag[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_ready  (rsp_ready[3]),
    .rsp_kind   (rsp_kind[3]),
    .rsp_tag    (rsp_tag[3]),
    .rsp_retry  (rsp_retry[3]),
    .rsp_error  (rsp_error[3]),
    .rsp_data   (rsp_data[3]),
    .miss_valid (miss_valid[3]),
    .miss_ready (miss_ready[3]),
    .miss_addr  (miss_addr[3]),
    .miss_slot  (miss_slot[3]),
    .fill_valid (south_fill_valid_q),
    .fill_id    (south_fill_id_q),
    .fill_error (south_fill_error_q),
    .fill_data  (south_fill_data_q),
    .bank_id    (2'd3),
    .inv_valid  (inv_valid),
    .inv_kind   (inv_kind),
    .stale_busy (stale_busy[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (bank_scan_out[3])
  );

  // SCAN
  // Chains are stitched after synthesis, so the RTL ties the top chain outputs low.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^{scan_in[25:24], walker_scan_out, bank_scan_out};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
