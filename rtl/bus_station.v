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

    // Bits set in RESET_MASK are control bits (valids) and clear in reset.
    // The other bits are datapath and pass unchanged.
    always @(posedge core_clk) begin
        if (!reset_n)
            data_out <= data_in & ~RESET_MASK;
        else
            data_out <= data_in;
    end

endmodule
