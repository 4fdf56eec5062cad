// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Behavioural clock gate for Verilator builds
// ----------------------------------------------------------------------------

// The kit model holds timing checks that Verilator does not run. Sign-off
// simulates with the kit's own model.
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
