// Queue of request records between the splitter and the merge stage.
module mtt_walker_request_queue #(
  parameter int unsigned DEPTH = 32,
  parameter int unsigned WIDTH = 68
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             nonempty
);

  localparam int unsigned PTR_W = $clog2(DEPTH);
  localparam int unsigned COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PTR_W-1:0]   write_ptr;
  logic [DEPTH-1:0]   read_select;   // one-hot read pointer
  logic [COUNT_W-1:0] count;

  // The head read feeds the merge stage's page registers, so the read pointer
  // is kept one-hot. A binary pointer bit fans out to the whole read mux and
  // needed a deep buffer tree ahead of it.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_select <= {{(DEPTH - 1){1'b0}}, 1'b1};
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  mtt_walker_onehot_mux #(
    .COUNT (DEPTH),
    .WIDTH (WIDTH)
  ) u_head_mux (
    .select (read_select),
    .data   (entry),
    .out    (head_data)
  );

  assign room = count != COUNT_W'(DEPTH);
  assign nonempty = count != '0;

endmodule
