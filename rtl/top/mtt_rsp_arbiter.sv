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

  // GRANT
  assign grant[0] = bank_valid[0] && (!bank_valid[1] || high_last_q);
  assign grant[1] = bank_valid[1] && (!bank_valid[0] || !high_last_q);
  assign bank_ready = grant & {2{port_ready}};

  // RESPONSE MULTIPLEXER
  assign port_valid = |bank_valid;
  assign port_tag = grant[1] ? bank_tag[1] : bank_tag[0];
  assign port_retry = grant[1] ? bank_retry[1] : bank_retry[0];
  assign port_error = grant[1] ? bank_error[1] : bank_error[0];
  assign port_data = grant[1] ? bank_data[1] : bank_data[0];

  // PRIORITY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      high_last_q <= 1'b0;
    end else if (port_valid && port_ready) begin
      high_last_q <= grant[1];
    end
  end

endmodule
