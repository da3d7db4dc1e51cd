// Core clock of the reset benches at the period that +period_ns gives.
`timescale 1ns/1ps
module txc_reset_clock (
  output logic clk,
  output real  period  // ns
);

  real high;
  real low;
  real off_grid;

  // The period has no default, so a run without +period_ns stops rather than
  // check another grade. Both halves lie on the 1 ps grid to keep the period
  // exact (0.869 ns runs 435 ps low and 434 ps high).
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      $fatal(1, "no core period given, run with +period_ns=NS");
    off_grid = period * 1000.0 - $floor(period * 1000.0 + 0.5);
    if (period <= 0.0 || off_grid > 1.0e-6 || off_grid < -1.0e-6)
      $fatal(1, "core period %0.6f ns is not a positive whole number of ps", period);
    high = $floor(period * 500.0 + 1.0e-6) / 1000.0;
    low  = period - high;
    $display("RESET note core_clk period %0.3f ns high %0.3f ns low %0.3f ns", period, high, low);
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

endmodule
