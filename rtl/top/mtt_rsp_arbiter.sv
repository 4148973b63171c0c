// Round-robin arbiter and multiplexer from the two banks of one side to one walker response port.
module mtt_rsp_arbiter
  import mtt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [1:0]                  bank_valid,  // response of this port's kind
  output logic [1:0]                  bank_ready,
  input  logic [1:0][LK_TAG_W-1:0]    bank_tag,
  input  logic [1:0]                  bank_retry,
  input  logic [1:0]                  bank_error,
  input  logic [1:0][LINE_DATA_W-1:0] bank_data,

  output logic                        port_valid,
  input  logic                        port_ready,
  output logic [LK_TAG_W-1:0]         port_tag,
  output logic                        port_retry,
  output logic                        port_error,
  output logic [LINE_DATA_W-1:0]      port_data
);

  logic       high_last_q;  // bank 2 or 3 won the last transfer
  logic [1:0] grant;

  // The tag, retry and error select keeps its own copy of the priority state, updated from
  // its own grant, so that synthesis cannot merge it with the data select's. The tag select
  // can then sit by the walker's pins, away from the grant tree that spans the 256 data bits
  // along the channel (flat timing of the eleventh closure pass, -11.8 ps into the guest
  // port). Both copies leave reset at 0 and take the same update, so they stay equal.
  logic high_last_tag_q;
  logic grant_tag;

  // GRANT
  assign grant[0] = bank_valid[0] && (!bank_valid[1] || high_last_q);
  assign grant[1] = bank_valid[1] && (!bank_valid[0] || !high_last_q);
  assign grant_tag = bank_valid[1] && (!bank_valid[0] || !high_last_tag_q);
  assign bank_ready = grant & {2{port_ready}};

  // RESPONSE MULTIPLEXER
  assign port_valid = |bank_valid;
  assign port_tag = grant_tag ? bank_tag[1] : bank_tag[0];
  assign port_retry = grant_tag ? bank_retry[1] : bank_retry[0];
  assign port_error = grant_tag ? bank_error[1] : bank_error[0];
  assign port_data = grant[1] ? bank_data[1] : bank_data[0];

  // PRIORITY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      high_last_q <= 1'b0;
      high_last_tag_q <= 1'b0;
    end else if (port_valid && port_ready) begin
      high_last_q <= grant[1];
      high_last_tag_q <= grant_tag;
    end
  end

endmodule
