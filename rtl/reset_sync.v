// =============================================================================
// reset_sync.v: reset synchronizer, asynchronous assert, synchronous release
// =============================================================================

module reset_sync (
    input      clock,
    input      reset_in_n,
    output reg reset_out_n
);

    reg first_stage;

    // The only asynchronous clear in the design. The external reset may fall
    // while the clock is stopped, so it must reach the flops without a clock.
    always @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            first_stage <= 1'b0;
            reset_out_n <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            reset_out_n <= first_stage;
        end
    end

endmodule
