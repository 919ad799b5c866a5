// ============================================================================
// rsqrt_table.v: seed table of the reciprocal square root
// ============================================================================

module rsqrt_table (
    input      [7:0]  index,
    output     [15:0] seed,
    output     [47:0] seed_cube,
    output     [47:0] seed_offset
);

    // ------------------------------------------------------------------------
    // Table formulas
    // ------------------------------------------------------------------------

    // T[i] = min(65535, (isqrt(2^48 / (256 i + 128)) + 1) >> 1)
    function [15:0] table_seed;
        input integer entry;
        reg [63:0] radicand;
        reg [63:0] root;
        reg [63:0] trial;
        integer bit_index;
        begin
            radicand = (64'd1 << 48) / (256 * entry + 128);
            root = 64'd0;
            for (bit_index = 24; bit_index >= 0; bit_index = bit_index - 1) begin
                trial = root | (64'd1 << bit_index);
                if (trial * trial <= radicand)
                    root = trial;
            end
            trial = (root + 64'd1) >> 1;
            if (trial > 64'd65535)
                table_seed = 16'hFFFF;
            else
                table_seed = trial[15:0];
        end
    endfunction

    function [47:0] table_cube;
        input integer entry;
        reg [63:0] seed_value;
        reg [63:0] cube;
        begin
            seed_value = {48'd0, table_seed(entry)};
            cube = seed_value * seed_value * seed_value;
            table_cube = cube[47:0];
        end
    endfunction

    // T (2^46 - (256 i + 128) T^2), the Newton correction at the entry's middle
    function [47:0] table_offset;
        input integer entry;
        reg [63:0] seed_value;
        reg [63:0] offset;
        begin
            seed_value = {48'd0, table_seed(entry)};
            offset = seed_value * ((64'd1 << 46) - (256 * entry + 128) * seed_value * seed_value);
            table_offset = offset[47:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // An index below 64 only comes from a zero input, whose result is
    // discarded. Rows 0 to 63 repeat rows 64 to 127, so the table has
    // 192 distinct rows and no undefined read.
    wire [15:0] seeds   [0:255];
    wire [47:0] cubes   [0:255];
    wire [47:0] offsets [0:255];

    genvar row;
    generate
        for (row = 0; row < 256; row = row + 1) begin : g_row
            localparam integer ENTRY = (row < 64) ? row + 64 : row;
            assign seeds[row] = table_seed(ENTRY);
            assign cubes[row] = table_cube(ENTRY);
            assign offsets[row] = table_offset(ENTRY);
        end
    endgenerate

    assign seed = seeds[index];
    assign seed_cube = cubes[index];
    assign seed_offset = offsets[index];

endmodule
