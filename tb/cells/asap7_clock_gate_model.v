// ----------------------------------------------------------------------------
// asap7_clock_gate_model.v  Behavioural ASAP7 ICG for the own simulations
// ----------------------------------------------------------------------------
// The Liberty view gives the gate as a statetable, which read_liberty drops.
// The latch is open while CLK is low and holds ENA or SE through the high
// phase, as in latch_posedge_precontrol.

module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input  CLK, ENA, SE;
  output GCLK;
  reg    enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK, ENA, SE;
  output GCLK;
  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (CLK, ENA, SE, GCLK);
  input  CLK, ENA, SE;
  output GCLK;
  ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
