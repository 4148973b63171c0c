// Walker front end: request intake, descriptor cache with miss fetch, and request checks.
module mtt_walker_front
  import mtt_pkg::*;
(
  input  logic         clk,
  input  logic         clk_free,
  input  logic         reset,
  input  logic         reset_next,

  // WORK REQUESTS
  input  logic         wr_valid,
  output logic         wr_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] wr_data,         // reserved bits and tag[15:8] are not carried
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         wr_block,

  // DESCRIPTOR FETCH
  output logic         dmiss_valid,
  input  logic         dmiss_ready,
  output logic [46:0]  dmiss_addr,
  input  logic         fill_valid,
  input  logic [5:0]   fill_id,
  input  logic         fill_error,
  input  logic [255:0] fill_data,

  // REGISTERS
  input  logic [39:0]  rtb_page,
  input  logic [16:0]  nent,
  input  logic [31:0]  vf_enable,
  input  logic         desc_invalidate,

  // CHECKED REQUEST
  output logic         req_valid,
  input  logic         req_ready,
  output logic [2:0]   req_status,
  output logic [47:0]  req_va,
  output logic [7:0]   req_tag,
  output logic [11:0]  req_end_offset,
  output logic [19:0]  req_rel_page,
  output logic [19:0]  req_page_count,   // pages minus one
  output logic [39:0]  req_array_base,
  output logic [4:0]   req_vf,

  output logic         input_pending,
  output logic         busy
);

  localparam logic [5:0] FILL_ID = {SOURCE_WALKER, 3'd0};

  typedef enum logic [2:0] {
    LOOK,
    FETCH_REQUEST,
    FETCH_WAIT,
    REPLAY,
    FETCH_ERROR
  } stage_state_t;

  // INPUT BUFFER (free clock)
  // Two entries let wr_ready come from a register and still take a request
  // every cycle.
  logic [1:0]        in_valid;
  logic              in_write_ptr;
  logic              in_read_ptr;
  logic [1:0][117:0] in_entry;   // tag[7:0], write, vf, key, va, len
  logic              in_push;
  logic              in_pop;
  logic              wr_ready_q;
  logic [1:0]        in_load_q;   // a request taken now goes into this entry
  logic              in_write_ptr_next;
  logic [1:0]        in_count;

  // in_load_q[i] is wr_ready with the write pointer at entry i, kept in a
  // register of its own, so that wr_valid meets a single AND before the
  // entries' clock gate enables. Through the shared pointer and ready logic it
  // took six cells and missed setup at the gates, which are clocked ahead of
  // the port budget's reference register and need their own setup.
  assign wr_ready = wr_ready_q & ~reset;
  assign in_push = wr_valid & (|in_load_q);
  assign in_write_ptr_next = in_push ? ~in_write_ptr : in_write_ptr;
  assign in_count = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};

  // Next ready and load for either value of this cycle's push.
  logic              ready_if_push;
  logic              ready_if_idle;
  logic [1:0]        load_if_push;
  logic [1:0]        load_if_idle;
  logic [1:0]        count_if_push;
  logic [1:0]        count_if_idle;

  assign count_if_push = in_count + 2'd1 - {1'b0, in_pop};
  assign count_if_idle = in_count - {1'b0, in_pop};
  assign ready_if_push = ~wr_block & (count_if_push != 2'd2);
  assign ready_if_idle = ~wr_block & (count_if_idle != 2'd2);
  for (genvar i = 0; i < 2; i++) begin : g_load_next
    assign load_if_push[i] = ~reset_next & ready_if_push & (~in_write_ptr == 1'(i));
    assign load_if_idle[i] = ~reset_next & ready_if_idle & (in_write_ptr == 1'(i));
  end

  always_ff @(posedge clk_free) begin
    if (reset) begin
      in_valid <= 2'b00;
      in_write_ptr <= 1'b0;
      in_read_ptr <= 1'b0;
      wr_ready_q <= 1'b0;
      in_load_q <= 2'b00;
    end else begin
      for (int unsigned i = 0; i < 2; i++) begin
        if (wr_valid && in_load_q[i]) begin
          in_valid[i] <= 1'b1;
        end
      end
      in_write_ptr <= in_write_ptr_next;
      if (in_pop) begin
        in_valid[in_read_ptr] <= 1'b0;
        in_read_ptr <= ~in_read_ptr;
      end
      // Both outcomes of this cycle's push are formed from registers, and the
      // push selects one of them last, so wr_valid meets a single multiplexer
      // before these registers: through the pointer and count update it took
      // nine cells, and the walker's global route missed setup by 52.0 ps at
      // in_load_q (runs: Closure pass, fourth pass).
      wr_ready_q <= in_push ? ready_if_push : ready_if_idle;
      for (int unsigned i = 0; i < 2; i++) begin
        in_load_q[i] <= in_push ? load_if_push[i] : load_if_idle[i];
      end
    end
  end

  // An entry that in_load_q names is free in the next cycle whether or not a
  // request comes (in_load_q is set only with room after this cycle, and the
  // write pointer names the free entry), so the entry loads on in_load_q alone
  // and wr_valid reaches no clock gate enable. Loaded on wr_valid as well,
  // its leaf clock gates, clocked ahead of the port budget's reference
  // register, missed setup by 10.0 ps in the walker's sign-off (runs: Closure
  // pass, fifth pass).
  always_ff @(posedge clk_free) begin
    for (int unsigned i = 0; i < 2; i++) begin
      if (in_load_q[i]) begin
        in_entry[i] <= {wr_data[119:112], wr_data[109:0]};
      end
    end
  end

  // HEAD OF THE INPUT BUFFER
  logic [117:0] head;
  logic [31:0]  head_len;
  logic [47:0]  head_va;
  logic [23:0]  head_key;
  logic [4:0]   head_vf;
  logic         head_write;
  logic [7:0]   head_tag;
  logic [31:0]  head_offset_sum;
  logic [48:0]  head_end_addr;      // first byte after the request

  assign head = in_entry[in_read_ptr];
  assign head_len = head[31:0];
  assign head_va = head[79:32];
  assign head_key = head[103:80];
  assign head_vf = head[108:104];
  assign head_write = head[109];
  assign head_tag = head[117:110];

  // Page count and end offset come from the in-page offset alone, in parallel
  // with the end address used by the bounds check. A count that wraps here
  // belongs to a request that fails the bounds check.
  assign head_end_addr = {1'b0, head_va} + {17'd0, head_len};
  assign head_offset_sum = {20'd0, head_va[11:0]} + head_len - 32'd1;

  // DESCRIPTOR STAGE
  stage_state_t state;
  logic         stage_valid;
  logic [47:0]  stage_va;
  logic [23:0]  stage_key;
  logic [4:0]   stage_vf;
  logic         stage_write;
  logic [7:0]   stage_tag;
  logic         stage_len_zero;
  logic [48:0]  stage_end_addr;
  logic [11:0]  stage_end_offset;
  logic [19:0]  stage_page_count;
  logic         stage_over_nent;
  logic         stage_vf_enable;
  logic         stage_cached;
  logic         stage_stale;
  logic [46:0]  miss_line;

  logic [255:0] desc_valid;

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [127:0] sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] sram_rdata;   // key[15:8] is the entry index
  /* verilator lint_on UNUSEDSIGNAL */

  logic         hit;
  logic         look;
  logic         resolved;
  logic         stage_advance;
  logic         stage_load;
  logic         miss;
  logic         fill_here;
  logic         fill_stale;
  logic         fill_write;
  logic         replay_read;

  logic         fill_q_valid;
  logic         fill_q_error;
  logic [127:0] fill_q_data;

  assign hit = stage_cached & (sram_rdata[29:22] == stage_key[23:16]);

  // The cached flag of either address is read from desc_valid ahead of the address select,
  // so that stage_load, which waits for this cycle's tag compare on the SRAM's read data,
  // meets one AND-OR before stage_cached instead of the 256-entry select. Through the
  // selected SRAM address the path missed setup by 5.4 ps at the slow corner (runs:
  // Closure pass, eighth pass). The AND-OR form keeps synthesis from sharing the two
  // selects behind one multiplexed address again.
  logic         cached_head;
  logic         cached_stage;

  assign cached_head = desc_valid[head_key[15:8]];
  assign cached_stage = desc_valid[stage_key[15:8]];
  assign look = stage_valid & (state == LOOK);
  assign resolved = (look & (stage_over_nent | hit)) | (stage_valid & (state == FETCH_ERROR));
  assign stage_advance = resolved & req_ready;
  assign stage_load = (|in_valid) & (~stage_valid | stage_advance);
  assign in_pop = stage_load;
  assign miss = look & ~stage_over_nent & ~hit;

  // A fill seen together with an invalidation is treated as stale.
  assign fill_here = stage_valid & (state == FETCH_WAIT) & fill_q_valid;
  assign fill_stale = stage_stale | desc_invalidate;
  assign fill_write = fill_here & ~fill_stale & ~fill_q_error;
  assign replay_read = stage_valid & (state == REPLAY);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      state <= LOOK;
      stage_stale <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
      state <= LOOK;
      stage_stale <= 1'b0;
    end else if (stage_advance) begin
      stage_valid <= 1'b0;
    end else begin
      if (desc_invalidate && (state == FETCH_REQUEST || state == FETCH_WAIT)) begin
        stage_stale <= 1'b1;
      end
      unique case (state)
        LOOK: begin
          if (miss) begin
            state <= FETCH_REQUEST;
          end
        end
        FETCH_REQUEST: begin
          if (stage_valid && dmiss_ready) begin
            state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (fill_here) begin
            stage_stale <= 1'b0;
            if (fill_stale) begin
              state <= FETCH_REQUEST;
            end else if (fill_q_error) begin
              state <= FETCH_ERROR;
            end else begin
              state <= REPLAY;
            end
          end
        end
        REPLAY: begin
          state <= LOOK;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_va <= head_va;
      stage_key <= head_key;
      stage_vf <= head_vf;
      stage_write <= head_write;
      stage_tag <= head_tag;
      stage_len_zero <= head_len == 32'd0;
      stage_end_addr <= head_end_addr;
      stage_end_offset <= head_offset_sum[11:0];
      stage_page_count <= head_offset_sum[31:12];
      stage_over_nent <= {1'b0, head_key[23:8]} >= nent;
      stage_vf_enable <= vf_enable[head_vf];
    end
    if (sram_ce && !sram_we) begin
      stage_cached <= (stage_load & cached_head) | (~stage_load & cached_stage);
    end
    if (miss) begin
      miss_line <= {rtb_page, 7'd0} + {32'd0, stage_key[23:9]};
    end
  end

  // The miss request valid is a register of its own, loaded with the next
  // value of stage_valid in FETCH_REQUEST and cleared ahead of reset, so the
  // port carries no reset logic.
  always_ff @(posedge clk) begin
    if (reset || reset_next || stage_load || stage_advance) begin
      dmiss_valid <= 1'b0;
    end else begin
      unique case (state)
        LOOK: dmiss_valid <= stage_valid & miss;
        FETCH_REQUEST: dmiss_valid <= stage_valid & ~dmiss_ready;
        FETCH_WAIT: dmiss_valid <= stage_valid & fill_here & fill_stale;
        default: dmiss_valid <= 1'b0;
      endcase
    end
  end

  assign dmiss_addr = miss_line;

  // DESCRIPTOR CACHE
  always_ff @(posedge clk) begin
    if (reset || desc_invalidate) begin
      desc_valid <= '0;
    end else if (fill_write) begin
      desc_valid[stage_key[15:8]] <= 1'b1;
    end
  end

  // The fill stores the missing request's index in key[23:8] and clears the
  // valid field of a foreign or invalid descriptor, so the replay always hits.
  assign sram_ce = stage_load | fill_write | replay_read;
  assign sram_we = fill_write;
  assign sram_addr = stage_load ? head_key[15:8] : stage_key[15:8];
  assign sram_wdata = {fill_q_data[127:30], stage_key[23:8], fill_q_data[13:1],
                       fill_q_data[0] & (fill_q_data[29:14] == stage_key[23:8])};

  mtt_sram_256x128 u_desc_cache (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // FILL CAPTURE (free clock)
  always_ff @(posedge clk_free) begin
    if (reset) begin
      fill_q_valid <= 1'b0;
    end else begin
      fill_q_valid <= fill_valid & (fill_id == FILL_ID);
    end
  end

  // The fill register loads on every fill on the bus, whichever unit it is for, and
  // fill_q_valid marks the walker's own. The ID compare stays off the register's clock gate
  // enable, where it was the walker's input path into leaf clock gates (fill_id, -16.2 ps).
  always_ff @(posedge clk_free) begin
    if (fill_valid) begin
      fill_q_error <= fill_error;
      fill_q_data <= stage_key[8] ? fill_data[255:128] : fill_data[127:0];
    end
  end

  // CHECKS
  logic         desc_enable;
  logic [4:0]   desc_vf;
  logic [7:0]   desc_variant;
  logic         desc_read;
  logic         desc_write;
  logic [35:0]  desc_first_page;
  logic [19:0]  desc_pages;
  logic [39:0]  desc_array_base;
  logic         lower_bad;
  logic [50:0]  upper_a;
  logic [50:0]  upper_b;
  logic [50:0]  upper_c;
  logic [50:0]  upper_sum;
  logic [50:0]  upper_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [50:0]  upper_diff;   // only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic         key_bad;
  logic         bounds_bad;
  logic         access_bad;

  assign desc_enable = sram_rdata[0];
  assign desc_vf = sram_rdata[5:1];
  assign desc_variant = sram_rdata[13:6];
  assign desc_read = sram_rdata[30];
  assign desc_write = sram_rdata[31];
  assign desc_first_page = sram_rdata[67:32];
  assign desc_pages = sram_rdata[87:68];
  assign desc_array_base = sram_rdata[127:88];

  // key[23:8] matches on every hit by construction of the fill
  assign key_bad = stage_over_nent | ~desc_enable | (desc_variant != stage_key[7:0]) | (desc_vf != stage_vf);

  // The upper bound holds when (first_page + pages) * 4096 - end is not
  // negative. The three terms are summed carry-save to keep one adder after
  // the SRAM read.
  assign lower_bad = stage_va[47:12] < desc_first_page;
  assign upper_a = {3'd0, desc_first_page, 12'd0};
  assign upper_b = {19'd0, desc_pages, 12'd0};
  assign upper_c = ~{2'd0, stage_end_addr};
  assign upper_sum = upper_a ^ upper_b ^ upper_c;
  assign upper_carry = {(upper_a[49:0] & upper_b[49:0]) | (upper_a[49:0] & upper_c[49:0]) | (upper_b[49:0] & upper_c[49:0]), 1'b0};
  assign upper_diff = upper_sum + upper_carry + 51'd1;
  assign bounds_bad = stage_len_zero | lower_bad | upper_diff[50];
  assign access_bad = stage_write ? ~desc_write : ~desc_read;

  always_comb begin
    if (state == FETCH_ERROR) begin
      req_status = STATUS_BUS;
    end else if (key_bad) begin
      req_status = STATUS_KEY;
    end else if (bounds_bad) begin
      req_status = STATUS_BOUNDS;
    end else if (!stage_vf_enable) begin
      req_status = STATUS_KEY;
    end else if (access_bad) begin
      req_status = STATUS_ACCESS;
    end else begin
      req_status = STATUS_OK;
    end
  end

  assign req_valid = resolved;
  assign req_va = stage_va;
  assign req_tag = stage_tag;
  assign req_end_offset = stage_end_offset;
  assign req_rel_page = stage_va[31:12] - desc_first_page[19:0];
  assign req_page_count = stage_page_count;
  assign req_array_base = desc_array_base;
  assign req_vf = stage_vf;

  assign input_pending = (|in_valid) | fill_q_valid;
  assign busy = (|in_valid) | stage_valid;

endmodule
