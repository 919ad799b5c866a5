// =============================================================================
// channel_buffer.v: eight-beat buffer of channel writes
// =============================================================================

module channel_buffer (
    input         clock,
    input         reset_n,
    input         scan_en,

    input         push,
    input  [63:0] push_data,

    input         pop,
    output [63:0] head_data,
    output        empty
);

    localparam DEPTH = 8;

    // -------------------------------------------------------------------------
    // Pointers
    // -------------------------------------------------------------------------

    reg [3:0] write_pointer;
    reg [3:0] read_pointer;

    assign empty = write_pointer == read_pointer;

    always @(posedge clock) begin
        if (!reset_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Entries, one clock gate each
    // -------------------------------------------------------------------------

    wire [63:0] entry_data [0:DEPTH-1];

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
            wire       entry_clock;
            reg [63:0] entry_word;

            clock_gate u_clock_gate (
                .clock       (clock),
                .enable      (push && write_pointer[2:0] == entry),
                .scan_en     (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_word <= push_data;
            end

            assign entry_data[entry] = entry_word;
        end
    endgenerate

    assign head_data = entry_data[read_pointer[2:0]];

endmodule
