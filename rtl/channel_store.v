// =============================================================================
// channel_store.v: five channel memories with read priority
// =============================================================================

module channel_store (
    input             clock,

    input             read_enable,
    input      [10:0] read_address,
    output     [63:0] read_data,

    input             write_request,
    input      [10:0] write_address,
    input      [63:0] write_data,
    output            write_accept
);

    localparam MEMORIES = 5;

    // -------------------------------------------------------------------------
    // Address map and read priority
    // -------------------------------------------------------------------------

    wire [2:0] read_memory  = read_address[10:8];
    wire [2:0] write_memory = write_address[10:8];

    assign write_accept = write_request && !(read_enable && read_memory == write_memory);

    // -------------------------------------------------------------------------
    // Memories
    // -------------------------------------------------------------------------

    wire [63:0] memory_data [0:MEMORIES-1];

    genvar memory;
    generate
        for (memory = 0; memory < MEMORIES; memory = memory + 1) begin : gen_memory
            wire read_here  = read_enable && read_memory == memory;
            wire write_here = write_accept && write_memory == memory;

            sram_256x64 u_sram (
                .clock      (clock),
                .enable     (read_here || write_here),
                .write      (write_here),
                .address    (read_here ? read_address[7:0] : write_address[7:0]),
                .write_data (write_data),
                .read_data  (memory_data[memory])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    // The word is valid in the cycle after an enabled read and unknown
    // otherwise. The lanes register it in that cycle. Rows past group 136
    // are never read, so memory 4 answers for select values 4 to 7.
    reg [2:0] read_source;

    always @(posedge clock) begin
        if (read_enable)
            read_source <= read_memory;
    end

    assign read_data = read_source[2] ? memory_data[4] : memory_data[read_source[1:0]];

endmodule
