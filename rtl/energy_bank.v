// =============================================================================
// energy_bank.v: per-user channel energy accumulators
// =============================================================================

module energy_bank (
    input         clock,
    input         reset_n,
    input         scan_en,

    input         clear,
    input         beat_valid,
    input  [2:0]  beat_index,
    input  [63:0] beat_data,

    input         report_active,
    input  [2:0]  report_index,
    output [63:0] report_data
);

    localparam PAIRS = 8;

    // -------------------------------------------------------------------------
    // Squares
    // -------------------------------------------------------------------------

    wire signed [15:0] even_real = beat_data[15:0];
    wire signed [15:0] even_imag = beat_data[31:16];
    wire signed [15:0] odd_real  = beat_data[47:32];
    wire signed [15:0] odd_imag  = beat_data[63:48];

    reg        square_valid;
    reg        square_clear;
    reg [2:0]  square_index;
    reg [31:0] even_real_square;
    reg [31:0] even_imag_square;
    reg [31:0] odd_real_square;
    reg [31:0] odd_imag_square;

    always @(posedge clock) begin
        if (!reset_n) begin
            square_valid <= 1'b0;
            square_clear <= 1'b0;
        end else begin
            square_valid <= beat_valid;
            square_clear <= clear;
        end
    end

    always @(posedge clock) begin
        square_index     <= beat_index;
        even_real_square <= even_real * even_real;
        even_imag_square <= even_imag * even_imag;
        odd_real_square  <= odd_real * odd_real;
        odd_imag_square  <= odd_imag * odd_imag;
    end

    // -------------------------------------------------------------------------
    // Common accumulate adders
    // -------------------------------------------------------------------------

    // One adder pair serves all eight user pairs, because a beat carries one
    // pair. The same select reads the sums out for the energy beats.
    wire [79:0] pair_sums [0:PAIRS-1];

    wire [2:0]  select_index = report_active ? report_index : square_index;
    wire [79:0] selected     = pair_sums[select_index];

    wire [39:0] even_sum = (square_clear ? 40'd0 : selected[39:0])
                         + even_real_square + even_imag_square;
    wire [39:0] odd_sum  = (square_clear ? 40'd0 : selected[79:40])
                         + odd_real_square + odd_imag_square;

    assign report_data = {selected[79:48], selected[39:8]};

    // -------------------------------------------------------------------------
    // Accumulators, one clock gate a user pair
    // -------------------------------------------------------------------------

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : gen_pair
            wire       pair_clock;
            wire       pair_hit = square_valid && square_index == pair;
            reg [79:0] pair_word;

            // A clear loads zero into every pair but the one in the beat.
            clock_gate u_clock_gate (
                .clock       (clock),
                .enable      (pair_hit || square_clear),
                .scan_en     (scan_en),
                .gated_clock (pair_clock)
            );

            always @(posedge pair_clock) begin
                pair_word <= pair_hit ? {odd_sum, even_sum} : 80'd0;
            end

            assign pair_sums[pair] = pair_word;
        end
    endgenerate

endmodule
