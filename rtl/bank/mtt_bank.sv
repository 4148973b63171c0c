// Bank partition caching guest lines and host leaves of one quarter of the line addresses.
module mtt_bank
  import mtt_pkg::LINE_W, mtt_pkg::LINE_DATA_W, mtt_pkg::LK_TAG_W, mtt_pkg::AXI_ID_W,
         mtt_pkg::MSHR_SLOT_W, mtt_pkg::BANK_CHAINS;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     lk_valid,
  output logic                     lk_ready,
  input  logic                     lk_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINE_W-1:0]        lk_addr,   // bits [1:0] name the bank and are not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LK_TAG_W-1:0]      lk_tag,

  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic                     rsp_kind,
  output logic [LK_TAG_W-1:0]      rsp_tag,
  output logic                     rsp_retry,
  output logic                     rsp_error,
  output logic [LINE_DATA_W-1:0]   rsp_data,

  output logic                     miss_valid,
  input  logic                     miss_ready,
  output logic [LINE_W-1:0]        miss_addr,
  output logic [MSHR_SLOT_W-1:0]   miss_slot,

  input  logic                     fill_valid,
  input  logic [AXI_ID_W-1:0]      fill_id,
  input  logic                     fill_error,
  input  logic [LINE_DATA_W-1:0]   fill_data,

  input  logic [1:0]               bank_id,

  input  logic                     inv_valid,
  input  logic [1:0]               inv_kind,

  output logic                     stale_busy,

  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0]   scan_in,   // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0]   scan_out
);

  // FREE-RUNNING INPUT REGISTERS
  logic reset;   // internal synchronous reset, active high

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  logic [1:0] bank_id_q;

  always_ff @(posedge clk) begin
    bank_id_q <= bank_id;
  end

  logic       fill_mine;
  logic       fill_q_valid;
  logic [2:0] fill_q_slot;
  logic       fill_q_error;
  logic [LINE_DATA_W-1:0] fill_q_data;

  assign fill_mine = fill_valid & (fill_id[5:3] == {1'b0, bank_id_q});

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q_valid <= 1'b0;
    end else begin
      fill_q_valid <= fill_mine;
    end
  end

  // The fill register loads on every fill on the bus, whichever bank it is for:
  // fill_q_valid marks the ones for this bank, and the MSHR reads the register only
  // then. The ID compare stays off the register's clock gate enable, where it left
  // the bank's slowest input path (fill_id to a leaf clock gate, which is clocked
  // ahead of the port budget's reference register and needs its own setup).
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_q_slot <= fill_id[2:0];
      fill_q_error <= fill_error;
      fill_q_data <= fill_data;
    end
  end

  logic       inv_q_valid;
  logic [1:0] inv_q_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      inv_q_valid <= 1'b0;
    end else begin
      inv_q_valid <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_valid) begin
      inv_q_kind <= inv_kind;
    end
  end

  // LOOKUP INPUT BUFFER
  // Lookups are registered on the free clock before they reach the tag SRAMs or the gate
  // enable, because both are clocked early. The skid register takes the lookup that
  // arrives while the head waits, so lk_ready is the registered skid-empty bit.
  logic                head_valid;
  logic                head_kind;
  logic [44:0]         head_line;
  logic [LK_TAG_W-1:0] head_tag;
  logic                skid_valid;
  logic                skid_kind;
  logic [44:0]         skid_line;
  logic [LK_TAG_W-1:0] skid_tag;
  logic                port_accept;
  logic                head_load;
  logic                pipeline_ready_q;
  logic                pipeline_ready;
  logic                pipeline_accept;   // head taken into stage T

  assign lk_ready = ~skid_valid & ~reset;
  assign port_accept = lk_valid & lk_ready;
  assign head_load = ~head_valid | pipeline_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | port_accept;
      end
      skid_valid <= ~head_load & (skid_valid | port_accept);
    end
  end

  always_ff @(posedge clk) begin
    if (port_accept && !head_load) begin
      skid_kind <= lk_kind;
      skid_line <= lk_addr[46:2];
      skid_tag <= lk_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && (skid_valid || lk_valid)) begin
      head_kind <= skid_valid ? skid_kind : lk_kind;
      head_line <= skid_valid ? skid_line : lk_addr[46:2];
      head_tag <= skid_valid ? skid_tag : lk_tag;
    end
  end

  // COARSE CLOCK GATE
  logic gated_clk;
  logic gate_enable;
  logic t_valid;
  logic d_valid;
  logic mshr_active;
  logic fifo_valid;

  // Every term comes from a register. The free-running input registers, the lookup
  // buffer among them, raise the enable one cycle before their work reaches the gated
  // logic, and the skid never holds a lookup without the head. Reset holds the gate open
  // so that the gated flops are reset, and ~pipeline_ready_q lets the pipeline's ready
  // rise on the edge after reset ends.
  assign gate_enable = reset
                     | ~pipeline_ready_q
                     | head_valid
                     | t_valid
                     | d_valid
                     | fill_q_valid
                     | inv_q_valid
                     | mshr_active
                     | fifo_valid;

  mtt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LOOKUP PIPELINE
  logic                   d_kind;
  logic                   d_hit;
  logic [44:0]            d_line;
  logic [LK_TAG_W-1:0]    d_tag;
  logic [LINE_DATA_W-1:0] d_data;
  logic                   install_valid;
  logic                   install_kind;
  logic [44:0]            install_line;
  logic [LINE_DATA_W-1:0] line_data;

  assign pipeline_ready = pipeline_ready_q & ~reset;
  assign pipeline_accept = head_valid & pipeline_ready;

  mtt_bank_cache u_cache (
    .clk           (gated_clk),
    .reset         (reset),
    .lk_ready      (pipeline_ready),
    .lk_accept     (pipeline_accept),
    .lk_kind       (head_kind),
    .lk_line       (head_line),
    .lk_tag        (head_tag),
    .install_valid (install_valid),
    .install_kind  (install_kind),
    .install_line  (install_line),
    .install_data  (line_data),
    .inv_apply     (inv_q_valid),
    .inv_kind      (inv_q_kind),
    .t_valid       (t_valid),
    .d_valid       (d_valid),
    .d_kind        (d_kind),
    .d_hit         (d_hit),
    .d_line        (d_line),
    .d_tag         (d_tag),
    .d_data        (d_data)
  );

  // MSHRS
  logic                d_respond;
  logic                d_retry;
  logic                rsp_room;
  logic                answer_valid;
  logic                answer_kind;
  logic [LK_TAG_W-1:0] answer_tag;
  logic                answer_error;
  logic                mshr_miss_valid;
  logic                mshr_stale_busy;
  logic                fill_hold;

  mtt_bank_mshr u_mshr (
    .clk           (gated_clk),
    .reset         (reset),
    .bank_id       (bank_id_q),
    .t_valid       (t_valid),
    .d_valid       (d_valid),
    .d_kind        (d_kind),
    .d_hit         (d_hit),
    .d_line        (d_line),
    .d_tag         (d_tag),
    .d_respond     (d_respond),
    .d_retry       (d_retry),
    .fill_valid    (fill_q_valid),
    .fill_slot     (fill_q_slot),
    .fill_error    (fill_q_error),
    .fill_data     (fill_q_data),
    .inv_apply     (inv_q_valid),
    .inv_kind      (inv_q_kind),
    .rsp_room      (rsp_room),
    .answer_valid  (answer_valid),
    .answer_kind   (answer_kind),
    .answer_tag    (answer_tag),
    .answer_error  (answer_error),
    .install_valid (install_valid),
    .install_kind  (install_kind),
    .install_line  (install_line),
    .line_data     (line_data),
    .miss_valid    (mshr_miss_valid),
    .miss_ready    (miss_ready),
    .miss_addr     (miss_addr),
    .miss_slot     (miss_slot),
    .stale_busy    (mshr_stale_busy),
    .fill_hold     (fill_hold),
    .active        (mshr_active)
  );

  // RESPONSE FIFO
  // Answers from the sequencer and stage D results never meet: answers start only after
  // stages T and D have drained.
  logic       fifo_pop;
  logic [1:0] fifo_count;

  mtt_bank_rsp_fifo u_rsp_fifo (
    .clk        (gated_clk),
    .reset      (reset),
    .load       (d_valid | answer_valid),
    .push       (d_respond | answer_valid),
    .push_kind  (answer_valid ? answer_kind : d_kind),
    .push_tag   (answer_valid ? answer_tag : d_tag),
    .push_retry (~answer_valid & d_retry),
    .push_error (answer_valid & answer_error),
    .push_data  (answer_valid ? line_data : d_data),
    .rsp_ready  (rsp_ready),
    .rsp_valid  (fifo_valid),
    .rsp_kind   (rsp_kind),
    .rsp_tag    (rsp_tag),
    .rsp_retry  (rsp_retry),
    .rsp_error  (rsp_error),
    .rsp_data   (rsp_data),
    .pop        (fifo_pop),
    .count      (fifo_count),
    .room       (rsp_room)
  );

  // LOOKUP CREDIT
  // A lookup taken from the head now writes the FIFO two edges later whatever rsp_ready
  // does, so the pipeline is ready only while the entries held after this edge plus the
  // lookups then in T and D leave one entry free. Stage D is counted as a push even when
  // it will join or allocate, which keeps the MSHR decision out of this path. The
  // sustained rate with rsp_ready always high is three lookups in four cycles.
  logic [2:0] held;
  logic       credit_accept_only;
  logic       credit_balanced;
  logic       credit_pop_only;
  logic       credit;

  assign held = 3'(fifo_count)
              + 3'(d_valid | answer_valid)
              + 3'(t_valid);
  assign credit_accept_only = held <= 3'd1;
  assign credit_balanced = held <= 3'd2;
  assign credit_pop_only = held <= 3'd3;

  // The count before this edge's handshakes is compared three ways, so fifo_pop, which
  // carries the rsp_ready input, only selects the result.
  always_comb begin
    case ({pipeline_accept, fifo_pop})
      2'b10: credit = credit_accept_only;
      2'b01: credit = credit_pop_only;
      default: credit = credit_balanced;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pipeline_ready_q <= 1'b0;
    end else begin
      pipeline_ready_q <= ~fill_hold & credit;
    end
  end

  // PORT OUTPUTS
  assign rsp_valid = fifo_valid & ~reset;
  assign miss_valid = mshr_miss_valid & ~reset;
  assign stale_busy = mshr_stale_busy & ~reset;
  assign scan_out = '0;

endmodule
