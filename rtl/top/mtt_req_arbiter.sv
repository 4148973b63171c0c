// Round-robin arbiter between the guest and host lookups that address one bank.
module mtt_req_arbiter
  import mtt_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                guest_valid,
  input  logic [LINE_W-1:0]   guest_addr,
  input  logic [LK_TAG_W-1:0] guest_tag,
  output logic                guest_grant,

  input  logic                host_valid,
  input  logic [LINE_W-1:0]   host_addr,
  input  logic [LK_TAG_W-1:0] host_tag,
  output logic                host_grant,

  output logic                lk_valid,
  input  logic                lk_ready,
  output logic                lk_kind,
  output logic [LINE_W-1:0]   lk_addr,
  output logic [LK_TAG_W-1:0] lk_tag
);

  logic host_last_q;  // host lookup won the last transfer

  // GRANT
  assign guest_grant = guest_valid && (!host_valid || host_last_q);
  assign host_grant = host_valid && (!guest_valid || !host_last_q);

  // BANK LOOKUP
  assign lk_valid = guest_valid || host_valid;
  assign lk_kind = host_grant;
  assign lk_addr = host_grant ? host_addr : guest_addr;
  assign lk_tag = host_grant ? host_tag : guest_tag;

  // PRIORITY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      host_last_q <= 1'b0;
    end else if (lk_valid && lk_ready) begin
      host_last_q <= host_grant;
    end
  end

endmodule
