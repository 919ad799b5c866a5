// =============================================================================
// clock_gate.v: integrated clock gate with scan enable
// =============================================================================

module clock_gate (
    input  clock,
    input  enable,
    input  scan_en,
    output gated_clock
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gated_clock),
        .ENA  (enable),
        .SE   (scan_en),
        .CLK  (clock)
    );

endmodule
