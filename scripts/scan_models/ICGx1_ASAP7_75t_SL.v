// clock gate for the scan shift simulation
// Yosys skips the cell when it reads the Liberty, and the kit's model depends on timing checks
// to drive its delayed inputs, so the latch and the gate are written out here.
module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
