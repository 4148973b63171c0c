// Walker registers: VF table, region table base and size, and invalidation.
module mtt_walker_regs
  import mtt_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  input  logic        reset,
  input  logic        reset_next,

  // REGISTER BUS
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  // INVALIDATION
  output logic        inv_valid,
  output logic [1:0]  inv_kind,
  input  logic        inv_busy,
  input  logic        idle,
  output logic        wr_block,
  output logic        desc_invalidate,

  // CONFIGURATION
  output logic [39:0] rtb_page,
  output logic [16:0] nent,
  output logic [31:0] vf_enable,

  // VF TABLE READ PORT
  input  logic [4:0]  leaf_vf,
  output logic [39:0] leaf_base,
  output logic [31:0] leaf_size,
  output logic        leaf_port_busy,

  output logic        input_pending,
  output logic        busy
);

  // The banks see inv_valid through their port register, mark their MSHRs
  // stale and register stale_busy, and the walker registers inv_busy again.
  // The drain check waits this many cycles so that it never reads inv_busy
  // from before the banks have seen the invalidation.
  localparam logic [2:0] INV_SETTLE = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    READ_LEAF,
    INV_SETTLE_WAIT,
    INV_DRAIN
  } access_state_t;

  // INPUT CAPTURE (free clock)
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        inv_busy_q;

  always_ff @(posedge clk_free) begin
    if (reset) begin
      access_valid <= 1'b0;
      inv_busy_q <= 1'b0;
    end else begin
      inv_busy_q <= inv_busy;
      if (reg_valid) begin
        access_valid <= 1'b1;
      end else if (access_done) begin
        access_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    if (reg_valid) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // DECODE
  logic       is_id;
  logic       is_rtb_lo;
  logic       is_rtb_hi;
  logic       is_nent;
  logic       is_invalidate;
  logic       is_status;
  (* keep *) logic is_fault;   // ECO tap
  logic       is_vf;
  logic       known;
  logic [4:0] access_vf;
  logic [1:0] access_field;

  assign is_id = access_addr == REG_ID;
  assign is_rtb_lo = access_addr == REG_RTB_LO;
  assign is_rtb_hi = access_addr == REG_RTB_HI;
  assign is_nent = access_addr == REG_NENT;
  assign is_invalidate = access_addr == REG_INVALIDATE;
  assign is_status = access_addr == REG_STATUS;
  assign is_fault = access_addr == REG_FAULT;
  assign is_vf = access_addr[11:7] == REG_VF_BASE[11:7];
  assign known = is_id | is_rtb_lo | is_rtb_hi | is_nent | is_invalidate | is_status | is_fault | is_vf;
  assign access_vf = access_addr[6:2];
  assign access_field = access_addr[1:0];

  // ACCESS CONTROL
  access_state_t state;
  logic [2:0]    settle_count;
  logic          start;
  logic          leaf_read;
  logic          do_write;
  logic          ack;
  logic [1:0]    ack_status;
  (* keep *) logic [31:0] ack_data;   // ECO tap
  logic          inv_pulse;
  logic [1:0]    inv_pulse_kind;
  logic          desc_pulse;
  logic          drained;
  logic          reg_ack_q;
  logic [1:0]    reg_status_q;
  logic [31:0]   reg_rdata_q;
  logic          invalidating;

  // VF TABLE AND CONFIGURATION
  logic [31:0]       enable_table;
  logic [31:0][39:0] base_table;
  logic [31:0][31:0] size_table;
  logic [39:0]       rtb_q;
  logic [16:0]       nent_q;
  logic [4:0]        port_vf;

  assign start = (state == IDLE) & access_valid;
  assign leaf_read = start & known & ~access_write & is_vf & (access_field != 2'd0);
  assign do_write = start & known & access_write;
  assign drained = idle & ~inv_busy_q;

  always_comb begin
    ack = 1'b0;
    ack_status = RING_OK;
    access_done = 1'b0;
    inv_pulse = 1'b0;
    desc_pulse = 1'b0;
    if (state == READ_LEAF) begin
      ack = 1'b1;
      access_done = 1'b1;
    end else if (state == INV_DRAIN) begin
      ack = drained;
    end else if (start && !known) begin
      ack = 1'b1;
      ack_status = RING_BAD_ADDRESS;
      access_done = 1'b1;
    end else if (start && access_write && is_invalidate) begin
      inv_pulse = 1'b1;
      desc_pulse = access_wdata[0];
      access_done = 1'b1;
    end else if (start && !leaf_read) begin
      ack = 1'b1;
      access_done = 1'b1;
    end
  end

  // READ DATA
  // The read data is decoded from the address alone and kept as a net, and the access state
  // selects it only at the register's input. Folded into the state decode, the multiplexer
  // took the select through a 32-load buffer ahead of eight more levels of logic.
  (* keep *) logic [31:0] read_data;
  logic [31:0]            leaf_data;
  logic                   read_select;

  always_comb begin
    if (is_id) begin
      read_data = ID_VALUE;
    end else if (is_rtb_lo) begin
      read_data = {rtb_q[19:0], 12'd0};
    end else if (is_rtb_hi) begin
      read_data = {12'd0, rtb_q[39:20]};
    end else if (is_nent) begin
      read_data = {15'd0, nent_q};
    end else if (is_status) begin
      read_data = {30'd0, invalidating, idle};
    end else if (is_vf) begin
      read_data = {31'd0, enable_table[access_vf]};
    end else begin
      read_data = 32'd0;
    end
  end

  always_comb begin
    unique case (access_field)
      2'd1: leaf_data = {leaf_base[19:0], 12'd0};
      2'd2: leaf_data = {12'd0, leaf_base[39:20]};
      default: leaf_data = leaf_size;
    endcase
  end

  assign read_select = start & known & ~access_write & ~(is_vf & (access_field != 2'd0));
  assign ack_data = (state == READ_LEAF) ? leaf_data : read_select ? read_data : access_wdata;

  assign inv_pulse_kind = access_wdata[2:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      settle_count <= 3'd0;
    end else begin
      unique case (state)
        IDLE: begin
          if (leaf_read) begin
            state <= READ_LEAF;
          end else if (inv_pulse) begin
            state <= INV_SETTLE_WAIT;
            settle_count <= INV_SETTLE;
          end
        end
        READ_LEAF: begin
          state <= IDLE;
        end
        INV_SETTLE_WAIT: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            state <= INV_DRAIN;
          end
        end
        default: begin
          if (drained) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign invalidating = (state == INV_SETTLE_WAIT) | (state == INV_DRAIN);

  // The input buffer stops taking requests from the edge after the write is decoded.
  assign wr_block = invalidating | inv_pulse;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_invalidate <= 1'b0;
    end else begin
      desc_invalidate <= desc_pulse;
    end
  end

  // The invalidation valid and the acknowledge register are also cleared
  // ahead of reset, so that both ports are register outputs and still drop in
  // the first reset cycle.
  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      inv_valid <= 1'b0;
    end else begin
      inv_valid <= inv_pulse & (inv_pulse_kind != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= ack;
    end
  end

  always_ff @(posedge clk) begin
    if (ack) begin
      reg_status_q <= ack_status;
      reg_rdata_q <= ack_data;
    end
    if (inv_pulse) begin
      inv_kind <= inv_pulse_kind;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_status = reg_status_q;
  assign reg_rdata = reg_rdata_q;

  // REGISTER WRITES
  always_ff @(posedge clk) begin
    if (reset) begin
      rtb_q <= '0;
      nent_q <= '0;
      enable_table <= '0;
      base_table <= '0;
      size_table <= '0;
    end else if (do_write) begin
      if (is_rtb_lo) begin
        rtb_q[19:0] <= access_wdata[31:12];
      end
      if (is_rtb_hi) begin
        rtb_q[39:20] <= access_wdata[19:0];
      end
      if (is_nent) begin
        nent_q <= access_wdata[16:0];
      end
      if (is_vf) begin
        unique case (access_field)
          2'd0: enable_table[access_vf] <= access_wdata[0];
          2'd1: base_table[access_vf][19:0] <= access_wdata[31:12];
          2'd2: base_table[access_vf][39:20] <= access_wdata[19:0];
          default: size_table[access_vf] <= access_wdata;
        endcase
      end
    end
  end

  assign rtb_page = rtb_q;
  assign nent = nent_q;
  assign vf_enable = enable_table;

  // The leaf stage and register reads share one VF table read port. A
  // register read takes it for one cycle and the leaf stage waits.
  assign leaf_port_busy = state == READ_LEAF;
  assign port_vf = leaf_port_busy ? access_vf : leaf_vf;
  assign leaf_base = base_table[port_vf];
  assign leaf_size = size_table[port_vf];

  assign input_pending = access_valid;
  assign busy = (state != IDLE) | reg_ack_q | inv_valid | desc_invalidate;

endmodule
