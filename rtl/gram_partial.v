// =============================================================================
// gram_partial.v: held pair channels and Gram partial beats
// =============================================================================

module gram_partial (
    input         clock,
    input         reset_n,
    input         scan_en,

    input         beat_valid,
    input  [2:0]  beat_index,
    input         beat_parity,
    input  [63:0] beat_data,
    input  [8:0]  pair,

    output        gram_valid,
    output [63:0] gram_beat,

    input         weight_parity,
    output [31:0] weight_channel_a,
    output [31:0] weight_channel_b
);

    wire [3:0] user_a     = pair[3:0];
    wire [3:0] user_b     = pair[7:4];
    wire       pair_valid = pair[8];

    // -------------------------------------------------------------------------
    // Held channels of the pair, two groups
    // -------------------------------------------------------------------------

    // Group g is held until its coefficients return, while group g+1 is being
    // received, so the two sets alternate by group parity.
    wire        capture_a = beat_valid && pair_valid && beat_index == user_a[3:1];
    wire        capture_b = beat_valid && pair_valid && beat_index == user_b[3:1];
    wire [31:0] channel_a = user_a[0] ? beat_data[63:32] : beat_data[31:0];
    wire [31:0] channel_b = user_b[0] ? beat_data[63:32] : beat_data[31:0];

    wire [31:0] held_a [0:1];
    wire [31:0] held_b [0:1];

    genvar set;
    generate
        for (set = 0; set < 2; set = set + 1) begin : gen_set
            wire       clock_a;
            wire       clock_b;
            reg [31:0] word_a;
            reg [31:0] word_b;

            clock_gate u_clock_gate_a (
                .clock       (clock),
                .enable      (capture_a && beat_parity == set),
                .scan_en     (scan_en),
                .gated_clock (clock_a)
            );

            clock_gate u_clock_gate_b (
                .clock       (clock),
                .enable      (capture_b && beat_parity == set),
                .scan_en     (scan_en),
                .gated_clock (clock_b)
            );

            always @(posedge clock_a) begin
                word_a <= channel_a;
            end

            always @(posedge clock_b) begin
                word_b <= channel_b;
            end

            assign held_a[set] = word_a;
            assign held_b[set] = word_b;
        end
    endgenerate

    assign weight_channel_a = held_a[weight_parity];
    assign weight_channel_b = held_b[weight_parity];

    // -------------------------------------------------------------------------
    // Group end
    // -------------------------------------------------------------------------

    reg start;
    reg second;
    reg start_parity;
    reg second_parity;

    always @(posedge clock) begin
        if (!reset_n) begin
            start  <= 1'b0;
            second <= 1'b0;
        end else begin
            start  <= beat_valid && pair_valid && beat_index == 3'd7;
            second <= start;
        end
    end

    always @(posedge clock) begin
        start_parity  <= beat_parity;
        second_parity <= start_parity;
    end

    // -------------------------------------------------------------------------
    // Products, squares first and cross_pass terms next
    // -------------------------------------------------------------------------

    wire        cross_pass   = second;
    wire        group_parity = second ? second_parity : start_parity;
    wire [31:0] group_a      = held_a[group_parity];
    wire [31:0] group_b      = held_b[group_parity];

    wire signed [15:0] a_real = group_a[15:0];
    wire signed [15:0] a_imag = group_a[31:16];
    wire signed [15:0] b_real = group_b[15:0];
    wire signed [15:0] b_imag = group_b[31:16];

    wire signed [15:0] operand_0 = cross_pass ? b_real : a_real;
    wire signed [15:0] operand_1 = cross_pass ? b_imag : a_imag;
    wire signed [15:0] operand_2 = cross_pass ? a_imag : b_real;
    wire signed [15:0] operand_3 = cross_pass ? a_real : b_imag;

    reg               product_valid;
    reg               product_cross;
    reg signed [31:0] product_0;
    reg signed [31:0] product_1;
    reg signed [31:0] product_2;
    reg signed [31:0] product_3;

    always @(posedge clock) begin
        if (!reset_n)
            product_valid <= 1'b0;
        else
            product_valid <= start || second;
    end

    always @(posedge clock) begin
        product_cross <= cross_pass;
        product_0     <= a_real * operand_0;
        product_1     <= a_imag * operand_1;
        product_2     <= operand_2 * b_real;
        product_3     <= operand_3 * b_imag;
    end

    // -------------------------------------------------------------------------
    // Partial fields
    // -------------------------------------------------------------------------

    wire signed [32:0] field_low  = product_0 + product_1;
    wire signed [32:0] field_high = product_cross ? product_2 - product_3 :
                                                    product_2 + product_3;

    assign gram_valid = product_valid;
    assign gram_beat  = {field_high[32:1], field_low[32:1]};

endmodule
