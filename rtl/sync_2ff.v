// =============================================================================
// sync_2ff.v: two-flop synchronizer for level signals
// =============================================================================

module sync_2ff #(
    parameter WIDTH = 1
) (
    input                  clock,
    input                  reset_n,
    input      [WIDTH-1:0] data_in,
    output reg [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clock) begin
        if (!reset_n) begin
            first_stage <= {WIDTH{1'b0}};
            data_out <= {WIDTH{1'b0}};
        end else begin
            first_stage <= data_in;
            data_out <= first_stage;
        end
    end

endmodule
