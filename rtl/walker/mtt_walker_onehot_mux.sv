// AND-OR multiplexer with a one-hot select.
module mtt_walker_onehot_mux #(
  parameter int unsigned COUNT = 64,
  parameter int unsigned WIDTH = 8
) (
  input  logic [COUNT-1:0]            select,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]            out
);

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [COUNT-1:0] column;
    for (genvar j = 0; j < COUNT; j++) begin : g_input
      assign column[j] = data[j][b];
    end
    assign out[b] = |(column & select);
  end

endmodule
