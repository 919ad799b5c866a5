// =============================================================================
// zf_former.v: zero-forcing weight forming and ZF row writes
// =============================================================================

module zf_former (
    input             clock,
    input             reset_n,

    input             restart,
    input             coefficient_valid,
    input      [63:0] coefficient,

    output reg        group_parity,
    input      [31:0] channel_a,
    input      [31:0] channel_b,

    input             read_busy,
    output            write_enable,
    output reg [7:0]  write_row,
    output reg [63:0] write_data,
    output            write_held
);

    // -------------------------------------------------------------------------
    // Coefficient beat
    // -------------------------------------------------------------------------

    wire       column_a = coefficient_valid && coefficient[63:62] == 2'b01;
    wire       column_b = coefficient_valid && coefficient[63:62] == 2'b10;

    wire signed [15:0] c1      = coefficient[15:0];
    wire signed [15:0] c2_real = coefficient[31:16];
    wire signed [15:0] c2_imag = coefficient[47:32];
    wire        [4:0]  shift   = coefficient[52:48];

    // Column a weights its own user's channel by c1 and the partner's by c2,
    // and column b the other way round.
    wire [31:0] own     = column_a ? channel_a : channel_b;
    wire [31:0] partner = column_a ? channel_b : channel_a;

    wire signed [15:0] own_real     = own[15:0];
    wire signed [15:0] own_imag     = own[31:16];
    wire signed [15:0] partner_real = partner[15:0];
    wire signed [15:0] partner_imag = partner[31:16];

    always @(posedge clock) begin
        if (!reset_n)
            group_parity <= 1'b0;
        else if (restart)
            group_parity <= 1'b0;
        else if (column_b)
            group_parity <= !group_parity;
    end

    // -------------------------------------------------------------------------
    // Products
    // -------------------------------------------------------------------------

    reg               product_a;
    reg               product_b;
    reg        [4:0]  product_shift;
    reg signed [31:0] own_real_c1;
    reg signed [31:0] own_imag_c1;
    reg signed [31:0] partner_real_c2_real;
    reg signed [31:0] partner_imag_c2_imag;
    reg signed [31:0] partner_real_c2_imag;
    reg signed [31:0] partner_imag_c2_real;

    always @(posedge clock) begin
        if (!reset_n) begin
            product_a <= 1'b0;
            product_b <= 1'b0;
        end else begin
            product_a <= column_a;
            product_b <= column_b;
        end
    end

    always @(posedge clock) begin
        product_shift        <= shift;
        own_real_c1          <= own_real * c1;
        own_imag_c1          <= own_imag * c1;
        partner_real_c2_real <= partner_real * c2_real;
        partner_imag_c2_imag <= partner_imag * c2_imag;
        partner_real_c2_imag <= partner_real * c2_imag;
        partner_imag_c2_real <= partner_imag * c2_real;
    end

    // -------------------------------------------------------------------------
    // Sums with rounding constant
    // -------------------------------------------------------------------------

    wire signed [33:0] rounding = (product_shift == 5'd0) ? 34'sd0 :
                                  34'sd1 <<< (product_shift - 5'd1);

    reg               sum_a;
    reg               sum_b;
    reg        [4:0]  sum_shift;
    reg signed [33:0] sum_real;
    reg signed [33:0] sum_imag;

    always @(posedge clock) begin
        if (!reset_n) begin
            sum_a <= 1'b0;
            sum_b <= 1'b0;
        end else begin
            sum_a <= product_a;
            sum_b <= product_b;
        end
    end

    always @(posedge clock) begin
        sum_shift <= product_shift;
        sum_real  <= rounding + own_real_c1 - partner_real_c2_real - partner_imag_c2_imag;
        sum_imag  <= rounding - own_imag_c1 - partner_real_c2_imag + partner_imag_c2_real;
    end

    // -------------------------------------------------------------------------
    // Shift, saturate and ZF write register
    // -------------------------------------------------------------------------

    wire signed [33:0] shifted_real = sum_real >>> sum_shift;
    wire signed [33:0] shifted_imag = sum_imag >>> sum_shift;

    wire [15:0] weight_real = (shifted_real > 34'sd32767)  ? 16'h7fff :
                              (shifted_real < -34'sd32768) ? 16'h8000 :
                                                             shifted_real[15:0];
    wire [15:0] weight_imag = (shifted_imag > 34'sd32767)  ? 16'h7fff :
                              (shifted_imag < -34'sd32768) ? 16'h8000 :
                                                             shifted_imag[15:0];

    reg [31:0] weight_a;
    reg        write_pending;

    always @(posedge clock) begin
        if (sum_a)
            weight_a <= {weight_imag, weight_real};
        if (sum_b)
            write_data <= {weight_imag, weight_real, weight_a};
    end

    // The ZF memory is read at beat 0 of every tone and the read wins, so a
    // row waits here for at most one cycle.
    assign write_enable = write_pending && !read_busy;
    assign write_held   = write_pending && read_busy;

    always @(posedge clock) begin
        if (!reset_n) begin
            write_pending <= 1'b0;
            write_row     <= 8'd0;
        end else if (restart) begin
            write_pending <= 1'b0;
            write_row     <= 8'd0;
        end else begin
            if (sum_b)
                write_pending <= 1'b1;
            else if (write_enable)
                write_pending <= 1'b0;

            if (write_enable)
                write_row <= write_row + 8'd1;
        end
    end

endmodule
