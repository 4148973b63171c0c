  // PARTITION RESET MONITOR
  // Only partition ports are read, so the monitor holds for netlist partitions too. A
  // partition's rst_n comes from a top register, so its level at a falling edge is the one
  // that the next rising edge samples, and the outputs are judged at the falling edge after
  // it. The first edges are not judged, because the top's reset registers hold no defined
  // level until the bench's rst_n has passed them.
  localparam int WALKER_OUTPUTS = 13;
  localparam int BANK_OUTPUTS = 4;

  logic [WALKER_OUTPUTS-1:0] walker_outputs;
  logic [BANK_OUTPUTS-1:0]   bank_outputs [4];
  logic [3:0]                bank_rst_n;
  bit   [4:0]                partition_reset_seen = '0;   // [0] walker, [4:1] banks, for the next judged edge
  longint                    monitor_edge = 0;             // rising edges so far

  // Walker edges that sampled an INVALIDATE write and the first cycle of a reset
  longint                    walker_invalidate_edge = -1;
  longint                    walker_reset_edge = -1;

  assign walker_outputs[0] = dut.u_walker.wr_ready;
  assign walker_outputs[1] = dut.u_walker.run_valid;
  assign walker_outputs[2] = dut.u_walker.glk_w_valid;
  assign walker_outputs[3] = dut.u_walker.hlk_w_valid;
  assign walker_outputs[4] = dut.u_walker.glk_e_valid;
  assign walker_outputs[5] = dut.u_walker.hlk_e_valid;
  assign walker_outputs[6] = dut.u_walker.grsp_w_ready;
  assign walker_outputs[7] = dut.u_walker.hrsp_w_ready;
  assign walker_outputs[8] = dut.u_walker.grsp_e_ready;
  assign walker_outputs[9] = dut.u_walker.hrsp_e_ready;
  assign walker_outputs[10] = dut.u_walker.dmiss_valid;
  assign walker_outputs[11] = dut.u_walker.reg_ack;
  assign walker_outputs[12] = dut.u_walker.inv_valid;

  assign bank_outputs[0] = {dut.u_bank0.stale_busy, dut.u_bank0.miss_valid, dut.u_bank0.rsp_valid, dut.u_bank0.lk_ready};
  assign bank_outputs[1] = {dut.u_bank1.stale_busy, dut.u_bank1.miss_valid, dut.u_bank1.rsp_valid, dut.u_bank1.lk_ready};
  assign bank_outputs[2] = {dut.u_bank2.stale_busy, dut.u_bank2.miss_valid, dut.u_bank2.rsp_valid, dut.u_bank2.lk_ready};
  assign bank_outputs[3] = {dut.u_bank3.stale_busy, dut.u_bank3.miss_valid, dut.u_bank3.rsp_valid, dut.u_bank3.lk_ready};
  assign bank_rst_n = {dut.u_bank3.rst_n, dut.u_bank2.rst_n, dut.u_bank1.rst_n, dut.u_bank0.rst_n};

  function automatic string walker_output_name(int index);
    case (index)
      0: return "wr_ready";
      1: return "run_valid";
      2: return "glk_w_valid";
      3: return "hlk_w_valid";
      4: return "glk_e_valid";
      5: return "hlk_e_valid";
      6: return "grsp_w_ready";
      7: return "hrsp_w_ready";
      8: return "grsp_e_ready";
      9: return "hrsp_e_ready";
      10: return "dmiss_valid";
      11: return "reg_ack";
      default: return "inv_valid";
    endcase
  endfunction

  function automatic string bank_output_name(int index);
    case (index)
      0: return "lk_ready";
      1: return "rsp_valid";
      2: return "miss_valid";
      default: return "stale_busy";
    endcase
  endfunction

  always @(negedge clk) begin
    monitor_edge++;
    if (monitor_edge > CORE_RESET_EDGES) begin
      for (int index = 0; index < WALKER_OUTPUTS; index++) begin
        if (partition_reset_seen[0] && walker_outputs[index]) begin
          fail($sformatf("walker output %s is 1 after rising edge %0d, which sampled its rst_n low%s",
                         walker_output_name(index), monitor_edge,
                         monitor_edge == walker_reset_edge ? " (first cycle of the reset)" : ""));
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 0; index < BANK_OUTPUTS; index++) begin
          if (partition_reset_seen[bank + 1] && bank_outputs[bank][index]) begin
            fail($sformatf("bank %0d output %s is 1 after rising edge %0d, which sampled its rst_n low",
                           bank, bank_output_name(index), monitor_edge));
          end
        end
      end
    end

    if (!dut.u_walker.rst_n && !partition_reset_seen[0]) begin
      walker_reset_edge = monitor_edge + 1;
    end
    if (dut.u_walker.reg_valid && dut.u_walker.reg_write && dut.u_walker.reg_addr == REG_INVALIDATE) begin
      walker_invalidate_edge = monitor_edge + 1;
    end
    partition_reset_seen = {~bank_rst_n, !dut.u_walker.rst_n};
  end

  // LOOKUP COUNTERS
  bit          counting_lookups = 0;
  int unsigned guest_lookups = 0;
  int unsigned host_lookups = 0;
  int unsigned lookup_retries = 0;
  int unsigned host_lookups_of [bit [46:0]];
  bit [46:0]   guest_line_of_tag [bit [6:0]];
  longint      guest_answer_cycle [bit [46:0]];   // last answer of each guest line, not a retry

  always @(negedge clk) begin
    if (counting_lookups) begin
      // guest answer order, by the tag of the lookup
      if (dut.u_walker.grsp_w_valid && dut.u_walker.grsp_w_ready && !dut.u_walker.grsp_w_retry
          && guest_line_of_tag.exists(dut.u_walker.grsp_w_tag)) begin
        guest_answer_cycle[guest_line_of_tag[dut.u_walker.grsp_w_tag]] = cycle;
      end
      if (dut.u_walker.grsp_e_valid && dut.u_walker.grsp_e_ready && !dut.u_walker.grsp_e_retry
          && guest_line_of_tag.exists(dut.u_walker.grsp_e_tag)) begin
        guest_answer_cycle[guest_line_of_tag[dut.u_walker.grsp_e_tag]] = cycle;
      end
      if (dut.u_walker.glk_w_valid && dut.u_walker.glk_w_ready) begin
        guest_line_of_tag[dut.u_walker.glk_w_tag] = dut.u_walker.glk_w_addr;
      end
      if (dut.u_walker.glk_e_valid && dut.u_walker.glk_e_ready) begin
        guest_line_of_tag[dut.u_walker.glk_e_tag] = dut.u_walker.glk_e_addr;
      end

      if (dut.u_walker.hlk_w_valid && dut.u_walker.hlk_w_ready) begin
        host_lookups_of[dut.u_walker.hlk_w_addr]++;
      end
      if (dut.u_walker.hlk_e_valid && dut.u_walker.hlk_e_ready) begin
        host_lookups_of[dut.u_walker.hlk_e_addr]++;
      end
      guest_lookups += int'(dut.u_walker.glk_w_valid && dut.u_walker.glk_w_ready)
                       + int'(dut.u_walker.glk_e_valid && dut.u_walker.glk_e_ready);
      host_lookups += int'(dut.u_walker.hlk_w_valid && dut.u_walker.hlk_w_ready)
                      + int'(dut.u_walker.hlk_e_valid && dut.u_walker.hlk_e_ready);
      lookup_retries += int'(dut.u_walker.grsp_w_valid && dut.u_walker.grsp_w_ready && dut.u_walker.grsp_w_retry)
                        + int'(dut.u_walker.hrsp_w_valid && dut.u_walker.hrsp_w_ready && dut.u_walker.hrsp_w_retry)
                        + int'(dut.u_walker.grsp_e_valid && dut.u_walker.grsp_e_ready && dut.u_walker.grsp_e_retry)
                        + int'(dut.u_walker.hrsp_e_valid && dut.u_walker.hrsp_e_ready && dut.u_walker.hrsp_e_retry);
    end
  end

