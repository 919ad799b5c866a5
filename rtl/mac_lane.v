// =============================================================================
// mac_lane.v: complex multiply-accumulate lane of the precoder
// =============================================================================

module mac_lane (
    input                clock,
    input                reset_n,

    input                operand_valid,
    input                tone_start,
    input         [31:0] symbol,
    input         [3:0]  exponent,
    input         [31:0] channel,
    input         [31:0] weight_a,
    input         [31:0] weight_b,
    input                select_a,
    input                select_b,

    output signed [51:0] earlier_real,
    output signed [51:0] earlier_imag,
    output signed [47:0] product_real,
    output signed [47:0] product_imag
);

    // -------------------------------------------------------------------------
    // Coefficient select
    // -------------------------------------------------------------------------

    reg        operand_registered;
    reg        operand_start;
    reg        operand_conjugate;
    reg [3:0]  operand_exponent;
    reg [31:0] operand_symbol;
    reg [31:0] operand_coefficient;

    always @(posedge clock) begin
        if (!reset_n)
            operand_registered <= 1'b0;
        else
            operand_registered <= operand_valid;
    end

    always @(posedge clock) begin
        operand_start    <= tone_start;
        operand_exponent <= exponent;
        operand_symbol   <= symbol;
    end

    // The channel word is taken only in the cycle after an enabled read.
    always @(posedge clock) begin
        if (operand_valid) begin
            operand_conjugate   <= !(select_a || select_b);
            operand_coefficient <= select_a ? weight_a :
                                   select_b ? weight_b :
                                              channel;
        end
    end

    // -------------------------------------------------------------------------
    // Partial products
    // -------------------------------------------------------------------------

    wire signed [15:0] coefficient_real = operand_coefficient[15:0];
    wire signed [15:0] coefficient_imag = operand_coefficient[31:16];
    wire signed [15:0] symbol_real      = operand_symbol[15:0];
    wire signed [15:0] symbol_imag      = operand_symbol[31:16];

    reg               partial_valid;
    reg               partial_start;
    reg               partial_conjugate;
    reg        [3:0]  partial_exponent;
    reg signed [31:0] real_by_real;
    reg signed [31:0] imag_by_imag;
    reg signed [31:0] real_by_imag;
    reg signed [31:0] imag_by_real;

    always @(posedge clock) begin
        if (!reset_n)
            partial_valid <= 1'b0;
        else
            partial_valid <= operand_registered;
    end

    always @(posedge clock) begin
        partial_start     <= operand_start;
        partial_conjugate <= operand_conjugate;
        partial_exponent  <= operand_exponent;
        real_by_real      <= coefficient_real * symbol_real;
        imag_by_imag      <= coefficient_imag * symbol_imag;
        real_by_imag      <= coefficient_real * symbol_imag;
        imag_by_real      <= coefficient_imag * symbol_real;
    end

    // -------------------------------------------------------------------------
    // Complex product and exponent shift
    // -------------------------------------------------------------------------

    // A channel coefficient is used as conj(h), so the sign of the imaginary
    // terms is flipped here instead of negating h ahead of the multiplier.
    wire signed [32:0] complex_real = partial_conjugate ?
                                      real_by_real + imag_by_imag :
                                      real_by_real - imag_by_imag;
    wire signed [32:0] complex_imag = partial_conjugate ?
                                      real_by_imag - imag_by_real :
                                      real_by_imag + imag_by_real;

    reg               product_valid;
    reg               product_start;
    reg signed [47:0] scaled_real;
    reg signed [47:0] scaled_imag;

    always @(posedge clock) begin
        if (!reset_n)
            product_valid <= 1'b0;
        else
            product_valid <= partial_valid;
    end

    always @(posedge clock) begin
        product_start <= partial_start;
        scaled_real   <= {{15{complex_real[32]}}, complex_real} <<< partial_exponent;
        scaled_imag   <= {{15{complex_imag[32]}}, complex_imag} <<< partial_exponent;
    end

    // -------------------------------------------------------------------------
    // Accumulate
    // -------------------------------------------------------------------------

    reg signed [51:0] accumulator_real;
    reg signed [51:0] accumulator_imag;

    // The sum of the earlier beats and the product leave separately, so that
    // the last beat of a tone is added in one carry-save tree with the other
    // lanes.
    assign earlier_real = product_start ? 52'sd0 : accumulator_real;
    assign earlier_imag = product_start ? 52'sd0 : accumulator_imag;
    assign product_real = scaled_real;
    assign product_imag = scaled_imag;

    always @(posedge clock) begin
        if (product_valid) begin
            accumulator_real <= earlier_real + scaled_real;
            accumulator_imag <= earlier_imag + scaled_imag;
        end
    end

endmodule
