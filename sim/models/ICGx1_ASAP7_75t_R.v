// Behavioural model of the kit's integrated clock gate: latch open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // The enable latch is the cell's function.
  /* verilator lint_off LATCH */

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
