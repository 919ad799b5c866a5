// =============================================================================
// sram_256x64.v: single-port 256x64 memory wrapper
// =============================================================================

module sram_256x64 (
    input         clock,
    input         enable,
    input         write,
    input  [7:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    fakeram_256x64 u_memory (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clock),
        .ce_in   (enable)
    );

endmodule
