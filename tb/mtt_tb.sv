`timescale 1ns/1ps

module mtt_tb;

  import mtt_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 0.909;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic m_axi_aresetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The ring clock starts at an odd offset so that its edges drift against clk.
  initial begin
    #3.217;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // DESIGN
  logic         wr_valid = 0;
  logic         wr_ready;
  logic [127:0] wr_data = '0;
  logic         run_valid;
  logic         run_ready = 0;
  logic [95:0]  run_data;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [51:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [5:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         ring_in_valid = 0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 0;
  logic [25:0]  scan_in = '0;
  logic [25:0]  scan_out;

  mtt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .m_axi_aresetn  (m_axi_aresetn),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .run_valid      (run_valid),
    .run_ready      (run_ready),
    .run_data       (run_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mtt_tb_axi_memory u_memory (
    .clk     (clk),
    .aresetn (m_axi_aresetn),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arid    (m_axi_arid),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  // SCOREBOARD
  class expectation;
    request_t    request;
    run_list_t   primary;
    run_list_t   secondary;
    bit          loose;
    bit          primary_matches;
    bit          secondary_matches;
    run_list_t   received;
    longint      accept_cycle;
  endclass

  expectation  pending[$];
  request_t    send_queue[$];
  longint      cycle = 0;
  longint      watchdog_cycles = 200000;
  longint      completion_bound = 4000;
  int          wr_gap_percent = 0;
  int          run_ready_percent = 100;
  bit          run_hold = 0;
  bit          change_window = 0;      // requests accepted now may see the old or the new image
  int unsigned completed_requests = 0;
  longint      completed_pages = 0;
  longint      last_run_cycle = 0;
  realtime     last_run_time = 0;
  longint      completion_cycle [int];   // by request tag, when its last descriptor was taken
  longint      accept_cycle_of [int];
  realtime     accept_time_of [int];
  bit [15:0]   next_tag = 16'h0100;

  // Requests accepted while this tag is incomplete fail the run (invalidation drain check).
  bit          drain_watch = 0;
  int          drain_tag = 0;

  // Latency probe
  bit          probe_armed = 0;
  bit          probe_waiting = 0;
  longint      probe_handshake_cycle = 0;
  int          probe_result = -1;

  // Reset tracking, bit 0 newest
  bit [7:0]    core_history = '0;
  bit [7:0]    core_known = '0;      // history bits that come from real samples
  bit          core_settled = 0;     // a reset has reached the partitions since time zero
  bit          core_was_held = 1;
  localparam int FIRST_ACCEPT_LIMIT = 8;
  int unsigned first_edge_acceptances = 0;
  bit          first_edge_waiting = 0;
  longint      first_edge_cycle = 0;
  bit          ar_was_waiting = 0;
  bit          run_was_waiting = 0;
  bit [95:0]   run_waiting_data;

  // wr_ready edges, as the cycles in which the new level is first seen
  bit          wr_ready_seen = 0;
  longint      wr_ready_fall_cycle = 0;
  longint      wr_ready_rise_cycle = 0;

  function automatic bit core_held();
    return core_history[CORE_RESET_EDGES - 1] == 0;
  endfunction

  // The partitions' ports are gated by their reset at this edge.
  function automatic bit core_in_reset();
    return core_held() && core_known[CORE_RESET_EDGES - 1];
  endfunction

  // The partitions' ports carry defined state and no reset is on its way to
  // them. Between the two, at power-up and for the first edges of every core
  // reset, the ports are not judged.
  function automatic bit core_running();
    return core_settled && core_history[CORE_RESET_EDGES - 1:0] == '1;
  endfunction

  function automatic bit core_first_edge();
    return core_history[CORE_RESET_EDGES - 1] && !core_history[CORE_RESET_EDGES];
  endfunction

  function automatic void accept_request(request_t request);
    expectation entry;
    entry = new;
    entry.request = request;
    entry.primary = host::translate(request, 0);
    entry.loose = change_window;
    if (change_window) begin
      entry.secondary = host::translate(request, 1);
    end
    entry.primary_matches = 1;
    entry.secondary_matches = entry.loose;
    entry.accept_cycle = cycle;
    pending.push_back(entry);
    accept_cycle_of[int'(request.tag)] = cycle;
    accept_time_of[int'(request.tag)] = $realtime;
  endfunction

  // Requests in flight when memory changes may see either image.
  function automatic void loosen_in_flight();
    foreach (pending[index]) begin
      if (!pending[index].loose) begin
        pending[index].loose = 1;
        pending[index].secondary = host::translate(pending[index].request, 0);
        pending[index].secondary_matches = 1;
        for (int position = 0; position < pending[index].received.size(); position++) begin
          if (position >= pending[index].secondary.size()
              || pending[index].secondary[position] != pending[index].received[position]) begin
            pending[index].secondary_matches = 0;
          end
        end
      end
    end
  endfunction

  // Requests in flight must now see the new image only.
  function automatic void retarget_in_flight();
    foreach (pending[index]) begin
      pending[index].primary = host::translate(pending[index].request, 0);
      pending[index].loose = 0;
      pending[index].secondary_matches = 0;
    end
  endfunction

  function automatic string expected_text(run_list_t runs);
    string text;
    text = "";
    foreach (runs[index]) begin
      text = {text, " ", run_text(runs[index])};
    end
    return text;
  endfunction

  function automatic void check_run(run_t run);
    expectation entry;
    int position;
    if (pending.size() == 0) begin
      fail($sformatf("run descriptor %s with no request outstanding", run_text(run)));
    end
    entry = pending[0];
    position = entry.received.size();
    if (position >= entry.primary.size() || entry.primary[position] != run) begin
      entry.primary_matches = 0;
    end
    if (!entry.loose || position >= entry.secondary.size() || entry.secondary[position] != run) begin
      entry.secondary_matches = 0;
    end
    if (!entry.primary_matches && !entry.secondary_matches) begin
      fail($sformatf("request %s descriptor %0d is %s, expected%s%s", request_text(entry.request), position,
                     run_text(run), expected_text(entry.primary),
                     entry.loose ? {" or", expected_text(entry.secondary)} : ""));
    end
    entry.received.push_back(run);
    if (run.last) begin
      void'(pending.pop_front());
      completed_requests++;
      if (run.status == STATUS_OK) begin
        completed_pages += page_count(entry.request);
      end
      completion_cycle[int'(entry.request.tag)] = cycle;
      last_run_cycle = cycle;
      last_run_time = $realtime;
    end
  endfunction

  // CORE PORTS
  always @(posedge clk) begin
    request_t presented;
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the test did not finish in %0d cycles", watchdog_cycles));
    end

    // reset windows
    if (core_in_reset()) begin
      if (wr_ready) begin
        fail("wr_ready high while the walker is in reset");
      end
      if (run_valid) begin
        fail("run_valid high while the walker is in reset");
      end
    end

    // The AR register gets one edge more than the partitions' ports.
    if (core_in_reset() && core_known[CORE_RESET_EDGES] && !core_history[CORE_RESET_EDGES]
        && m_axi_arvalid && !ar_was_waiting) begin
      fail($sformatf("new AXI read of %013h issued while the core is in reset", m_axi_araddr));
    end
    ar_was_waiting = m_axi_arvalid && !m_axi_arready;

    if (wr_ready && !wr_ready_seen) begin
      wr_ready_rise_cycle = cycle;
    end
    if (!wr_ready && wr_ready_seen) begin
      wr_ready_fall_cycle = cycle;
    end
    wr_ready_seen = wr_ready;

    // run port
    if (core_running()) begin
      if (run_was_waiting && (!run_valid || run_data != run_waiting_data)) begin
        fail($sformatf("run descriptor %s withdrawn or changed before run_ready", run_text(run_waiting_data)));
      end
      if (run_valid && run_ready) begin
        check_run(run_data);
      end
    end
    run_was_waiting = run_valid && !run_ready;
    run_waiting_data = run_data;
    if (probe_waiting && run_valid) begin
      probe_result = int'(cycle - probe_handshake_cycle - 1);
      probe_waiting = 0;
    end

    // work request port
    // A request held across the end of a core reset must be taken soon after it.
    if (core_first_edge() && wr_valid) begin
      first_edge_waiting = 1;
      first_edge_cycle = cycle;
    end
    if (first_edge_waiting && !(wr_valid && wr_ready) && cycle - first_edge_cycle >= FIRST_ACCEPT_LIMIT) begin
      fail($sformatf("request held across the core reset not accepted within %0d cycles", FIRST_ACCEPT_LIMIT));
    end
    if (first_edge_waiting && wr_valid && wr_ready) begin
      $display("request held across the core reset accepted %0d cycles after the partitions left reset",
               cycle - first_edge_cycle);
      first_edge_waiting = 0;
      first_edge_acceptances++;
    end
    if (wr_valid && wr_ready) begin
      presented = wr_data;
      if (drain_watch && !completion_cycle.exists(drain_tag) && core_running()) begin
        fail($sformatf("request %s accepted while an invalidation waits for request %04h to drain",
                       request_text(presented), drain_tag));
      end
      accept_request(presented);
      if (probe_armed) begin
        probe_armed = 0;
        probe_waiting = 1;
        probe_handshake_cycle = cycle;
      end
    end

    // a core reset drops everything in flight
    if (core_held() && !core_was_held) begin
      pending.delete();
      reset_registers();
    end
    core_was_held = core_held();
    if (core_in_reset()) begin
      core_settled = 1;
    end

    if (pending.size() != 0 && !core_held() && cycle - pending[0].accept_cycle > completion_bound) begin
      fail($sformatf("request %s not complete %0d cycles after it was accepted (%0d descriptors taken, %0d AXI reads outstanding)",
                     request_text(pending[0].request), completion_bound, pending[0].received.size(), axi_outstanding));
    end

    // drive
    if (!wr_valid || wr_ready) begin
      if (send_queue.size() != 0 && $urandom_range(99) >= wr_gap_percent) begin
        wr_data <= send_queue.pop_front();
        wr_valid <= 1;
      end else begin
        wr_valid <= 0;
      end
    end
    run_ready <= !run_hold && $urandom_range(99) < run_ready_percent;
    core_history <= {core_history[6:0], rst_n};
    core_known <= {core_known[6:0], 1'b1};
  end

`ifdef MTT_TB_PARTITION_PORTS
  `include "mtt_tb_partition_ports.svh"
`endif

  // RING MASTER
  typedef struct {
    flit_t  flit;
    bit     at_restart;                  // drive in the first cycle after a ring reset
    bit     idle;                        // leave the ring input empty for one cycle
  } transmit_t;

  typedef struct {
    flit_t  flit;
    flit_t  mask;
    longint due;
  } forward_t;

  typedef struct {
    int     id;
    bit     write;
    bit [11:0] address;
    bit [31:0] data;
  } access_t;

  typedef struct {
    int     id;
    flit_t  flit;
    longint cycle;
    longint core_cycle;
  } reply_t;

  transmit_t ring_transmit[$];
  forward_t  ring_forwards[$];
  access_t   ring_waiting[$];
  reply_t    ring_replies[$];
  longint    ring_cycle = 0;
  int        ring_serial = 0;
  bit [7:0]  ring_history = '0;
  bit [7:0]  ring_known = '0;
  bit        ring_settled = 0;             // a reset has reached ring_out since time zero
  longint    ring_last_driven_cycle = 0;
  longint    ring_idle_cycle = 0;
  int        ring_restart_sends = 0;

  // The station is out of reset at this ring edge.
  function automatic bit ring_running();
    return ring_history[RING_RESET_EDGES - 1] == 1;
  endfunction

  // The next ring edge is the first one after a ring reset.
  function automatic bit ring_restarting();
    return ring_history[RING_RESET_EDGES - 2] && !ring_history[RING_RESET_EDGES - 1];
  endfunction

  // ring_out_valid is held low by the ring reset at this edge.
  function automatic bit ring_out_held();
    return !ring_history[RING_OUTPUT_EDGES - 1] && ring_known[RING_OUTPUT_EDGES - 1];
  endfunction

  // ring_out carries defined state and no ring reset is on its way to it.
  function automatic bit ring_out_judged();
    return ring_settled && ring_history[RING_OUTPUT_EDGES - 1:0] == '1;
  endfunction

  always @(posedge ring_clk) begin
    flit_t observed;
    flit_t expected;
    bit    matched;
    transmit_t next;
    access_t access;
    reply_t reply;

    // ring output
    observed = ring_out_data;
    if (ring_out_held() && ring_out_valid) begin
      fail("ring_out_valid high while the ring side is in reset");
    end
    if (ring_forwards.size() != 0 && ring_forwards[0].due < ring_cycle) begin
      fail($sformatf("flit %016h was not forwarded in its ring cycle", ring_forwards[0].flit));
    end
    // A flit due while ring_out is not judged may have reached the station in reset and been dropped.
    if (ring_forwards.size() != 0 && ring_forwards[0].due == ring_cycle) begin
      expected = ring_forwards[0].flit;
      if (ring_out_judged()
          && (!ring_out_valid || (observed & ring_forwards[0].mask) != (expected & ring_forwards[0].mask))) begin
        fail($sformatf("ring_out cycle %0d: expected flit %016h (mask %016h), saw valid %0d data %016h",
                       ring_cycle, expected, ring_forwards[0].mask, ring_out_valid, observed));
      end
      void'(ring_forwards.pop_front());
    end else if (ring_out_valid) begin
      matched = 0;
      if (observed.station == STATION_ID && observed.reply) begin
        for (int index = 0; index < ring_waiting.size(); index++) begin
          if (ring_waiting[index].write == observed.write && ring_waiting[index].address == observed.address) begin
            matched = 1;
            if (ring_out_judged() && observed.write && observed.data != ring_waiting[index].data) begin
              fail($sformatf("write reply %016h does not echo the write data %08h", observed,
                             ring_waiting[index].data));
            end
            reply.id = ring_waiting[index].id;
            reply.flit = observed;
            reply.cycle = ring_cycle;
            reply.core_cycle = cycle;
            ring_replies.push_back(reply);
            invalidation_open = 0;
            ring_waiting.delete(index);
            break;
          end
        end
      end
      if (!matched && ring_out_judged()) begin
        fail($sformatf("spurious flit %016h on ring_out", observed));
      end
    end

    // ring input
    ring_in_valid <= 0;
    if (ring_transmit.size() != 0) begin
      next = ring_transmit[0];
      if (next.idle && ring_running()) begin
        void'(ring_transmit.pop_front());
        ring_idle_cycle = ring_cycle;
      end else if (next.at_restart ? ring_restarting() : ring_running()) begin
        void'(ring_transmit.pop_front());
        ring_in_valid <= 1;
        ring_in_data <= next.flit;
        ring_last_driven_cycle = ring_cycle;
        if (next.at_restart) begin
          ring_restart_sends++;
        end
        if (next.flit.station != STATION_ID || next.flit.reply) begin
          ring_forwards.push_back('{flit: next.flit, mask: '1, due: ring_cycle + 2});
        end else if (ring_waiting.size() != 0) begin
          // The station holds an access, so this one is answered busy in its own slot.
          expected = next.flit;
          expected.reply = 1;
          expected.status = RING_BUSY;
          ring_forwards.push_back('{flit: expected, mask: next.flit.write ? 64'hFFF0_0FFF_FFFF_FFFF
                                                                     : 64'hFFF0_0FFF_0000_0000,
                                    due: ring_cycle + 2});
        end else begin
          if (next.flit.write && next.flit.address == REG_INVALIDATE) begin
            invalidations_sent++;
            invalidation_open = 1;
          end
          access.id = int'(next.flit.reserved);
          access.write = next.flit.write;
          access.address = next.flit.address;
          access.data = next.flit.data;
          ring_waiting.push_back(access);
        end
      end
    end

    if (ring_out_held()) begin
      ring_settled = 1;
    end
    ring_cycle <= ring_cycle + 1;
    ring_history <= {ring_history[6:0], ring_rst_n};
    ring_known <= {ring_known[6:0], 1'b1};
  end

  // The reserved field of a request carries the access number, which the
  // station does not echo, so replies are matched by address and direction.
  function automatic int ring_request(bit write, bit [11:0] address, bit [31:0] data, bit at_restart = 0);
    transmit_t entry;
    ring_serial = (ring_serial + 1) % 256;
    entry.flit = '{station: STATION_ID, reply: 1'b0, write: write, status: 2'b00, reserved: 8'(ring_serial),
                   address: address, data: write ? data : $urandom()};
    entry.at_restart = at_restart;
    entry.idle = 0;
    ring_transmit.push_back(entry);
    return ring_serial;
  endfunction

  // IMAGE LAYOUT
  localparam bit [51:0] TABLE_BASE = 52'h1_2340_0567_8000;
  localparam bit [39:0] ARRAY_AREA = 40'h02_0000_0000;
  localparam bit [39:0] LEAF_AREA = 40'h03_0000_0000;

  typedef struct {
    bit [15:0] index;
    bit [23:0] key;
    bit [4:0]  vf;
    bit        read;
    bit        write;
    bit [35:0] first_vpage;
    bit [19:0] npages;
    bit [39:0] array_base;
  } region_t;

  region_t   regions[$];
  bit [51:0] table_base = TABLE_BASE;
  bit        index_taken [bit [15:0]];
  bit [39:0] layout_leaf_base [32];
  bit [31:0] layout_leaf_size [32];
  bit        layout_enable [32];
  bit        layout_used [32];
  bit [39:0] next_host_page;
  longint    next_guest_line [32];
  int        wide_regions[$];

  function automatic descriptor_t region_descriptor(region_t region, bit valid);
    descriptor_t descriptor;
    descriptor.valid = valid;
    descriptor.vf = region.vf;
    descriptor.key = region.key;
    descriptor.read = region.read;
    descriptor.write = region.write;
    descriptor.first_vpage = region.first_vpage;
    descriptor.npages = region.npages;
    descriptor.array_base = region.array_base;
    return descriptor;
  endfunction

  function automatic void use_vf(int vf, bit enable = 1, bit [31:0] leaf_size = 32'h0010_0000);
    layout_used[vf] = 1;
    layout_enable[vf] = enable;
    layout_leaf_base[vf] = LEAF_AREA + 40'(vf) * 40'h0001_0000;
    layout_leaf_size[vf] = leaf_size;
  endfunction

  function automatic int add_region(bit [15:0] index, int vf, bit [19:0] npages, bit read = 1, bit write = 1);
    region_t region;
    region.index = index;
    region.key = {index, 8'($urandom)};
    region.vf = 5'(vf);
    region.read = read;
    region.write = write;
    region.first_vpage = {4'($urandom), 12'($urandom), 20'h00000};
    region.npages = npages;
    region.array_base = ARRAY_AREA + 40'(regions.size()) * 40'd4;
    regions.push_back(region);
    index_taken[index] = 1;
    host::write_descriptor(table_base, index, region_descriptor(region, 1));
    return regions.size() - 1;
  endfunction

  function automatic void write_region(int region, bit valid = 1);
    host::write_descriptor(table_base, regions[region].index, region_descriptor(regions[region], valid));
  endfunction

  function automatic bit [39:0] random_page();
    return {8'($urandom), 32'($urandom)};
  endfunction

  // A region under a free table index below NENT, with its page array and
  // virtual pages anywhere in their address spaces.
  function automatic int add_wide_region(int vf, bit [19:0] npages, bit [39:0] array_base);
    bit [15:0] index;
    bit [35:0] first_vpage;
    int region;
    do begin
      index = 16'($urandom_range(int'(nent) - 1));
    end while (index_taken.exists(index));
    region = add_region(index, vf, npages);
    first_vpage = {4'($urandom), 32'($urandom)};
    if (first_vpage > 36'hF_FFFF_FFFF - 36'(npages)) begin
      first_vpage = first_vpage - 36'(npages);
    end
    regions[region].first_vpage = first_vpage;
    regions[region].array_base = array_base;
    write_region(region);
    return region;
  endfunction

  // Mostly below the VF's leaf table size, sometimes at its edge or far beyond.
  function automatic bit [39:0] wide_guest_page(int vf);
    bit [31:0] size;
    size = layout_leaf_size[vf];
    case ($urandom_range(19))
      0: return 40'(size) + 40'($urandom_range(3));
      1: return {8'($urandom_range(255, 1)), 32'($urandom)};
      2: return 40'(size) - 40'd1;
      default: return 40'($urandom_range(size - 1));
    endcase
  endfunction

  // A guest page whose leaf entry sits alone in its line, so every page needs its own host lookup.
  function automatic bit [39:0] fresh_guest_page(int vf);
    bit [39:0] page;
    page = 40'(next_guest_line[vf]) * 40'd4 + 40'($urandom_range(3));
    next_guest_line[vf]++;
    return page;
  endfunction

  // Host pages are never handed out twice, so a line answered for the wrong lookup shows.
  function automatic bit [39:0] host_page_after(bit [39:0] previous, int contiguous_percent);
    if ($urandom_range(99) < contiguous_percent && previous + 40'd1 > next_host_page) begin
      next_host_page = previous + 40'd1;
    end else begin
      next_host_page = next_host_page + 40'($urandom_range(4000, 16));
    end
    return next_host_page;
  endfunction

  function automatic void map_page(int region, int page_index, bit [39:0] guest_page, bit [39:0] host_page,
                                   bit guest_valid = 1, bit host_valid = 1);
    host::write_guest_entry(regions[region].array_base, 36'(page_index), guest_valid, guest_page);
    host::write_leaf_entry(layout_leaf_base[regions[region].vf], guest_page, host_valid, 1, host_page);
  endfunction

  function automatic bit [39:0] guest_page_of(int region, int page_index);
    bit [63:0] entry;
    entry = host::read_entry(guest_entry_address(regions[region].array_base, 36'(page_index)), 0);
    return entry[51:12];
  endfunction

  function automatic bit [46:0] descriptor_line(int region);
    bit [51:0] address;
    address = descriptor_address(table_base, regions[region].index);
    return address[51:5];
  endfunction

  function automatic bit [46:0] guest_line(int region, int page_index);
    bit [51:0] address;
    address = guest_entry_address(regions[region].array_base, 36'(page_index));
    return address[51:5];
  endfunction

  function automatic bit [46:0] leaf_line(int vf, bit [39:0] guest_page);
    bit [51:0] address;
    address = leaf_entry_address(layout_leaf_base[vf], guest_page);
    return address[51:5];
  endfunction

  function automatic bit [1:0] error_response();
    return $urandom_range(1) ? 2'b11 : 2'b10;
  endfunction

  // Maps pages [0, count) of a region over the VF's whole leaf table. Runs of
  // consecutive guest pages share leaf lines, and a few entries are invalid
  // or sit in lines that always return an AXI error.
  function automatic void map_wide_pages(int region, int count);
    int vf;
    bit [39:0] guest_page;
    bit [39:0] host_page;
    vf = regions[region].vf;
    guest_page = wide_guest_page(vf);
    host_page = random_page();
    for (int page = 0; page < count; page++) begin
      if ($urandom_range(99) < 50) begin
        guest_page = guest_page + 40'd1;
      end else begin
        guest_page = wide_guest_page(vf);
      end
      host_page = $urandom_range(99) < 60 ? host_page + 40'd1 : random_page();
      map_page(region, page, guest_page, host_page, $urandom_range(99) >= 2, $urandom_range(99) >= 2);
      if ($urandom_range(99) == 0) begin
        error_lines[guest_line(region, page)] = error_response();
      end
      if ($urandom_range(99) == 0) begin
        error_lines[leaf_line(vf, guest_page)] = error_response();
      end
    end
  endfunction

  // New leaf entries for the guest pages of a region, at the VF's current leaf base.
  function automatic void remap_leaves(int region, int count);
    int vf;
    bit [39:0] guest_page;
    bit [39:0] host_page;
    vf = regions[region].vf;
    host_page = random_page();
    for (int page = 0; page < count; page++) begin
      guest_page = guest_page_of(region, page);
      host_page = $urandom_range(99) < 60 ? host_page + 40'd1 : random_page();
      host::write_leaf_entry(layout_leaf_base[vf], guest_page, $urandom_range(99) >= 2, 1, host_page);
      if ($urandom_range(99) == 0) begin
        error_lines[leaf_line(vf, guest_page)] = error_response();
      end
    end
  endfunction

  // Maps pages [first, first + count) of a region, each guest page in its own leaf line.
  function automatic void map_pages(int region, int first, int count, int contiguous_percent);
    bit [39:0] host_page;
    host_page = next_host_page;
    for (int page = first; page < first + count; page++) begin
      host_page = host_page_after(host_page, contiguous_percent);
      map_page(region, page, fresh_guest_page(regions[region].vf), host_page);
    end
  endfunction

  // A request over pages [page_index, page_index + pages) with random first and last offsets.
  function automatic request_t make_request(int region, int page_index, int pages, bit write = 0);
    request_t request;
    longint unsigned start;
    longint unsigned finish;
    start = ((longint'(regions[region].first_vpage) + longint'(page_index)) << 12) + longint'($urandom_range(4095));
    finish = ((longint'(regions[region].first_vpage) + longint'(page_index + pages - 1)) << 12)
             + longint'($urandom_range(4096, 1));
    if (finish <= start) begin
      finish = start + 1 + longint'($urandom_range(4095 - int'(start & 64'hFFF)));
    end
    request.tag = next_tag;
    next_tag++;
    request.reserved = 2'($urandom);
    request.write = write;
    request.vf = regions[region].vf;
    request.key = regions[region].key;
    request.va = 48'(start);
    request.len = 32'(finish - start);
    return request;
  endfunction

  function automatic request_t raw_request(bit [4:0] vf, bit [23:0] key, bit [47:0] va, bit [31:0] len,
                                           bit write = 0);
    request_t request;
    request.tag = next_tag;
    next_tag++;
    request.reserved = 2'b00;
    request.write = write;
    request.vf = vf;
    request.key = key;
    request.va = va;
    request.len = len;
    return request;
  endfunction

  function automatic bit [47:0] page_va(int region, int page_index);
    return 48'((longint'(regions[region].first_vpage) + longint'(page_index)) << 12);
  endfunction

  // WORKING SET
  // Region r uses pages [16r, 16r + 16) of its array, so its guest lines take
  // set r in all four banks, and page k of the set has its leaf entry alone in
  // line k of its VF's table. The 128 pages fit one way of both caches.
  localparam int WORKING_REGIONS = 8;
  localparam int WORKING_PAGES = 16;
  int working_region [WORKING_REGIONS];

  // Timed sequences live in a class so that Verilator keeps each one a
  // function of its own instead of inlining it at every call.
  class bench;

    static task ring_wait(int id, output reply_t reply, input int timeout = 400);
      int waited;
      bit found;
      waited = 0;
      found = 0;
      while (!found) begin
        for (int index = 0; index < ring_replies.size(); index++) begin
          if (ring_replies[index].id == id) begin
            reply = ring_replies[index];
            ring_replies.delete(index);
            found = 1;
            break;
          end
        end
        if (!found) begin
          if (waited >= timeout) begin
            fail($sformatf("no ring reply to access %0d after %0d ring cycles", id, timeout));
          end
          @(posedge ring_clk);
          waited++;
        end
      end
    endtask

    static task ring_access(bit write, bit [11:0] address, bit [31:0] data, output bit [1:0] status,
                               output bit [31:0] read_data, input int timeout = 400);
      reply_t reply;
      int id;
      id = ring_request(write, address, data);
      ring_wait(id, reply, timeout);
      status = reply.flit.status;
      read_data = reply.flit.data;
    endtask

    static task register_write(bit [11:0] address, bit [31:0] data, input int timeout = 400);
      bit [1:0] status;
      bit [31:0] read_data;
      ring_access(1, address, data, status, read_data, timeout);
      if (status != RING_OK) begin
        fail($sformatf("register write %03h = %08h answered with status %0d", address, data, status));
      end
      shadow_register_write(address, data);
    endtask

    static task register_check(bit [11:0] address);
      bit [1:0] status;
      bit [1:0] expected_status;
      bit [31:0] read_data;
      bit [31:0] expected;
      expected_status = shadow_register_read(address, expected);
      ring_access(0, address, '0, status, read_data);
      if (status != expected_status) begin
        fail($sformatf("register read %03h answered with status %0d, expected %0d", address, status,
                       expected_status));
      end
      if (status == RING_OK && read_data != expected) begin
        fail($sformatf("register %03h reads %08h, expected %08h", address, read_data, expected));
      end
    endtask

    // SEQUENCES
    static task send(request_t request);
      send_queue.push_back(request);
    endtask

    static function request_t retagged(request_t request);
      request_t copy;
      copy = request;
      copy.tag = next_tag;
      next_tag++;
      return copy;
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task wait_ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    static task wait_idle(int timeout = 20000);
      int waited;
      waited = 0;
      while (send_queue.size() != 0 || wr_valid || pending.size() != 0) begin
        if (waited >= timeout) begin
          fail($sformatf("traffic not drained after %0d cycles (%0d requests pending)", timeout, pending.size()));
        end
        @(posedge clk);
        waited++;
      end
    endtask

    static task wait_accepted(request_t request, int timeout = 200);
      int waited;
      waited = 0;
      while (!accept_cycle_of.exists(int'(request.tag))) begin
        if (waited >= timeout) begin
          fail($sformatf("request %s not accepted within %0d cycles", request_text(request), timeout));
        end
        @(posedge clk);
        waited++;
      end
    endtask

    static task wait_line_outstanding(bit [46:0] line, int timeout, string what);
      int waited;
      waited = 0;
      while (outstanding_of(line) == 0) begin
        if (waited >= timeout) begin
          fail($sformatf("no read of %s line %012h within %0d cycles", what, line, timeout));
        end
        @(posedge clk);
        waited++;
      end
    endtask

    static task wait_ring_drained(int timeout = 1000);
      int waited;
      waited = 0;
      while (ring_transmit.size() != 0) begin
        if (waited >= timeout) begin
          fail("ring flits not sent");
        end
        @(posedge ring_clk);
        waited++;
      end
    endtask

    static task program_leaf_base(int vf);
      register_write(REG_VF_BASE + 12'(4 * vf + 1), {layout_leaf_base[vf][19:0], 12'h000});
      register_write(REG_VF_BASE + 12'(4 * vf + 2), {12'h000, layout_leaf_base[vf][39:20]});
    endtask

    static task program_vf(int vf);
      program_leaf_base(vf);
      register_write(REG_VF_BASE + 12'(4 * vf + 3), layout_leaf_size[vf]);
      register_write(REG_VF_BASE + 12'(4 * vf + 0), {31'h0, layout_enable[vf]});
    endtask

    static task program_registers(bit [16:0] entries = 17'd1024);
      register_write(REG_RTB_LO, {table_base[31:12], 12'h000});
      register_write(REG_RTB_HI, {12'h000, table_base[51:32]});
      register_write(REG_NENT, {15'h0000, entries});
      for (int vf = 0; vf < 32; vf++) begin
        if (layout_used[vf]) begin
          program_vf(vf);
        end
      end
    endtask

    static task invalidate(bit [2:0] kinds, input int timeout = 3000);
      register_write(REG_INVALIDATE, {29'h0, kinds}, timeout);
    endtask

    static task core_reset_assert();
      int waited;
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 0;
      core_reset_count++;
      waited = 0;
      while (!core_held()) begin
        if (waited >= 20) begin
          fail("the core did not enter reset");
        end
        @(posedge clk);
        waited++;
      end
    endtask

    static task core_reset_release();
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1;
    endtask

    static task wait_core_running(int timeout = 100);
      int waited;
      waited = 0;
      while (core_held()) begin
        if (waited >= timeout) begin
          fail("the core did not leave reset");
        end
        @(posedge clk);
        waited++;
      end
    endtask

    static task power_up();
      rst_n = 0;
      ring_rst_n = 0;
      m_axi_aresetn = 0;
      repeat (6) @(posedge ring_clk);
      @(posedge clk);
      m_axi_aresetn <= 1;
      #(period_ns * 0.3);
      rst_n = 1;
      @(posedge ring_clk);
      #3.0;
      ring_rst_n = 1;
      repeat (4) @(posedge ring_clk);
      wait_core_running();
    endtask

    static function void build_working_set(int contiguous_percent);
      int r;
      bit [39:0] guest_page;
      for (int vf = 0; vf < 4; vf++) begin
        use_vf(vf);
      end
      for (int index = 0; index < WORKING_REGIONS; index++) begin
        working_region[index] = add_region(16'h0010 + 16'(index), index % 4,
                                           20'(WORKING_PAGES * index + 3 * WORKING_PAGES));
      end
      for (int k = 0; k < WORKING_REGIONS * WORKING_PAGES; k++) begin
        r = k / WORKING_PAGES;
        guest_page = 40'(k) * 40'd4 + 40'($urandom_range(3));
        if (k % WORKING_PAGES == 0 || $urandom_range(99) >= contiguous_percent) begin
          next_host_page = next_host_page + 40'($urandom_range(4000, 16));
        end else begin
          next_host_page = next_host_page + 40'd1;
        end
        map_page(working_region[r], WORKING_PAGES * r + k % WORKING_PAGES, guest_page, next_host_page);
      end
      for (int vf = 0; vf < 4; vf++) begin
        next_guest_line[vf] = 4096;
      end
    endfunction

    static function request_t working_request(int r, int first, int pages, bit write = 0);
      return make_request(working_region[r], WORKING_PAGES * r + first, pages, write);
    endfunction

    // Pages [16r + 16, 16r + 48) of the working regions, not read until a test asks for them.
    static function void map_cold_pages(int regions_used);
      for (int r = 0; r < regions_used; r++) begin
        map_pages(working_region[r], WORKING_PAGES * r + WORKING_PAGES, 2 * WORKING_PAGES, 50);
      end
    endfunction

    static task warm_working_set();
      for (int pass = 0; pass < 2; pass++) begin
        for (int r = 0; r < WORKING_REGIONS; r++) begin
          send(working_request(r, 0, WORKING_PAGES));
        end
      end
      wait_idle();
    endtask

    // TESTS
    static task test_workload();
      longint busy_start;
      longint busy_end;
      int unsigned reads_before;
      longint pages_before;
      int unsigned requests_before;
      int queued_pages;
      request_t request;
      request_t first_request;
      int r;
      int first;
      int pages;

      build_working_set(75);
      program_registers();
      warm_working_set();
      wait_cycles(20);

      reads_before = axi_reads;
      pages_before = completed_pages;
      requests_before = completed_requests;
      queued_pages = 0;
      while (queued_pages < 3000) begin
        r = $urandom_range(WORKING_REGIONS - 1);
        first = $urandom_range(WORKING_PAGES - 4);
        pages = $urandom_range(WORKING_PAGES - first, 4);
        request = working_request(r, first, pages);
        if (queued_pages == 0) begin
          first_request = request;
        end
        send(request);
        queued_pages += page_count(request);
      end
      wait_idle();
      busy_start = accept_cycle_of[int'(first_request.tag)];
      busy_end = last_run_cycle;
      if (axi_reads != reads_before) begin
        fail($sformatf("%0d AXI reads during the hit workload", axi_reads - reads_before));
      end
      $display("workload: %0d requests, %0d pages in %0d cycles", completed_requests - requests_before,
               completed_pages - pages_before, busy_end - busy_start);
      $display("FIGURE pages_per_cycle %0.4f", real'(completed_pages - pages_before) / real'(busy_end - busy_start));
      $display("FIGURE busy_start_ns %0.3f", accept_time_of[int'(first_request.tag)]);
      $display("FIGURE busy_end_ns %0.3f", last_run_time);

      wait_cycles(50);
      $display("FIGURE idle_start_ns %0.3f", $realtime);
      wait_cycles(600);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
    endtask

    static task test_latency();
      int worst;
      request_t request;
      build_working_set(50);
      program_registers();
      warm_working_set();
      worst = 0;
      for (int sample = 0; sample < 8; sample++) begin
        wait_cycles(40);
        request = working_request(sample, $urandom_range(WORKING_PAGES - 1), 1);
        probe_result = -1;
        probe_armed = 1;
        send(request);
        wait_idle(200);
        if (probe_result < 0) begin
          fail("the latency probe saw no run descriptor");
        end
        $display("latency sample %0d: %0d cycles", sample, probe_result);
        if (probe_result > worst) begin
          worst = probe_result;
        end
      end
      $display("FIGURE hit_latency_cycles %0d", worst);
    endtask

    static task test_random_hits();
      longint pages_before;
      request_t request;
      request_t first_request;
      build_working_set(50);
      program_registers();
      warm_working_set();
      axi_arready_stall_percent = 30;
      run_ready_percent = 70;
      pages_before = completed_pages;
      for (int count = 0; count < 1200; count++) begin
        request = working_request($urandom_range(WORKING_REGIONS - 1), $urandom_range(WORKING_PAGES - 1), 1,
                                  1'($urandom_range(1)));
        if (count == 0) begin
          first_request = request;
        end
        send(request);
      end
      wait_idle();
      $display("FIGURE random_hit_pages_per_cycle %0.4f",
               real'(completed_pages - pages_before) / real'(last_run_cycle - accept_cycle_of[int'(first_request.tag)]));
      single_bank_hits();
    endtask

    // One-page hits whose guest lines all lie in bank 0, in sets that the working
    // set leaves one way free, and whose leaf lines lie in banks 1 to 3. Every page
    // passes bank 0 once, so the rate cannot exceed bank 0's, three lookups in four
    // cycles. A bank that took only every other lookup would hold it at 0.5.
    static task single_bank_hits();
      int region;
      int page;
      int pages [$];
      longint pages_before;
      request_t request;
      request_t first_request;
      real rate;

      axi_arready_stall_percent = 0;
      run_ready_percent = 100;
      use_vf(5);
      program_vf(5);
      region = add_wide_region(5, 20'd1024, random_page());
      for (int k = 8; k < 64; k++) begin
        if (k % 32 >= 8) begin
          page = 16 * k;
          map_page(region, page, 40'(16 * k + 4 * (1 + k % 3)), random_page());
          pages.push_back(page);
        end
      end
      foreach (pages[index]) begin
        send(make_request(region, pages[index], 1));
      end
      wait_idle();

      pages_before = completed_pages;
      for (int pass = 0; pass < 4; pass++) begin
        foreach (pages[index]) begin
          request = make_request(region, pages[index], 1);
          if (pass == 0 && index == 0) begin
            first_request = request;
          end
          send(request);
        end
      end
      wait_idle();
      rate = real'(completed_pages - pages_before) / real'(last_run_cycle - accept_cycle_of[int'(first_request.tag)]);
      $display("FIGURE single_bank_pages_per_cycle %0.4f", rate);
      if (rate < 0.55) begin
        fail($sformatf("one-page hits through bank 0 ran at %0.4f pages per cycle, expected at least 0.55", rate));
      end
    endtask

    static function void three_tags(output bit [39:0] tags [3]);
      tags[0] = random_page();
      tags[1] = ~tags[0];
      do begin
        tags[2] = random_page();
      end while (tags[2] == tags[0] || tags[2] == tags[1]);
    endfunction

    // LRU ORDER
    // Every set of both kinds in every bank goes through lines A, B and C in
    // the order below, and a line must be read exactly when it is not among
    // the set's two most recently used. A request's guest line and leaf line
    // share bank and set, and the leaf order runs one step ahead, so that an
    // install of one kind lands between accesses of the other. A and B have
    // complementary tags (array bases, and leaf bases of VFs 29 to 31).
    //
    // The second round splits the sets of every bank into group P (sets 0 to
    // 15) and group Q (sets 16 to 31). A step names the sets that take part (P,
    // Q or * for all) and the guest and leaf letters, and ! invalidates both
    // caches. Because one group waits for the other, the other group's hits
    // and installs fall between a set's own access and its next victim
    // choice. The three phases give the groups hits on different ways,
    // installs while the other group holds a line it needs again, and guest
    // and leaf hits on different ways within one request. An LRU update that
    // reached another set or the other kind then evicts the wrong line.
    static task lru_checks();
      int order [16];
      bit [39:0] guest_tags [3];
      bit [39:0] leaf_tags [3];
      int region [3][3];                         // [guest letter][leaf letter]
      int page [128];
      bit [39:0] guest_page [128];
      bit [46:0] lines [2][3][128];              // [kind][letter][bank + 4 * set]
      int recent [2][2];                         // [kind][newest first]
      int letter [2];
      bit expected [2];
      int unsigned reads_before [2][128];
      int unsigned reads;
      string kind_name;
      string steps [$];
      int set_recent [2][128][2];                // [kind][bank + 4 * set][newest first]
      int set_letter [2][128];
      bit set_expected [2][128];
      bit taking_part [128];
      int group;

      order = '{0, 0, 1, 1, 0, 2, 0, 2, 1, 1, 0, 0, 1, 2, 0, 2};
      steps = '{"!", "*AA", "*BB", "PAA", "QBB", "PCC", "PAA", "QCC", "*BB",
                "!", "*AA", "*BB", "*AA", "QCC", "PCC", "*AA", "PBB", "QBB", "*AA",
                "!", "*AA", "*BB", "*AB", "*CC", "*CA", "*AC"};
      three_tags(guest_tags);
      three_tags(leaf_tags);
      for (int k = 0; k < 3; k++) begin
        use_vf(29 + k, 1, 32'd1024);
        layout_leaf_base[29 + k] = leaf_tags[k];
        program_vf(29 + k);
      end
      for (int guest = 0; guest < 3; guest++) begin
        for (int leaf = 0; leaf < 3; leaf++) begin
          region[guest][leaf] = add_wide_region(29 + leaf, 20'd512, guest_tags[guest]);
        end
      end
      for (int index = 0; index < 128; index++) begin
        page[index] = 4 * index + $urandom_range(3);
        guest_page[index] = 40'(4 * index + $urandom_range(3));
        for (int k = 0; k < 3; k++) begin
          map_page(region[k][k], page[index], guest_page[index], random_page());
          lines[0][k][index] = guest_line(region[k][k], page[index]);
          lines[1][k][index] = leaf_line(29 + k, guest_page[index]);
        end
      end

      invalidate(INVALIDATE_GUEST | INVALIDATE_LEAF);
      recent = '{'{-1, -1}, '{-1, -1}};
      for (int step = 0; step < 16; step++) begin
        for (int kind = 0; kind < 2; kind++) begin
          letter[kind] = order[(step + kind) % 16];
          expected[kind] = recent[kind][0] != letter[kind] && recent[kind][1] != letter[kind];
          if (recent[kind][0] != letter[kind]) begin
            recent[kind][1] = recent[kind][0];
            recent[kind][0] = letter[kind];
          end
        end
        for (int index = 0; index < 128; index++) begin
          for (int kind = 0; kind < 2; kind++) begin
            reads_before[kind][index] = reads_of(lines[kind][letter[kind]][index]);
          end
          send(make_request(region[letter[0]][letter[1]], page[index], 1));
        end
        wait_idle();
        for (int index = 0; index < 128; index++) begin
          for (int kind = 0; kind < 2; kind++) begin
            reads = reads_of(lines[kind][letter[kind]][index]) - reads_before[kind][index];
            if (reads != int'(expected[kind])) begin
              kind_name = "guest";
              if (kind == 1) begin
                kind_name = "host leaf";
              end
              fail($sformatf("LRU step %0d: %s line %c (%012h) of bank %0d set %0d read %0d times, expected %0d",
                             step + 1, kind_name, 8'("A") + 8'(letter[kind]), lines[kind][letter[kind]][index],
                             index % 4, index / 4, reads, expected[kind]));
            end
          end
        end
      end

      // GROUPS OF SETS
      foreach (steps[step]) begin
        if (steps[step] == "!") begin
          invalidate(INVALIDATE_GUEST | INVALIDATE_LEAF);
          for (int index = 0; index < 128; index++) begin
            set_recent[0][index] = '{-1, -1};
            set_recent[1][index] = '{-1, -1};
          end
          continue;
        end
        group = steps[step][0] == "P" ? 0 : steps[step][0] == "Q" ? 1 : -1;
        for (int index = 0; index < 128; index++) begin
          taking_part[index] = group < 0 || index / 64 == group;
          if (!taking_part[index]) begin
            continue;
          end
          for (int kind = 0; kind < 2; kind++) begin
            set_letter[kind][index] = int'(steps[step][kind + 1]) - int'("A");
            set_expected[kind][index] = set_recent[kind][index][0] != set_letter[kind][index]
                                        && set_recent[kind][index][1] != set_letter[kind][index];
            if (set_recent[kind][index][0] != set_letter[kind][index]) begin
              set_recent[kind][index][1] = set_recent[kind][index][0];
              set_recent[kind][index][0] = set_letter[kind][index];
            end
            reads_before[kind][index] = reads_of(lines[kind][set_letter[kind][index]][index]);
          end
          send(make_request(region[set_letter[0][index]][set_letter[1][index]], page[index], 1));
        end
        wait_idle();
        for (int index = 0; index < 128; index++) begin
          if (!taking_part[index]) begin
            continue;
          end
          for (int kind = 0; kind < 2; kind++) begin
            reads = reads_of(lines[kind][set_letter[kind][index]][index]) - reads_before[kind][index];
            if (reads != int'(set_expected[kind][index])) begin
              kind_name = "guest";
              if (kind == 1) begin
                kind_name = "host leaf";
              end
              fail($sformatf("LRU group step %s (%0d): %s line %c (%012h) of bank %0d set %0d read %0d times, expected %0d",
                             steps[step], step, kind_name, 8'("A") + 8'(set_letter[kind][index]),
                             lines[kind][set_letter[kind][index]][index], index % 4, index / 4, reads,
                             set_expected[kind][index]));
            end
          end
        end
      end
    endtask

    static task misses_traffic(int pages_per_region);
      int region;
      int page;
      int pages;
      axi_latency_min = 20;
      axi_latency_max = 250;
      axi_arready_stall_percent = 20;
      run_ready_percent = 75;
      wr_gap_percent = 20;
      for (int burst = 0; burst < 5; burst++) begin
        for (int index = 0; index < 50; index++) begin
          region = wide_regions[$urandom_range(wide_regions.size() - 1)];
          pages = $urandom_range(12, 1);
          page = $urandom_range(pages_per_region - pages);
          send(make_request(region, page, pages, 1'($urandom_range(1))));
        end
        wait_cycles($urandom_range(1200, 200));
      end
      wait_idle(40000);
      axi_latency_min = 10;
      axi_latency_max = 40;
      axi_arready_stall_percent = 0;
      run_ready_percent = 100;
      wr_gap_percent = 0;
    endtask

    static task test_misses();
      int region;
      int pages;

      table_base = {8'($urandom_range(254)), 32'($urandom), 12'h000};
      program_registers(17'h1_0000);
      axi_latency_min = 10;
      axi_latency_max = 40;
      completion_bound = 20000;
      lru_checks();
      pages = 160;

      // Every VF, with leaf tables and page arrays anywhere and guest pages
      // over the whole leaf table.
      for (int vf = 0; vf < 32; vf++) begin
        use_vf(vf, 1, $urandom_range(32'hFFFF_FFFF, 32'h0001_0000));
        layout_leaf_base[vf] = random_page();
      end
      for (int index = 0; index < 48; index++) begin
        region = add_wide_region(index < 32 ? index : $urandom_range(31), 20'(pages), random_page());
        map_wide_pages(region, pages);
        wide_regions.push_back(region);
      end
      program_registers(17'h1_0000);
      misses_traffic(pages);

      // The same guest pages through leaf tables at the complemented bases,
      // so every leaf base bit of every VF is used at both values.
      for (int vf = 0; vf < 32; vf++) begin
        layout_leaf_base[vf] = ~layout_leaf_base[vf];
      end
      foreach (wide_regions[index]) begin
        remap_leaves(wide_regions[index], pages);
      end
      for (int vf = 0; vf < 32; vf++) begin
        program_leaf_base(vf);
      end
      misses_traffic(pages);
      $display("misses: %0d requests, %0d AXI reads", completed_requests, axi_reads);
    endtask

    static task send_and_wait(request_t request, int timeout = 3000);
      send(request);
      wait_idle(timeout);
    endtask

    // An erroring read ends its request with status 5 and installs nothing, so
    // the same request reads the line again once the error is gone.
    static task bus_error_case(request_t request, bit [46:0] line, bit [1:0] response, string what);
      int unsigned reads_before;
      reads_before = reads_of(line);
      error_lines[line] = response;
      send_and_wait(request);
      if (reads_of(line) != reads_before + 1) begin
        fail($sformatf("%s: line %012h read %0d times, expected once", what, line, reads_of(line) - reads_before));
      end
      error_lines.delete(line);
      send_and_wait(retagged(request));
      if (reads_of(line) != reads_before + 2) begin
        fail($sformatf("%s: the good access after the error did not read line %012h again", what, line));
      end
    endtask

    static task test_faults();
      int good;
      int invalid;
      int foreign;
      int other_vf;
      int disabled;
      int read_only;
      int write_only;
      int small_leaf;
      int holes;
      int low;
      int high;
      int broken;
      int error_region [6];
      region_t region;
      request_t request;
      int unsigned reads_before;
      bit [39:0] guest_page;

      use_vf(0);
      use_vf(1, 1, 32'd64);
      use_vf(2);
      use_vf(5, 0);
      completion_bound = 3000;

      good = add_region(16'h0020, 0, 20'd64);
      map_pages(good, 0, 64, 50);
      invalid = add_region(16'h0021, 0, 20'd8);
      map_pages(invalid, 0, 8, 50);
      write_region(invalid, 0);
      foreign = add_region(16'h0022, 0, 20'd8);
      map_pages(foreign, 0, 8, 50);
      region = regions[foreign];
      region.key[23:8] = 16'h0122;
      host::write_descriptor(table_base, 16'h0022, region_descriptor(region, 1));
      other_vf = add_region(16'h0024, 2, 20'd8);
      map_pages(other_vf, 0, 8, 50);
      disabled = add_region(16'h0025, 5, 20'd8);
      map_pages(disabled, 0, 8, 50);
      read_only = add_region(16'h0026, 0, 20'd8, 1, 0);
      map_pages(read_only, 0, 8, 50);
      write_only = add_region(16'h0027, 0, 20'd8, 0, 1);
      map_pages(write_only, 0, 8, 50);
      small_leaf = add_region(16'h0028, 1, 20'd8);
      for (int page = 0; page < 8; page++) begin
        map_page(small_leaf, page, 40'(page == 7 ? 64 : page == 6 ? 63 : 50 + page), 40'h8_0000_0000 + 40'(page));
      end
      holes = add_region(16'h0029, 0, 20'd16);
      map_pages(holes, 0, 16, 50);
      for (int page = 0; page < 16; page++) begin
        guest_page = guest_page_of(holes, page);
        if (page == 0 || page == 3 || page == 12) begin
          host::write_guest_entry(regions[holes].array_base, 36'(page), 0, guest_page);
        end
        if (page == 6 || page == 10) begin
          host::write_leaf_entry(layout_leaf_base[0], guest_page, 0, 1, 40'h1234);
        end
      end
      low = add_region(16'h0005, 0, 20'd8);
      map_pages(low, 0, 8, 50);
      high = add_region(16'h0105, 0, 20'd8);
      map_pages(high, 0, 8, 50);
      for (int index = 0; index < 6; index++) begin
        error_region[index] = add_region(16'h0030 + 16'(4 * index), 0, 20'd16);
        map_pages(error_region[index], 0, 16, 50);
      end
      broken = add_region(16'h0050, 0, 20'd16);
      map_pages(broken, 0, 16, 50);
      error_lines[guest_line(broken, 9)] = 2'b10;
      error_lines[leaf_line(0, guest_page_of(broken, 3))] = 2'b11;
      error_lines[leaf_line(0, guest_page_of(broken, 14))] = 2'b10;
      program_registers(17'h0200);

      // key faults
      reads_before = axi_reads;
      send_and_wait(raw_request(0, {16'h0200, 8'h00}, page_va(good, 0), 32'd64));
      send_and_wait(raw_request(0, {16'hFFFF, 8'h11}, page_va(good, 0), 32'd64));
      if (axi_reads != reads_before) begin
        fail("a key index beyond NENT read the region table");
      end
      send_and_wait(make_request(invalid, 0, 1));
      reads_before = axi_reads;
      send_and_wait(make_request(invalid, 1, 2));
      send_and_wait(raw_request(0, regions[invalid].key, page_va(invalid, 0), 32'd0));
      if (axi_reads != reads_before) begin
        fail("a second request to an invalid descriptor read the region table again");
      end
      send_and_wait(make_request(foreign, 0, 1));
      reads_before = axi_reads;
      send_and_wait(make_request(foreign, 2, 1));
      if (axi_reads != reads_before) begin
        fail("a second request to a foreign descriptor read the region table again");
      end
      request = make_request(good, 0, 1);
      request.key[7:0] = request.key[7:0] ^ 8'h5A;
      send_and_wait(request);
      request = make_request(other_vf, 0, 1);
      request.vf = 0;
      send_and_wait(request);
      send_and_wait(make_request(disabled, 0, 2));
      send_and_wait(make_request(disabled, 0, 2, 1));
      send_and_wait(raw_request(5, regions[disabled].key, page_va(disabled, 7), 32'h2000));

      // descriptor cache entries that share key[15:8]
      for (int index = 0; index < 4; index++) begin
        send_and_wait(make_request(index % 2 == 0 ? low : high, index, 2));
      end

      // bounds
      send_and_wait(raw_request(0, regions[good].key, page_va(good, 3), 32'd0));
      send_and_wait(raw_request(0, regions[good].key, page_va(good, 0) - 48'd1, 32'd2));
      send_and_wait(raw_request(0, regions[good].key, page_va(good, 63) + 48'd100, 32'd3997));
      send_and_wait(raw_request(0, regions[good].key, page_va(good, 63) + 48'd100, 32'd3996));
      send_and_wait(raw_request(0, regions[good].key, page_va(good, 5), 32'hFFFF_FFFF));
      send_and_wait(raw_request(0, regions[good].key, page_va(good, 0), 32'd64 * 32'd4096), 6000);
      send_and_wait(raw_request(0, regions[invalid].key, page_va(invalid, 0), 32'd0));

      // access rights
      send_and_wait(make_request(read_only, 1, 2, 1));
      send_and_wait(make_request(read_only, 1, 2, 0));
      send_and_wait(make_request(write_only, 1, 2, 0));
      send_and_wait(make_request(write_only, 1, 2, 1));
      send_and_wait(raw_request(0, regions[read_only].key, page_va(read_only, 7), 32'h2000, 1));

      // page faults
      send_and_wait(make_request(holes, 0, 2));
      send_and_wait(make_request(holes, 1, 4));
      send_and_wait(make_request(holes, 4, 4));
      send_and_wait(make_request(holes, 8, 5));
      send_and_wait(make_request(holes, 13, 3));
      send_and_wait(make_request(small_leaf, 4, 3));
      send_and_wait(make_request(small_leaf, 5, 3));

      // bus errors on each fill kind
      bus_error_case(make_request(error_region[0], 2, 2), descriptor_line(error_region[0]), 2'b10,
                     "descriptor SLVERR");
      bus_error_case(make_request(error_region[1], 2, 2), descriptor_line(error_region[1]), 2'b11,
                     "descriptor DECERR");
      bus_error_case(make_request(error_region[2], 2, 4), guest_line(error_region[2], 4), 2'b10,
                     "guest line SLVERR");
      bus_error_case(make_request(error_region[3], 2, 4), guest_line(error_region[3], 4), 2'b11,
                     "guest line DECERR");
      bus_error_case(make_request(error_region[4], 1, 4), leaf_line(0, guest_page_of(error_region[4], 3)), 2'b10,
                     "host leaf SLVERR");
      bus_error_case(make_request(error_region[5], 1, 4), leaf_line(0, guest_page_of(error_region[5], 3)), 2'b11,
                     "host leaf DECERR");

      // faults in flight together
      completion_bound = 6000;
      run_ready_percent = 60;
      for (int index = 0; index < 240; index++) begin
        case ($urandom_range(6))
          0: send(make_request(good, $urandom_range(60), $urandom_range(4, 1), 1'($urandom_range(1))));
          1: send(make_request(holes, $urandom_range(12), $urandom_range(4, 1)));
          2: send(make_request(read_only, $urandom_range(6), 2, 1'($urandom_range(1))));
          3: send(make_request(invalid, 0, 1));
          4: send(make_request(small_leaf, $urandom_range(5), 3));
          5: send(make_request(broken, $urandom_range(15), 1));
          default: send(make_request(disabled, $urandom_range(6), 2));
        endcase
      end
      wait_idle(20000);
    endtask

    // Invalidates after memory has changed under a cached line and under a line
    // whose read is outstanding, with other requests in flight. Requests
    // accepted after the reply must see the new image and read both lines again.
    static task invalidate_with_fill(bit [2:0] kind, request_t cached_request, bit [46:0] cached_line,
                                        request_t outstanding_request, bit [46:0] outstanding_line,
                                        int unsigned outstanding_reads, string what);
      int unsigned cached_reads;
      cached_reads = reads_of(cached_line);
      loosen_in_flight();
      change_window = 1;
      for (int index = 0; index < 6; index++) begin
        send(working_request($urandom_range(WORKING_REGIONS - 1, 4), $urandom_range(WORKING_PAGES - 1), 1));
      end
      send(retagged(cached_request));
      invalidate(kind, 4000);
      if (outstanding_of(outstanding_line) != 0) begin
        fail($sformatf("%s acknowledged with the stale read of line %012h outstanding", what, outstanding_line));
      end
      change_window = 0;
      end_change();
      axi_latency_min = 10;
      axi_latency_max = 60;

      send(retagged(cached_request));
      send(retagged(outstanding_request));
      wait_idle(6000);
      if (reads_of(outstanding_line) <= outstanding_reads) begin
        fail($sformatf("%s: line %012h was not read again", what, outstanding_line));
      end
      if (reads_of(cached_line) <= cached_reads) begin
        fail($sformatf("%s: cached line %012h was not read again", what, cached_line));
      end
    endtask

    static task test_invalidate();
      int extra;
      int page;
      bit [39:0] guest_page;
      bit [46:0] cached_line;
      bit [46:0] outstanding_line;
      request_t cached_request;
      request_t outstanding_request;

      build_working_set(50);
      map_cold_pages(4);
      extra = add_region(16'h0080, 1, 20'd32);
      map_pages(extra, 0, 32, 50);
      program_registers();
      warm_working_set();
      completion_bound = 8000;
      run_ready_percent = 80;

      // guest lines
      page = WORKING_PAGES * 1 + WORKING_PAGES + 8;
      cached_request = working_request(0, 2, 1);
      cached_line = guest_line(working_region[0], 2);
      outstanding_request = make_request(working_region[1], page, 1);
      outstanding_line = guest_line(working_region[1], page);
      axi_latency_min = 300;
      axi_latency_max = 500;
      send(outstanding_request);
      wait_line_outstanding(outstanding_line, 2000, "guest");
      begin_change();
      map_page(working_region[0], 2, fresh_guest_page(0), host_page_after(next_host_page, 0));
      map_page(working_region[1], page, fresh_guest_page(1), host_page_after(next_host_page, 0));
      invalidate_with_fill(INVALIDATE_GUEST, cached_request, cached_line, outstanding_request, outstanding_line,
                           reads_of(outstanding_line), "guest line invalidation");

      // host leaf lines; the outstanding request reads its guest line first
      page = WORKING_PAGES * 2 + WORKING_PAGES + 20;
      cached_request = working_request(3, 5, 1);
      guest_page = guest_page_of(working_region[3], WORKING_PAGES * 3 + 5);
      cached_line = leaf_line(3, guest_page);
      outstanding_request = make_request(working_region[2], page, 1);
      outstanding_line = leaf_line(2, guest_page_of(working_region[2], page));
      axi_latency_min = 300;
      axi_latency_max = 500;
      send(outstanding_request);
      wait_line_outstanding(outstanding_line, 3000, "host leaf");
      begin_change();
      host::write_leaf_entry(layout_leaf_base[3], guest_page, 1, 1, host_page_after(next_host_page, 0));
      host::write_leaf_entry(layout_leaf_base[2], guest_page_of(working_region[2], page), 1, 1,
                       host_page_after(next_host_page, 0));
      invalidate_with_fill(INVALIDATE_LEAF, cached_request, cached_line, outstanding_request, outstanding_line,
                           reads_of(outstanding_line), "host leaf invalidation");

      // descriptors
      cached_request = working_request(2, 3, 1);
      cached_line = descriptor_line(working_region[2]);
      outstanding_request = make_request(extra, 4, 2);
      outstanding_line = descriptor_line(extra);
      axi_latency_min = 300;
      axi_latency_max = 500;
      send(outstanding_request);
      wait_line_outstanding(outstanding_line, 2000, "descriptor");
      begin_change();
      regions[working_region[2]].read = 0;
      write_region(working_region[2]);
      write_region(extra, 0);
      invalidate_with_fill(INVALIDATE_DESCRIPTORS, cached_request, cached_line, outstanding_request,
                           outstanding_line, reads_of(outstanding_line), "descriptor invalidation");

      // all kinds at once, with mixed traffic and slow fills
      axi_latency_min = 100;
      axi_latency_max = 400;
      for (int index = 0; index < 12; index++) begin
        send(make_request(working_region[index % 4], WORKING_PAGES * (index % 4) + WORKING_PAGES
                          + $urandom_range(2 * WORKING_PAGES - 3), 2));
      end
      wait_cycles(150);
      begin_change();
      for (int r = 0; r < 4; r++) begin
        for (int index = 0; index < 4; index++) begin
          page = WORKING_PAGES * r + WORKING_PAGES + $urandom_range(2 * WORKING_PAGES - 1);
          map_page(working_region[r], page, fresh_guest_page(r), host_page_after(next_host_page, 0));
          guest_page = guest_page_of(working_region[r], WORKING_PAGES * r + $urandom_range(WORKING_PAGES - 1));
          host::write_leaf_entry(layout_leaf_base[r], guest_page, 1, 1, host_page_after(next_host_page, 0));
        end
      end
      regions[working_region[2]].read = 1;
      write_region(working_region[2]);
      loosen_in_flight();
      change_window = 1;
      for (int index = 0; index < 10; index++) begin
        send(working_request($urandom_range(3), $urandom_range(3 * WORKING_PAGES - 1), 1));
      end
      invalidate(INVALIDATE_DESCRIPTORS | INVALIDATE_GUEST | INVALIDATE_LEAF, 4000);
      change_window = 0;
      end_change();
      axi_latency_min = 10;
      axi_latency_max = 60;
      for (int index = 0; index < 60; index++) begin
        send(working_request($urandom_range(3), $urandom_range(3 * WORKING_PAGES - 4), 4));
      end
      wait_idle(10000);
    endtask

    static task test_inval_drain();
      request_t held;
      request_t early;
      request_t late;
      int revoked;
      int id;
      reply_t reply;
      bit [46:0] line;
      int unsigned reads_before;

      build_working_set(50);
      revoked = add_region(16'h0090, 0, 20'd8);
      map_pages(revoked, 0, 8, 50);
      program_registers();
      warm_working_set();
      completion_bound = 8000;

      // A translation held in the walker by run_ready. A request accepted
      // before the invalidation reaches the core may see either image, one
      // presented after it waits for the drain and sees the new image.
      run_hold = 1;
      held = working_request(0, 4, 4);
      send(held);
      wait_cycles(100);
      if (completion_cycle.exists(int'(held.tag))) begin
        fail("the held request completed with run_ready low");
      end
      begin_change();
      for (int page = 4; page < 8; page++) begin
        host::write_leaf_entry(layout_leaf_base[0], guest_page_of(working_region[0], page), 1, 1,
                         host_page_after(next_host_page, 0));
      end
      change_window = 1;
      early = retagged(held);
      send(early);
      wait_accepted(early);
      id = ring_request(1, REG_INVALIDATE, {29'h0, INVALIDATE_LEAF});
      wait_ring_cycles(30);
      change_window = 0;
      drain_tag = int'(early.tag);
      drain_watch = 1;
      late = retagged(held);
      send(late);
      wait_ring_cycles(30);
      if (ring_replies.size() != 0 || ring_waiting.size() != 1) begin
        fail("invalidation acknowledged while a request still holds its descriptors");
      end
      run_hold = 0;
      ring_wait(id, reply, 2000);
      if (reply.flit.status != RING_OK) begin
        fail($sformatf("invalidation answered with status %0d", reply.flit.status));
      end
      shadow_register_write(REG_INVALIDATE, {29'h0, INVALIDATE_LEAF});
      if (!completion_cycle.exists(drain_tag) || completion_cycle[drain_tag] > reply.core_cycle) begin
        fail("invalidation acknowledged before the requests ahead of it drained");
      end
      drain_watch = 0;
      end_change();
      send(retagged(held));
      wait_idle();

      // a descriptor read across a descriptor invalidation
      axi_latency_min = 400;
      axi_latency_max = 600;
      line = descriptor_line(revoked);
      reads_before = reads_of(line);
      send(make_request(revoked, 1, 2));
      wait_line_outstanding(line, 2000, "descriptor");
      write_region(revoked, 0);
      retarget_in_flight();
      invalidate(INVALIDATE_DESCRIPTORS, 4000);
      axi_latency_min = 10;
      axi_latency_max = 60;
      send(make_request(revoked, 3, 1));
      wait_idle();
      if (reads_of(line) != reads_before + 2) begin
        fail($sformatf("a request behind a stale descriptor read made %0d reads of its line, expected 2",
                       reads_of(line) - reads_before));
      end

      descriptor_window_checks();
    endtask

    // DESCRIPTOR READS AT THE INVALIDATION EDGE
    // Each trial writes INVALIDATE (descriptors) and presents a one-page request
    // of a region whose descriptor was never read, some cycles after the flit.
    // The request's descriptor read is stale, and made twice, exactly when the
    // request was taken three or more cycles before wr_ready is seen low. The
    // delay of each trial is steered from the last one towards that boundary,
    // and both sides of it must be seen twice. The first trial finds the block
    // idle. Every write keeps wr_ready low for at least nine cycles.
    static task descriptor_window_checks();
      int region;
      int id;
      int delay;
      int trial;
      reply_t reply;
      request_t request;
      bit [46:0] line;
      int unsigned reads_before;
      int unsigned reads;
      int unsigned expected;
      longint lead;
      longint low_cycles;
      int boundary [2];
      int idle_trials;

      axi_latency_min = 60;
      axi_latency_max = 80;
      boundary = '{0, 0};
      idle_trials = 0;
      delay = 60;
      trial = 0;
      while (boundary[0] < 2 || boundary[1] < 2) begin
        if (trial == 40) begin
          fail($sformatf("in 40 trials %0d requests were taken 2 cycles and %0d requests 3 cycles before wr_ready fell, expected two of each",
                         boundary[0], boundary[1]));
        end
        region = add_region(16'h00C0 + 16'(2 * trial), 0, 20'd4);
        map_pages(region, 0, 4, 50);
        request = make_request(region, 1, 1);
        line = descriptor_line(region);
        reads_before = reads_of(line);
        @(posedge ring_clk);
        #1.0;
        id = ring_request(1, REG_INVALIDATE, {29'h0, INVALIDATE_DESCRIPTORS});
        wait_cycles(delay);
        send(request);
        ring_wait(id, reply, 2000);
        if (reply.flit.status != RING_OK) begin
          fail($sformatf("invalidation answered with status %0d", reply.flit.status));
        end
        wait_idle();

        lead = wr_ready_fall_cycle - accept_cycle_of[int'(request.tag)];
        low_cycles = wr_ready_rise_cycle - wr_ready_fall_cycle;
        reads = reads_of(line) - reads_before;
        expected = lead >= 3 ? 2 : 1;
        if (reads != expected) begin
          fail($sformatf("request taken %0d cycles before the invalidation lowered wr_ready read its descriptor %0d times, expected %0d",
                         lead, reads, expected));
        end
        if (low_cycles < 9) begin
          fail($sformatf("a descriptor invalidation held wr_ready low for %0d cycles, expected at least 9", low_cycles));
        end
        if (lead == 2 || lead == 3) begin
          boundary[lead - 2]++;
        end
        if (lead < 0) begin
          idle_trials++;
          delay -= 4;
        end else if (lead > 3) begin
          delay += int'(lead) - 3;
        end else begin
          delay += lead == 3 ? 1 : -1;
        end
        trial++;
      end
      if (idle_trials == 0) begin
        fail("no descriptor invalidation found the block idle");
      end
      $display("descriptor window: %0d trials, %0d with the block idle", trial, idle_trials);
      axi_latency_min = 10;
      axi_latency_max = 40;
    endtask

    // Eight guest lines in each of the two banks of one side, in eight sets,
    // with slow fills. Each line is missed by one request, except the line at
    // position heavy, which gets five: its MSHR takes four waiters and the
    // fifth lookup is retried. The leaf lines fall in eight sets of other
    // banks, in a part of the leaf table of its own so that no cached line
    // changes under it. Each line is read exactly once, and the ARID of the
    // heavy line's read names the MSHR that held the four waiters.
    static task waiter_burst(int burst, int side, int heavy, int leaf_shift, ref bit [7:0] heavy_mshrs [4]);
      int region;
      int page [2][8];
      bit [46:0] lines [2][2][8];                // [bank of the side][kind][line]
      int unsigned reads_before [2][2][8];
      bit [39:0] guest_page;
      int guest_bank;
      int leaf_bank;
      int guest_set;
      int leaf_set;
      string kind_name;

      region = add_wide_region(0, 20'd512, random_page());
      for (int pair = 0; pair < 2; pair++) begin
        guest_bank = side + 2 * pair;
        leaf_bank = (guest_bank + leaf_shift) % 4;
        guest_set = $urandom_range(31);
        leaf_set = $urandom_range(31);
        for (int k = 0; k < 8; k++) begin
          page[pair][k] = 4 * (4 * ((guest_set + k) % 32) + guest_bank) + $urandom_range(3);
          guest_page = 40'(1024 + burst) * 40'd512
                       + 40'(16 * ((leaf_set + k) % 32) + 4 * leaf_bank + $urandom_range(3));
          map_page(region, page[pair][k], guest_page, random_page());
          lines[pair][0][k] = guest_line(region, page[pair][k]);
          lines[pair][1][k] = leaf_line(regions[region].vf, guest_page);
          for (int kind = 0; kind < 2; kind++) begin
            reads_before[pair][kind][k] = reads_of(lines[pair][kind][k]);
          end
        end
      end

      for (int k = 0; k < 8; k++) begin
        for (int pair = 0; pair < 2; pair++) begin
          repeat (k == heavy ? 5 : 1) begin
            send(make_request(region, page[pair][k], 1, 1'($urandom_range(1))));
          end
        end
      end
      wait_idle(20000);

      for (int pair = 0; pair < 2; pair++) begin
        for (int kind = 0; kind < 2; kind++) begin
          for (int k = 0; k < 8; k++) begin
            if (reads_of(lines[pair][kind][k]) != reads_before[pair][kind][k] + 1) begin
              kind_name = "guest";
              if (kind == 1) begin
                kind_name = "host leaf";
              end
              fail($sformatf("%s line %012h of bank %0d read %0d times by %0d requests, expected once", kind_name,
                             lines[pair][kind][k], lines[pair][kind][k][1:0],
                             reads_of(lines[pair][kind][k]) - reads_before[pair][kind][k], k == heavy ? 5 : 1));
            end
          end
        end
        heavy_mshrs[side + 2 * pair][line_read_id[lines[pair][0][heavy]][2:0]] = 1;
      end
    endtask

    // PICK ORDER
    // In each trial the four pages of a request share one guest line and have four
    // new leaf lines in bank 1, so their host lookups are ready together. The walker
    // issues them oldest first, and with every MSHR of bank 1 free the leaf line of
    // page k takes MSHR k. A one-page request before each trial moves the trial five
    // slots along the walker's ring, so at the default of 32 slots one of the 32
    // trials crosses the ring's end.
    static task pick_order_checks(int vf);
      int region;
      bit [39:0] guest_page [4];
      bit [46:0] line;

      region = add_wide_region(vf, 20'd1024, random_page());
      map_page(region, 0, 40'd8, random_page());
      for (int trial = 0; trial < 32; trial++) begin
        send_and_wait(make_request(region, 0, 1));
        for (int k = 0; k < 4; k++) begin
          guest_page[k] = 40'(16 * (1024 + 4 * trial + k) + 4 + $urandom_range(3));
          map_page(region, 16 * (trial + 1) + k, guest_page[k], random_page());
        end
        send_and_wait(make_request(region, 16 * (trial + 1), 4));
        for (int k = 0; k < 4; k++) begin
          line = leaf_line(vf, guest_page[k]);
          if (reads_of(line) != 1 || line_read_id[line] != {3'd1, 3'(k)}) begin
            fail($sformatf("pick order trial %0d: leaf line of page %0d read %0d times, last with ARID %02h, expected once with %02h",
                           trial, k, reads_of(line), line_read_id[line], {3'd1, 3'(k)}));
          end
        end
      end
    endtask

    // ARBITER ORDER
    // A host-leaf lookup H and a guest-line lookup G of bank 1 are misses on new
    // lines, so with every MSHR of the bank free the one granted first takes MSHR 0.
    // H is the last page of a request whose six or seven other pages look up leaf
    // lines in bank 3, so it waits behind them on the east side until bank 3 has
    // taken them. G comes from a one-page request sent a number of cycles after
    // that request, swept from 0 to 31. Before that a one-page request leaves a
    // host-leaf or a guest-line lookup as bank 1's last transfer, followed by idle
    // cycles. Where the two trials of one delay disagree, G and H met at the
    // arbiter, and the kind that made the last transfer must lose. At least one
    // meeting must be seen. G's lookup does not reach the bank at every cycle of
    // the sweep, so the sweep is made with H one cycle apart.
    static task arbiter_trial(int region, int vf, int trial, int others, bit host_last, int delay,
                              output bit guest_first);
      int base;
      int guest_request_page;
      int set;
      bit [39:0] host_lookup_page;
      bit [46:0] host_lookup_line;
      bit [46:0] guest_lookup_line;
      bit [2:0] host_slot;
      bit [2:0] guest_slot;

      // pages base to base + others - 1 look up leaf lines in bank 3 and the next is H
      base = 16 * (40 + trial) + 8;
      set = 1 + trial % 16;
      for (int k = 0; k < others; k++) begin
        map_page(region, base + k, 40'(16 * (1024 + 8 * trial + k) + 12 + $urandom_range(3)), random_page());
      end
      host_lookup_page = 40'(16 * (2048 + 32 * (trial / 16) + set) + 4 + $urandom_range(3));
      map_page(region, base + others, host_lookup_page, random_page());
      guest_request_page = 16 * (1024 + 32 * (trial / 16) + set) + 4;
      map_page(region, guest_request_page, 40'(16 * (4096 + trial) + $urandom_range(3)), random_page());
      host_lookup_line = leaf_line(vf, host_lookup_page);
      guest_lookup_line = guest_line(region, guest_request_page);

      send_and_wait(make_request(region, base, others));
      send_and_wait(make_request(region, host_last ? 0 : 4, 1));
      wait_cycles(30);

      send(make_request(region, base, others + 1));
      wait_cycles(delay);
      send(make_request(region, guest_request_page, 1));
      wait_idle();
      host_slot = line_read_id[host_lookup_line][2:0];
      guest_slot = line_read_id[guest_lookup_line][2:0];
      if (reads_of(host_lookup_line) != 1 || reads_of(guest_lookup_line) != 1 || host_slot + guest_slot != 3'd1) begin
        fail($sformatf("arbiter trial %0d: bank 1 read the two new lines %0d and %0d times, with MSHRs %0d and %0d",
                       trial, reads_of(host_lookup_line), reads_of(guest_lookup_line), host_slot, guest_slot));
      end
      guest_first = guest_slot == 3'd0;
    endtask

    static task arbiter_order_checks(int vf);
      int region;
      int meetings;
      bit guest_first [2];

      region = add_wide_region(vf, 20'd32768, random_page());
      map_page(region, 0, 40'd4, random_page());
      map_page(region, 4, 40'd8, random_page());
      send_and_wait(make_request(region, 0, 1));
      send_and_wait(make_request(region, 4, 1));
      meetings = 0;
      for (int others = 6; others < 8; others++) begin
        for (int delay = 0; delay < 32; delay++) begin
          for (int host_last = 0; host_last < 2; host_last++) begin
            arbiter_trial(region, vf, 64 * (others - 6) + 2 * delay + host_last, others, 1'(host_last), delay,
                          guest_first[host_last]);
          end
          if (guest_first[0] != guest_first[1]) begin
            meetings++;
            if (guest_first[0] || !guest_first[1]) begin
              fail($sformatf("bank 1's arbiter granted the kind of its last transfer first (%0d other pages, delay %0d)",
                             others, delay));
            end
          end
        end
      end
      if (meetings == 0) begin
        fail("bank 1's arbiter gave the same order after a host-leaf and after a guest-line transfer at every delay");
      end
      $display("arbiter order: the lookups met at %0d of 64 delays", meetings);
    endtask

    // A HIT BESIDE BUSY MSHRS
    // The first request's leaf line is cached in bank 1 and its guest line is read
    // again with a short latency. Eight requests behind it miss on new guest lines
    // of bank 1 with a long latency and take every MSHR of the bank. The first
    // request's host lookup then hits and is answered at once, so the request
    // completes long before any of the eight reads returns.
    static task hit_beside_busy_mshrs(int vf);
      int region;
      int waited;
      request_t first;
      bit [7:0] busy;

      region = add_wide_region(vf, 20'd512, random_page());
      map_page(region, 0, 40'd4, random_page());
      for (int k = 0; k < 8; k++) begin
        map_page(region, 4 * (4 * k + 1), 40'(16 * k + 8), random_page());
      end
      send_and_wait(make_request(region, 0, 1));
      invalidate(INVALIDATE_GUEST);

      axi_latency_min = 200;
      axi_latency_max = 200;
      first = make_request(region, 0, 1);
      send(first);
      wait_line_outstanding(guest_line(region, 0), 500, "guest");
      axi_latency_min = 3000;
      axi_latency_max = 3200;
      for (int k = 0; k < 8; k++) begin
        send(make_request(region, 4 * (4 * k + 1), 1));
      end
      waited = 0;
      busy = '0;
      while (!completion_cycle.exists(int'(first.tag))) begin
        if (waited >= 1000) begin
          fail($sformatf("a request whose host lookup hits in bank 1 waited %0d cycles while the bank's MSHRs were busy",
                         waited));
        end
        for (int slot = 0; slot < 8; slot++) begin
          busy[slot] = busy[slot] | id_busy[8 + slot];
        end
        @(posedge clk);
        waited++;
      end
      if (busy != 8'hFF) begin
        fail($sformatf("only MSHRs %08b of bank 1 were busy beside the hit", busy));
      end
      wait_idle(8000);
      axi_latency_min = 10;
      axi_latency_max = 40;
    endtask

    static task test_retry_storm();
      int storm [64];
      int hazard [3];
      bit [7:0] heavy_mshrs [4];
      for (int vf = 0; vf < 4; vf++) begin
        use_vf(vf);
      end
      use_vf(5);
      use_vf(6);
      use_vf(7);
      for (int index = 0; index < 64; index++) begin
        storm[index] = add_region(16'h0100 + 16'(index), index % 4, 20'd4);
        map_pages(storm[index], 0, 4, 50);
      end
      program_registers();
      completion_bound = 30000;

      // Fill the descriptor cache alone: a zero length ends in the bounds check.
      for (int index = 0; index < 64; index++) begin
        send(raw_request(regions[storm[index]].vf, regions[storm[index]].key, page_va(storm[index], 0), 32'd0));
      end
      wait_idle();

      axi_latency_min = 40;
      axi_latency_max = 250;
      axi_arready_stall_percent = 25;
      for (int round = 0; round < 2; round++) begin
        for (int index = 0; index < 64; index++) begin
          send(make_request(storm[index], 0, 1));
        end
        wait_idle(40000);
        invalidate(INVALIDATE_GUEST | INVALIDATE_LEAF, 4000);
      end

      // Fills against lookups of the same set. Three one-page regions whose
      // guest lines and leaf lines all fall in set 0 of bank 0: two are
      // cached, and the third misses while lookups of the first two stream
      // through stages T and D, so its fills evict a way that is being read.
      for (int index = 0; index < 3; index++) begin
        hazard[index] = add_region(16'h0180 + 16'(index), 0, 20'd1);
        map_page(hazard[index], 0, 40'h2000 * 40'(index + 1), host_page_after(next_host_page, 0));
      end
      axi_latency_min = 20;
      axi_latency_max = 40;
      axi_arready_stall_percent = 0;
      send(make_request(hazard[0], 0, 1));
      send(make_request(hazard[1], 0, 1));
      wait_idle();
      axi_latency_min = 150;
      axi_latency_max = 250;
      send(make_request(hazard[2], 0, 1));
      for (int index = 0; index < 600; index++) begin
        send(make_request(hazard[index % 2], 0, 1));
      end
      wait_idle(40000);
      send(make_request(hazard[2], 0, 1));
      send(make_request(hazard[0], 0, 1));
      send(make_request(hazard[1], 0, 1));
      wait_idle();

      // every waiter of every MSHR in every bank
      axi_latency_min = 200;
      axi_latency_max = 300;
      heavy_mshrs = '{default: '0};
      for (int round = 0; round < 3; round++) begin
        for (int heavy = 0; heavy < 8; heavy++) begin
          for (int side = 0; side < 2; side++) begin
            waiter_burst(16 * round + 2 * heavy + side, side, heavy, 1 + (heavy + round) % 3, heavy_mshrs);
          end
        end
      end
      foreach (heavy_mshrs[bank]) begin
        if (heavy_mshrs[bank] != 8'hFF) begin
          fail($sformatf("only MSHRs %08b of bank %0d held four waiters", heavy_mshrs[bank], bank));
        end
      end

      axi_latency_min = 10;
      axi_latency_max = 40;
      axi_arready_stall_percent = 0;
      pick_order_checks(5);
      arbiter_order_checks(7);
      hit_beside_busy_mshrs(6);
    endtask

    static function int bank_ids_busy();
      int count;
      count = 0;
      for (int id = 0; id < 32; id++) begin
        count += int'(id_busy[id]);
      end
      return count;
    endfunction

    // Guest lines [first, first + 32) of a region, eight in each bank, from 24
    // requests: the first 16 lines in pairs that cross a line boundary, the
    // rest one page each. This fits the smallest walker (32 slots, 24 requests).
    static task crowd_requests(int region, int first, output request_t last);
      for (int pair = 0; pair < 8; pair++) begin
        last = make_request(region, 4 * (first + 2 * pair) + 3, 2);
        send(last);
      end
      for (int line = first + 16; line < first + 32; line++) begin
        last = make_request(region, 4 * line + $urandom_range(3), 1);
        send(last);
      end
    endtask

    static task test_core_reset();
      int cold;
      int crowd;
      int id;
      int waited;
      int unsigned reads_before [32];
      bit [7:0] mshrs_used;
      bit [46:0] line;
      request_t request;
      reply_t reply;
      bit [1:0] status;
      bit [31:0] read_data;
      bit [39:0] guest_page;

      build_working_set(50);
      map_cold_pages(WORKING_REGIONS);
      cold = add_region(16'h00A0, 2, 20'd8);
      map_pages(cold, 0, 8, 50);
      program_registers();
      warm_working_set();
      completion_bound = 10000;

      // slow fabric with misses in flight
      axi_latency_min = 3000;
      axi_latency_max = 4000;
      run_ready_percent = 70;
      for (int index = 0; index < 24; index++) begin
        if (index % 3 == 0) begin
          send(working_request(index % WORKING_REGIONS, $urandom_range(WORKING_PAGES - 2), 2));
        end else begin
          send(working_request(index % WORKING_REGIONS, WORKING_PAGES + $urandom_range(2 * WORKING_PAGES - 3), 3));
        end
      end
      send(make_request(cold, 0, 2));
      id = ring_request(1, REG_INVALIDATE, {29'h0, INVALIDATE_GUEST});
      wait_ring_cycles(20);
      if (axi_outstanding < 6) begin
        fail($sformatf("only %0d reads outstanding before the core reset", axi_outstanding));
      end

      // The beats in flight carry the old image, and the new one differs in every line they read.
      for (int r = 0; r < WORKING_REGIONS; r++) begin
        for (int page = WORKING_PAGES; page < 3 * WORKING_PAGES; page++) begin
          guest_page = guest_page_of(working_region[r], WORKING_PAGES * r + page);
          host::write_leaf_entry(layout_leaf_base[r % 4], guest_page, 1, 1, host_page_after(next_host_page, 0));
          map_page(working_region[r], WORKING_PAGES * r + page, fresh_guest_page(r % 4),
                   host_page_after(next_host_page, 0));
        end
      end
      regions[cold].first_vpage = regions[cold].first_vpage + 36'd1;
      write_region(cold);

      core_reset_assert();
      send_queue.delete();
      send(working_request(0, 1, 1));
      ring_wait(id, reply, 100);
      if (reply.flit.status != RING_CORE_RESET) begin
        fail($sformatf("access in progress at the core reset answered with status %0d", reply.flit.status));
      end
      ring_access(1, REG_NENT, 32'h0000_0055, status, read_data);
      if (status != RING_CORE_RESET) begin
        fail($sformatf("register write during the core reset answered with status %0d", status));
      end
      axi_latency_min = 10;
      axi_latency_max = 40;
      core_reset_release();
      wait_core_running();
      wait_cycles(2);
      wait_ring_cycles(RING_CORE_RESET_CYCLES + 1);
      if (first_edge_acceptances != 1) begin
        fail("no request was held on the port across the end of the core reset");
      end
      if (axi_orphan_reads == 0) begin
        fail("no read stayed outstanding across the core reset");
      end

      // registers are back at their reset values
      register_check(REG_NENT);
      register_check(REG_RTB_LO);
      register_check(REG_VF_BASE + 12'd1);
      program_registers();
      if (axi_orphan_reads == 0) begin
        fail("the reads from before the core reset returned before the new requests");
      end
      for (int r = 0; r < WORKING_REGIONS; r++) begin
        send(working_request(r, WORKING_PAGES, 2 * WORKING_PAGES));
      end
      send(make_request(cold, 1, 2));
      wait_idle(20000);
      waited = 0;
      while (axi_orphan_reads != 0) begin
        if (waited >= 10000) begin
          fail("reads from before the core reset never returned");
        end
        @(posedge clk);
        waited++;
      end
      for (int r = 0; r < WORKING_REGIONS; r++) begin
        send(working_request(r, WORKING_PAGES, 2 * WORKING_PAGES));
        send(working_request(r, 0, WORKING_PAGES));
      end
      send(make_request(cold, 1, 2));
      wait_idle(8000);

      // Every MSHR of every bank holds a read at a second core reset, and after
      // it every MSHR takes another line before the old beats return. Those
      // beats carry the old lines and must be dropped.
      crowd = add_wide_region(0, 20'd256, random_page());
      map_pages(crowd, 0, 256, 50);
      axi_latency_min = 10;
      axi_latency_max = 40;
      send_and_wait(raw_request(0, regions[crowd].key, page_va(crowd, 0), 32'd0));
      axi_latency_min = 6000;
      axi_latency_max = 7000;
      crowd_requests(crowd, 0, request);
      waited = 0;
      while (bank_ids_busy() != 32) begin
        if (waited >= 2000) begin
          fail($sformatf("%0d of the 32 bank read IDs outstanding before the core reset", bank_ids_busy()));
        end
        @(posedge clk);
        waited++;
      end
      core_reset_assert();
      send_queue.delete();
      axi_latency_min = 10;
      axi_latency_max = 40;
      core_reset_release();
      wait_core_running();
      wait_ring_cycles(RING_CORE_RESET_CYCLES + 1);
      program_registers();
      for (int id = 0; id < 32; id++) begin
        reads_before[id] = id_reads[id];
      end
      crowd_requests(crowd, 32, request);
      wait_accepted(request, 1000);
      wait_cycles(100);
      for (int id = 0; id < 32; id++) begin
        if (!id_busy[id] || id_reads[id] != reads_before[id]) begin
          fail($sformatf("the read with ARID %02h from before the core reset returned before the new lookups", id));
        end
      end
      wait_idle(20000);
      for (int bank = 0; bank < 4; bank++) begin
        mshrs_used = '0;
        for (int index = 32 + bank; index < 64; index += 4) begin
          line = guest_line(crowd, 4 * index);
          if (reads_of(line) != 1 || line_read_id[line][5:3] != 3'(bank)) begin
            fail($sformatf("guest line %012h read %0d times after the core reset", line, reads_of(line)));
          end
          mshrs_used[line_read_id[line][2:0]] = 1;
        end
        if (mshrs_used != 8'hFF) begin
          fail($sformatf("bank %0d read its eight new guest lines with ARID slots %08b, not all eight MSHRs",
                         bank, mshrs_used));
        end
      end
    endtask

    static task test_ring_reset();
      int id;
      reply_t reply;

      build_working_set(50);
      map_cold_pages(WORKING_REGIONS);
      program_registers();
      warm_working_set();
      axi_latency_min = 50;
      axi_latency_max = 200;
      run_ready_percent = 80;
      wr_gap_percent = 30;
      completion_bound = 10000;

      for (int index = 0; index < 150; index++) begin
        send(working_request($urandom_range(WORKING_REGIONS - 1), $urandom_range(3 * WORKING_PAGES - 3), 3));
      end
      wait_cycles(300);

      // A pending invalidation keeps the access open while the ring resets.
      run_hold = 1;
      id = ring_request(1, REG_INVALIDATE, {29'h0, INVALIDATE_LEAF});
      wait_ring_cycles(15);
      if (ring_waiting.size() != 1) begin
        fail("the invalidation was answered before the ring reset");
      end
      #3.0;
      ring_rst_n = 0;
      wait_ring_cycles(RING_RESET_EDGES + 1);
      ring_waiting.delete();
      wait_ring_cycles(5);
      #3.0;
      ring_rst_n = 1;
      id = ring_request(0, REG_ID, '0, 1);
      wait_ring_cycles(10);
      if (ring_restart_sends != 1) begin
        fail("the access after the ring reset was not sent in the first cycle");
      end
      run_hold = 0;
      ring_wait(id, reply, 2000);
      if (reply.flit.status != RING_OK || reply.flit.data != ID_VALUE) begin
        fail($sformatf("access after the ring reset answered %016h", reply.flit));
      end

      // core traffic and registers are untouched
      for (int index = 0; index < 50; index++) begin
        send(working_request($urandom_range(WORKING_REGIONS - 1), $urandom_range(3 * WORKING_PAGES - 3), 3));
      end
      wait_idle(20000);
      register_check(REG_RTB_LO);
      register_check(REG_RTB_HI);
      register_check(REG_NENT);
      register_check(REG_VF_BASE + 12'd7);
      invalidate(INVALIDATE_LEAF);

      // ring reset, then core reset while the ring side is still in reset
      for (int index = 0; index < 40; index++) begin
        send(working_request($urandom_range(WORKING_REGIONS - 1), $urandom_range(3 * WORKING_PAGES - 3), 3));
      end
      run_hold = 1;
      id = ring_request(1, REG_INVALIDATE, {29'h0, INVALIDATE_GUEST});
      wait_ring_cycles(10);
      #3.0;
      ring_rst_n = 0;
      wait_ring_cycles(RING_RESET_EDGES + 1);
      ring_waiting.delete();
      core_reset_assert();
      send_queue.delete();
      run_hold = 0;
      wait_ring_cycles(5);
      #3.0;
      ring_rst_n = 1;
      wait_ring_cycles(2);
      core_reset_release();
      wait_core_running();
      wait_ring_cycles(RING_CORE_RESET_CYCLES + 1);
      register_check(REG_NENT);
      program_registers();

      // core reset, then ring reset with an access in the station
      core_reset_assert();
      wait_ring_cycles(3);
      id = ring_request(0, REG_NENT, '0);
      wait_ring_cycles(1);
      #3.0;
      ring_rst_n = 0;
      wait_ring_cycles(RING_RESET_EDGES + 1);
      ring_waiting.delete();
      foreach (ring_replies[index]) begin
        if (ring_replies[index].flit.status != RING_CORE_RESET) begin
          fail($sformatf("access during the core reset answered %016h", ring_replies[index].flit));
        end
      end
      ring_replies.delete();
      wait_ring_cycles(2);
      core_reset_release();
      wait_ring_cycles(2);
      #3.0;
      ring_rst_n = 1;
      wait_core_running();
      wait_ring_cycles(RING_CORE_RESET_CYCLES + 1);
      register_check(REG_NENT);
      program_registers();
      for (int index = 0; index < 20; index++) begin
        send(working_request($urandom_range(WORKING_REGIONS - 1), $urandom_range(3 * WORKING_PAGES - 3), 3));
      end
      wait_idle();
    endtask

    static task test_idle_reset();
      bit [46:0] lines [3];
      int unsigned reads_before [3];
      request_t request;
      int region;

      build_working_set(50);
      program_registers();
      warm_working_set();
      wait_cycles(200);

      region = working_region[5];
      request = working_request(5, 9, 1);
      lines[0] = descriptor_line(region);
      lines[1] = guest_line(region, WORKING_PAGES * 5 + 9);
      lines[2] = leaf_line(regions[region].vf, guest_page_of(region, WORKING_PAGES * 5 + 9));
      for (int index = 0; index < 3; index++) begin
        reads_before[index] = reads_of(lines[index]);
      end

      core_reset_assert();
      send(working_request(5, 9, 1));
      wait_ring_cycles(6);
      core_reset_release();
      wait_core_running();
      wait_idle();
      wait_ring_cycles(RING_CORE_RESET_CYCLES + 1);
      if (first_edge_acceptances != 1) begin
        fail("no request was held on the port across the end of the core reset");
      end
      program_registers();
      send(request);
      wait_idle();
      for (int index = 0; index < 3; index++) begin
        if (reads_of(lines[index]) != reads_before[index] + 1) begin
          fail($sformatf("line %012h (%s) read %0d times after the core reset, expected once", lines[index],
                         index == 0 ? "descriptor" : index == 1 ? "guest line" : "host leaf",
                         reads_of(lines[index]) - reads_before[index]));
        end
      end
    endtask

`ifdef MTT_TB_PARTITION_PORTS
    // RESET AGAINST AN INVALIDATION
    // An INVALIDATE write starts on the ring and the core reset follows some cycles later.
    // The clocks drift against each other, so the delay is steered by the edge at which
    // the walker took the write, until it has taken it both one edge before the edge that
    // samples its rst_n low and at that edge, twice each. The reset monitor judges the
    // walker's outputs in each trial, and after each reset one request must complete.
    static task test_reset_outputs();
      int region;
      int id;
      int delay;
      int kind_trials;
      reply_t reply;
      bit [2:0] kinds [2];
      longint lead;
      int ahead [2];
      int together [2];
      int trials;

      use_vf(1);
      region = add_region(16'h0040, 1, 20'd16);
      map_pages(region, 0, 16, 50);
      program_registers();
      send_and_wait(make_request(region, 0, 2));

      kinds = '{INVALIDATE_GUEST, INVALIDATE_LEAF};
      ahead = '{0, 0};
      together = '{0, 0};
      trials = 0;
      foreach (kinds[kind]) begin
        delay = 26;
        kind_trials = 0;
        while (ahead[kind] < 2 || together[kind] < 2) begin
          if (kind_trials == 40) begin
            fail($sformatf("in 40 trials the walker took INVALIDATE %0h %0d times one edge before its reset and %0d times at its reset edge, expected two of each",
                           kinds[kind], ahead[kind], together[kind]));
          end
          $display("reset trial %0d: INVALIDATE %0h, core reset %0d cycles after the ring write", trials,
                   kinds[kind], delay);
          walker_invalidate_edge = -1;
          @(posedge ring_clk);
          #1.0;
          id = ring_request(1, REG_INVALIDATE, {29'h0, kinds[kind]});
          wait_cycles(delay);
          core_reset_assert();
          ring_wait(id, reply);
          if (reply.flit.status != RING_OK && reply.flit.status != RING_CORE_RESET) begin
            fail($sformatf("INVALIDATE across a core reset answered with status %0d", reply.flit.status));
          end
          wait_ring_cycles(5);
          core_reset_release();
          wait_core_running();
          wait_ring_cycles(RING_CORE_RESET_CYCLES + 1);

          // lead 1: the walker took the write one edge before its reset, 0: at the same edge
          lead = walker_invalidate_edge < 0 ? -1 : walker_reset_edge - walker_invalidate_edge;
          if (lead < 0) begin
            $display("reset trial %0d: reply status %0d, the walker did not take the write", trials,
                     reply.flit.status);
          end else begin
            $display("reset trial %0d: reply status %0d, the walker took the write %0d edges before its reset",
                     trials, reply.flit.status, lead);
          end
          if (lead == 1) begin
            ahead[kind]++;
          end
          if (lead == 0) begin
            together[kind]++;
          end
          if (lead <= 0) begin
            delay++;
          end else begin
            delay -= int'(lead);
          end
          trials++;
          kind_trials++;

          program_registers();
          send_and_wait(make_request(region, $urandom_range(12), 4));
        end
      end
      $display("FIGURE reset_trials %0d", trials);
      $display("FIGURE reset_write_one_edge_ahead %0d", ahead[0] + ahead[1]);
      $display("FIGURE reset_write_at_reset_edge %0d", together[0] + together[1]);
    endtask

    // HOST LEAF SHARING
    // Pages 0 to 7 of a region map to guest pages G to G + 7, for each of the four positions
    // of G in a leaf line. Run warm, the request must make one host-leaf lookup for each
    // leaf line among those guest pages and one guest-line lookup for each guest line.
    static task test_host_share();
      int region [4];
      bit [39:0] host_page [bit [39:0]];
      bit [39:0] previous;
      bit [39:0] first_guest;
      bit leaf_lines [bit [46:0]];
      bit guest_lines [bit [46:0]];
      request_t request;
      int unsigned reads_before;
      string wrong;

      use_vf(2, 1, 32'd4096);
      previous = next_host_page;
      for (int guest = 100; guest < 103 + 64; guest++) begin
        previous = host_page_after(previous, 50);
        host_page[40'(guest)] = previous;
      end
      for (int k = 0; k < 4; k++) begin
        region[k] = add_region(16'h0060 + 16'(k), 2, 20'd64, 1, 0);
        for (int page = 0; page < 64; page++) begin
          map_page(region[k], page, 40'(100 + k + page), host_page[40'(100 + k + page)]);
        end
      end
      program_registers();

      wrong = "";
      for (int k = 0; k < 4; k++) begin
        first_guest = 40'(100 + k);
        leaf_lines.delete();
        guest_lines.delete();
        for (int page = 0; page < 8; page++) begin
          leaf_lines[leaf_line(2, first_guest + 40'(page))] = 1;
          guest_lines[guest_line(region[k], page)] = 1;
        end
        request = raw_request(2, regions[region[k]].key, page_va(region[k], 0), 32'h8000);
        send_and_wait(request);
        wait_cycles(20);

        reads_before = axi_reads;
        guest_lookups = 0;
        host_lookups = 0;
        lookup_retries = 0;
        host_lookups_of.delete();
        counting_lookups = 1;
        send_and_wait(retagged(request));
        wait_cycles(5);
        counting_lookups = 0;
        if (axi_reads != reads_before) begin
          fail($sformatf("warm request over guest pages %0d to %0d made %0d AXI reads", first_guest, first_guest + 7,
                         axi_reads - reads_before));
        end
        $display("FIGURE host_lookups_g%0d %0d", first_guest, host_lookups);
        $display("guest pages %0d to %0d: %0d guest-line lookups", first_guest, first_guest + 7, guest_lookups);
        if (lookup_retries != 0) begin
          fail($sformatf("warm request over guest pages %0d to %0d got %0d retries", first_guest, first_guest + 7,
                         lookup_retries));
        end
        if (host_lookups != leaf_lines.size() || guest_lookups != guest_lines.size()) begin
          wrong = {wrong, wrong == "" ? "" : ",", $sformatf(" G=%0d %0d host and %0d guest lookups, expected %0d and %0d",
                                    first_guest, host_lookups, guest_lookups, leaf_lines.size(), guest_lines.size())};
          foreach (host_lookups_of[line]) begin
            if (host_lookups_of[line] > 1) begin
              wrong = {wrong, $sformatf(" (leaf line %012h %0d times)", line, host_lookups_of[line])};
            end
          end
        end
      end
      if (wrong != "") begin
        fail($sformatf("warm eight-page requests did not share lookups by line:%s", wrong));
      end
    endtask

    // HOST LEAF SHARING, SECOND GUEST LINE FIRST
    // Pages 0 to 7 map to guest pages G to G + 7 as in host_share, but the guest line of
    // pages 4 to 7 must be answered before that of pages 0 to 3. A request over pages 4
    // to 7 leaves their guest line cached in its bank, and the line of pages 0 to 3 is
    // never read before the request over all eight pages, so it misses while the other
    // hits. Each alignment has a VF of its own, so its leaf lines start uncached.
    static task test_host_share_late();
      int region [4];
      int vf;
      bit [39:0] host_page;
      bit [39:0] first_guest;
      bit [46:0] first_line;    // guest line of pages 0 to 3
      bit [46:0] second_line;   // guest line of pages 4 to 7
      bit leaf_lines [bit [46:0]];
      request_t request;
      string wrong;
      string unordered;

      host_page = next_host_page;
      for (int k = 0; k < 4; k++) begin
        vf = 4 + k;
        use_vf(vf, 1, 32'd4096);
        region[k] = add_region(16'h0070 + 16'(k), vf, 20'd8, 1, 0);
        for (int page = 0; page < 8; page++) begin
          host_page = host_page_after(host_page, 50);
          map_page(region[k], page, 40'(100 + k + page), host_page);
        end
      end
      program_registers();

      wrong = "";
      unordered = "";
      for (int k = 0; k < 4; k++) begin
        vf = 4 + k;
        first_guest = 40'(100 + k);
        first_line = guest_line(region[k], 0);
        second_line = guest_line(region[k], 4);
        if (first_line[1:0] == second_line[1:0]) begin
          fail($sformatf("guest lines %012h and %012h of region %0d fall in one bank", first_line, second_line, k));
        end
        leaf_lines.delete();
        for (int page = 0; page < 8; page++) begin
          leaf_lines[leaf_line(vf, first_guest + 40'(page))] = 1;
        end

        // second guest line only
        send_and_wait(raw_request(5'(vf), regions[region[k]].key, page_va(region[k], 4), 32'h4000));
        wait_cycles(20);
        if (reads_of(first_line) != 0) begin
          fail($sformatf("guest line %012h of pages 0 to 3 was read by the request over pages 4 to 7", first_line));
        end

        guest_lookups = 0;
        host_lookups = 0;
        lookup_retries = 0;
        host_lookups_of.delete();
        guest_line_of_tag.delete();
        guest_answer_cycle.delete();
        counting_lookups = 1;
        request = raw_request(5'(vf), regions[region[k]].key, page_va(region[k], 0), 32'h8000);
        send_and_wait(request);
        wait_cycles(5);
        counting_lookups = 0;

        // The order must have arisen, or the count below proves nothing.
        if (!guest_answer_cycle.exists(first_line) || !guest_answer_cycle.exists(second_line)) begin
          unordered = {unordered, $sformatf(" G=%0d (line of pages %s not answered)", first_guest,
                                            guest_answer_cycle.exists(first_line) ? "4 to 7" : "0 to 3")};
        end else if (guest_answer_cycle[second_line] >= guest_answer_cycle[first_line]) begin
          unordered = {unordered, $sformatf(" G=%0d (pages 0 to 3 in cycle %0d, pages 4 to 7 in cycle %0d)",
                                            first_guest, guest_answer_cycle[first_line],
                                            guest_answer_cycle[second_line])};
        end else begin
          $display("guest pages %0d to %0d: line of pages 4 to 7 answered %0d cycles before that of pages 0 to 3",
                   first_guest, first_guest + 7, guest_answer_cycle[first_line] - guest_answer_cycle[second_line]);
        end

        $display("FIGURE host_lookups_late_g%0d %0d", first_guest, host_lookups);
        $display("guest pages %0d to %0d: %0d guest-line lookups, %0d leaf lines", first_guest, first_guest + 7,
                 guest_lookups, leaf_lines.size());
        if (lookup_retries != 0) begin
          fail($sformatf("request over guest pages %0d to %0d got %0d retries", first_guest, first_guest + 7,
                         lookup_retries));
        end
        if (host_lookups != leaf_lines.size() || guest_lookups != 2) begin
          wrong = {wrong, wrong == "" ? "" : ",", $sformatf(" G=%0d %0d host and %0d guest lookups, expected %0d and 2",
                                    first_guest, host_lookups, guest_lookups, leaf_lines.size())};
          foreach (host_lookups_of[line]) begin
            if (host_lookups_of[line] > 1) begin
              wrong = {wrong, $sformatf(" (leaf line %012h %0d times)", line, host_lookups_of[line])};
            end
          end
        end
      end
      if (unordered != "") begin
        fail($sformatf("the guest line of pages 4 to 7 was not answered first at:%s", unordered));
      end
      if (wrong != "") begin
        fail($sformatf("eight-page requests with the second guest line answered first did not share lookups by line:%s",
                       wrong));
      end
    endtask

`endif

    static task send_flit(flit_t flit);
      transmit_t entry;
      entry.flit = flit;
      entry.at_restart = 0;
      entry.idle = 0;
      ring_transmit.push_back(entry);
    endtask

    static task send_ring_gap();
      transmit_t entry;
      entry.flit = '0;
      entry.at_restart = 0;
      entry.idle = 1;
      ring_transmit.push_back(entry);
    endtask

    static function flit_t passing_flit(int index);
      flit_t flit;
      flit = {$urandom(), $urandom()};
      flit.station = 8'h10 + 8'(index % 16);
      return flit;
    endfunction

    static task test_ring_pipelined();
      int first;
      int id;
      reply_t reply;
      flit_t flit;
      bit [1:0] status;
      bit [31:0] read_data;
      longint slot;
      bit [11:0] bad [5];

      use_vf(3);
      program_registers(17'd300);

      // register map
      register_check(REG_ID);
      register_check(REG_RTB_LO);
      register_check(REG_RTB_HI);
      register_check(REG_NENT);
      register_check(REG_INVALIDATE);
      register_check(REG_FAULT);
      for (int address = 12; address < 16; address++) begin
        register_check(REG_VF_BASE + 12'(address));
      end
      register_check(REG_VF_BASE + 12'd127);
      ring_access(0, REG_STATUS, '0, status, read_data);
      if (status != RING_OK || read_data[1:0] != 2'b01) begin
        fail($sformatf("STATUS reads %08h with status %0d at idle", read_data, status));
      end
      register_write(REG_RTB_LO, 32'hFFFF_FFFF);
      register_write(REG_RTB_HI, 32'hFFFF_FFFF);
      register_write(REG_NENT, 32'hFFFF_FFFF);
      for (int address = 40; address < 44; address++) begin
        register_write(REG_VF_BASE + 12'(address), 32'hFFFF_FFFF);
      end
      register_check(REG_RTB_LO);
      register_check(REG_RTB_HI);
      register_check(REG_NENT);
      for (int address = 40; address < 44; address++) begin
        register_check(REG_VF_BASE + 12'(address));
      end
      bad = '{12'h007, 12'h0FF, 12'h180, 12'h7FF, 12'hFFF};
      foreach (bad[index]) begin
        register_check(bad[index]);
        ring_access(1, bad[index], 32'h1234_5678, status, read_data);
        if (status != RING_BAD_ADDRESS) begin
          fail($sformatf("write to %03h answered with status %0d", bad[index], status));
        end
      end
      register_write(REG_INVALIDATE, 32'h0000_0007);
      register_write(REG_ID, 32'h0BAD_0BAD);
      register_write(REG_STATUS, 32'hFFFF_FFFF);
      register_write(REG_FAULT, 32'hFFFF_FFFF);
      register_check(REG_ID);
      register_check(REG_FAULT);

      // forwarding, back to back and with gaps; replies of this station pass too
      for (int index = 0; index < 60; index++) begin
        flit = {$urandom(), $urandom()};
        if (index % 10 == 9) begin
          flit.station = STATION_ID;
          flit.reply = 1;
        end else if (flit.station == STATION_ID) begin
          flit.station = flit.station + 8'd1;
        end
        send_flit(flit);
        if ($urandom_range(3) == 0) begin
          wait_ring_drained();
          wait_ring_cycles($urandom_range(3, 1));
        end
      end
      wait_ring_drained();
      wait_ring_cycles(4);

      // a second access while one is pending gets a busy reply in its own slot
      first = ring_request(1, REG_NENT, 32'd77);
      void'(ring_request(1, REG_NENT, 32'd99));
      ring_wait(first, reply);
      if (reply.flit.status != RING_OK) begin
        fail($sformatf("first of two accesses answered with status %0d", reply.flit.status));
      end
      shadow_register_write(REG_NENT, 32'd77);
      register_check(REG_NENT);
      first = ring_request(0, REG_ID, '0);
      void'(ring_request(0, REG_NENT, '0));
      ring_wait(first, reply);
      if (reply.flit.status != RING_OK || reply.flit.data != ID_VALUE) begin
        fail($sformatf("first of two reads answered %016h", reply.flit));
      end

      // A reply waits behind passing flits and takes the first free slot.
      id = ring_request(0, REG_ID, '0);
      for (int index = 0; index < 40; index++) begin
        send_flit(passing_flit(index));
      end
      wait_ring_drained();
      slot = ring_last_driven_cycle + 3;
      ring_wait(id, reply, 200);
      if (reply.cycle != slot) begin
        fail($sformatf("reply behind a train left in ring cycle %0d, expected %0d", reply.cycle, slot));
      end
      wait_ring_cycles(4);

      id = ring_request(0, REG_NENT, '0);
      for (int index = 0; index < 40; index++) begin
        if (index == 24) begin
          send_ring_gap();
        end
        send_flit(passing_flit(index));
      end
      wait_ring_drained();
      slot = ring_idle_cycle + 2;
      ring_wait(id, reply, 200);
      if (reply.cycle != slot) begin
        fail($sformatf("reply left in ring cycle %0d, the free slot in the train was %0d", reply.cycle, slot));
      end
      wait_ring_cycles(4);
    endtask

  endclass

  // MAIN
  initial begin
    string test;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    next_host_page = 40'h8_1000_0000;
    for (int vf = 0; vf < 32; vf++) begin
      layout_used[vf] = 0;
      layout_enable[vf] = 0;
      layout_leaf_base[vf] = '0;
      layout_leaf_size[vf] = '0;
      next_guest_line[vf] = 0;
    end
    reset_registers();
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test given");
    end
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    bench::power_up();
    case (test)
      "workload": bench::test_workload();
      "latency": bench::test_latency();
      "random_hits": bench::test_random_hits();
      "misses": bench::test_misses();
      "faults": bench::test_faults();
      "invalidate": bench::test_invalidate();
      "inval_drain": bench::test_inval_drain();
      "retry_storm": bench::test_retry_storm();
      "core_reset": bench::test_core_reset();
      "ring_reset": bench::test_ring_reset();
      "idle_reset": bench::test_idle_reset();
      "ring_pipelined": bench::test_ring_pipelined();
`ifdef MTT_TB_PARTITION_PORTS
      "reset_outputs": bench::test_reset_outputs();
      "host_share": bench::test_host_share();
      "host_share_late": bench::test_host_share_late();
`endif
      default: fail($sformatf("unknown test %s", test));
    endcase
    bench::wait_idle();

    // A failure ends the run only at the end of its time step.
    bench::wait_cycles(1);
    if (ring_waiting.size() != 0 || ring_forwards.size() != 0 || ring_transmit.size() != 0) begin
      fail("ring accesses left without replies at the end of the test");
    end
    $display("%s: %0d requests, %0d pages, %0d cycles", test, completed_requests, completed_pages, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
