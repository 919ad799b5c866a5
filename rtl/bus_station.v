// =============================================================================
// bus_station.v: one pipeline stage of a top-level bus
// =============================================================================

module bus_station #(
    parameter             WIDTH      = 1,
    parameter [WIDTH-1:0] RESET_MASK = {WIDTH{1'b0}}
) (
    input                  core_clk,
    input                  reset_n,
    input      [WIDTH-1:0] data_in,
    output reg [WIDTH-1:0] data_out
);

    // Each station takes the core reset through a register at its own site,
    // so that the reset synchronizer drives one flip-flop per station and not
    // every station register along the strip.
    reg station_reset_n;

    always @(posedge core_clk) begin
        station_reset_n <= reset_n;
    end

    // Bits set in RESET_MASK are control bits (valids) and clear in reset.
    // The other bits are datapath and pass unchanged.
    always @(posedge core_clk) begin
        if (!station_reset_n)
            data_out <= data_in & ~RESET_MASK;
        else
            data_out <= data_in;
    end

endmodule
