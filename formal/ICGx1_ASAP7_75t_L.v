// gate model for the proof
// The clock passes unchanged. The macro model ignores an edge whose enable is low, exactly as it
// ignores a missing edge, so the proof sees each port's enable at the macro pin and the gate
// itself is left to simulation, which runs the kit's own model of the cell.
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

assign GCLK = CLK;

endmodule
