// ----------------------------------------------------------------
// sg13g2_slgcp_1.v    Behavioural clock gate for project simulations
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  // enable latch, open while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
