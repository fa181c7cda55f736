// simulation stand-in for the LVT gate: the kit ships behavioural models of the RVT cells only,
// so the RVT cell of the same function is instantiated from the kit's own model file
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
