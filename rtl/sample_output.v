// =============================================================================
// sample_output.v: lane sum, output shift and sample register
// =============================================================================

module sample_output #(
    parameter LANES = 2
) (
    input                     clock,
    input                     reset_n,

    input                     tone_done,
    input  [4:0]              tone_shift,
    input                     tone_live,
    input  [LANES*52-1:0]     earlier_real,
    input  [LANES*52-1:0]     earlier_imag,
    input  [LANES*48-1:0]     product_real,
    input  [LANES*48-1:0]     product_imag,

    output reg                sample_valid,
    output reg [31:0]         sample_data
);

    // -------------------------------------------------------------------------
    // Lane sum with rounding constant
    // -------------------------------------------------------------------------

    // The rounding half of rnd(sum, shift) is added here, one stage ahead of
    // the shift, to keep the carry chain out of the shifter's cycle.
    wire signed [51:0] rounding = (tone_shift == 5'd0) ? 52'sd0 :
                                  52'sd1 <<< (tone_shift - 5'd1);

    reg signed [51:0] lanes_real;
    reg signed [51:0] lanes_imag;
    integer lane;

    always @(*) begin
        lanes_real = rounding;
        lanes_imag = rounding;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lanes_real = lanes_real + $signed(earlier_real[lane*52 +: 52])
                                    + $signed(product_real[lane*48 +: 48]);
            lanes_imag = lanes_imag + $signed(earlier_imag[lane*52 +: 52])
                                    + $signed(product_imag[lane*48 +: 48]);
        end
    end

    reg               total_valid;
    reg               total_live;
    reg        [4:0]  total_shift;
    reg signed [51:0] total_real;
    reg signed [51:0] total_imag;

    always @(posedge clock) begin
        if (!reset_n)
            total_valid <= 1'b0;
        else
            total_valid <= tone_done;
    end

    always @(posedge clock) begin
        total_live  <= tone_live;
        total_shift <= tone_shift;
        total_real  <= lanes_real;
        total_imag  <= lanes_imag;
    end

    // -------------------------------------------------------------------------
    // Shift, saturate and sample register
    // -------------------------------------------------------------------------

    wire signed [51:0] shifted_real = total_real >>> total_shift;
    wire signed [51:0] shifted_imag = total_imag >>> total_shift;

    wire [15:0] sample_real = (shifted_real > 52'sd32767)  ? 16'h7fff :
                              (shifted_real < -52'sd32768) ? 16'h8000 :
                                                             shifted_real[15:0];
    wire [15:0] sample_imag = (shifted_imag > 52'sd32767)  ? 16'h7fff :
                              (shifted_imag < -52'sd32768) ? 16'h8000 :
                                                             shifted_imag[15:0];

    always @(posedge clock) begin
        if (!reset_n) begin
            sample_valid <= 1'b0;
            sample_data  <= 32'd0;
        end else begin
            sample_valid <= total_valid;
            if (total_valid)
                sample_data <= total_live ? {sample_imag, sample_real} : 32'd0;
        end
    end

endmodule
