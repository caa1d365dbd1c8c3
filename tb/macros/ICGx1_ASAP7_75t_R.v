// Behavioural model of the ASAP7 integrated clock gate for simulation.
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  // The enable is latched while the clock is low, so the gated clock cannot glitch.
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
