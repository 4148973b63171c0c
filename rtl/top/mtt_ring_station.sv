// Register ring station with a request and acknowledge handshake into the core clock domain.
module mtt_ring_station
  import mtt_pkg::*;
#(
  parameter logic [7:0] STATION_ID = 8'h2A
) (
  // RING DOMAIN
  input  logic                  ring_clk,
  input  logic                  ring_reset,
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,

  // CORE DOMAIN
  input  logic                  clk,
  input  logic                  core_reset,
  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [REG_ADDR_W-1:0] reg_addr,
  output logic [REG_DATA_W-1:0] reg_wdata,
  input  logic                  reg_ack,
  input  logic [1:0]            reg_status,
  input  logic [REG_DATA_W-1:0] reg_rdata
);

  // Ring side
  logic                  in_reply;
  logic [7:0]            in_station;
  logic                  in_write;
  logic [REG_ADDR_W-1:0] in_addr;
  logic [REG_DATA_W-1:0] in_data;
  logic                  for_station;
  logic                  refuse;
  logic [1:0]            refuse_status;
  logic                  ack_sync;
  logic                  core_reset_sync;
  logic                  pending_q;     // access held from arrival until its reply leaves
  logic                  req_q;
  logic                  held_write_q;
  logic [REG_ADDR_W-1:0] held_addr_q;
  logic [REG_DATA_W-1:0] held_data_q;
  logic                  reply_valid_q;
  logic [1:0]            reply_status_q;
  logic [REG_DATA_W-1:0] reply_data_q;
  logic                  out_valid_q;
  logic [RING_W-1:0]     out_data_q;

  // Core side
  logic                  req_sync;
  logic                  armed_q;       // request seen low since the last access began
  logic                  start;
  logic                  stale;
  logic                  access_q;
  logic                  ack_q;
  logic                  reg_valid_q;
  logic                  reg_write_q;
  logic [REG_ADDR_W-1:0] reg_addr_q;
  logic [REG_DATA_W-1:0] reg_wdata_q;
  logic [1:0]            core_status_q;
  logic [REG_DATA_W-1:0] core_rdata_q;

  // FLIT DECODE
  assign in_station = ring_in_data[63:56];
  assign in_reply = ring_in_data[55];
  assign in_write = ring_in_data[54];
  assign in_addr = ring_in_data[43:32];
  assign in_data = ring_in_data[31:0];

  assign for_station = ring_in_valid && !in_reply && (in_station == STATION_ID);
  assign refuse = for_station && (pending_q || core_reset_sync);
  assign refuse_status = pending_q ? RING_BUSY : RING_CORE_RESET;

  // RING DOMAIN SYNCHRONIZERS
  mtt_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  mtt_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // ACCESS HANDSHAKE, RING SIDE
  // A new request is raised only after the acknowledge of the previous one has fallen, so
  // an acknowledge left over from before a ring reset is never taken as the reply.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending_q <= 1'b0;
      req_q <= 1'b0;
      reply_valid_q <= 1'b0;
    end else begin
      if (for_station && !refuse) begin
        pending_q <= 1'b1;
      end else if (reply_valid_q && !ring_in_valid) begin
        pending_q <= 1'b0;
      end

      if (pending_q && !reply_valid_q && core_reset_sync) begin
        req_q <= 1'b0;
        reply_valid_q <= 1'b1;
      end else if (req_q && ack_sync) begin
        req_q <= 1'b0;
        reply_valid_q <= 1'b1;
      end else if (pending_q && !reply_valid_q && !ack_sync) begin
        req_q <= 1'b1;
      end else if (reply_valid_q && !ring_in_valid) begin
        reply_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (for_station && !refuse) begin
      held_write_q <= in_write;
      held_addr_q <= in_addr;
      held_data_q <= in_data;
    end
  end

  // Request fields stay stable while req_q is high, and the core holds its reply while
  // ack_q is high, so both cross without a synchronizer.
  always_ff @(posedge ring_clk) begin
    if (pending_q && !reply_valid_q && core_reset_sync) begin
      reply_status_q <= RING_CORE_RESET;
      reply_data_q <= held_data_q;
    end else if (req_q && ack_sync) begin
      reply_status_q <= core_status_q;
      reply_data_q <= (held_write_q || core_status_q != RING_OK) ? held_data_q : core_rdata_q;
    end
  end

  // RING OUTPUT
  // Forwarded flits come first. A refused request frees the slot its own reply takes, and the
  // access reply waits for a cycle with no flit arriving.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= (ring_in_valid && !for_station) || refuse || reply_valid_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && !for_station) begin
      out_data_q <= ring_in_data;
    end else if (refuse) begin
      out_data_q <= {STATION_ID, 1'b1, in_write, refuse_status, 8'b0, in_addr, in_data};
    end else if (reply_valid_q) begin
      out_data_q <= {STATION_ID, 1'b1, held_write_q, reply_status_q, 8'b0, held_addr_q, reply_data_q};
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  // CORE DOMAIN SYNCHRONIZER
  mtt_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  // ACCESS HANDSHAKE, CORE SIDE
  // An access starts only on a request seen low since the last one began. A request that
  // stayed high across a core reset is acknowledged with the core reset status and not
  // performed, in case the ring side missed a short reset. An access whose request fell while
  // it was in the walker is completed but not acknowledged.
  assign start = !access_q && !ack_q && armed_q && req_sync;
  assign stale = !access_q && !ack_q && !armed_q && req_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed_q <= 1'b0;
      access_q <= 1'b0;
      ack_q <= 1'b0;
      reg_valid_q <= 1'b0;
    end else begin
      reg_valid_q <= 1'b0;
      if (!req_sync) begin
        armed_q <= 1'b1;
      end
      if (start) begin
        armed_q <= 1'b0;
        access_q <= 1'b1;
        reg_valid_q <= 1'b1;
      end
      if (stale) begin
        ack_q <= 1'b1;
      end
      if (access_q && reg_ack) begin
        access_q <= 1'b0;
        ack_q <= req_sync && !armed_q;
      end
      if (ack_q && !req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reg_write_q <= held_write_q;
      reg_addr_q <= held_addr_q;
      reg_wdata_q <= held_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stale) begin
      core_status_q <= RING_CORE_RESET;
    end else if (access_q && reg_ack) begin
      core_status_q <= reg_status;
      core_rdata_q <= reg_rdata;
    end
  end

  assign reg_valid = reg_valid_q;
  assign reg_write = reg_write_q;
  assign reg_addr = reg_addr_q;
  assign reg_wdata = reg_wdata_q;

endmodule
