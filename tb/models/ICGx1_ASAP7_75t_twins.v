// Behavioural models of the clock gate's RVT and SLVT twins, which the ECO stage may use, for simulation only

module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latch;

  // transparent while the clock is low
  /* verilator lint_off LATCH */
  always @*
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx1_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;

  reg enable_latch;

  // transparent while the clock is low
  /* verilator lint_off LATCH */
  always @*
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
