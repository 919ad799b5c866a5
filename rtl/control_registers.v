// =============================================================================
// control_registers.v: top-level core registers on the ring
// =============================================================================

module control_registers (
    input            core_clk,
    input            reset_n,

    input            access_request,
    input            access_write,
    input      [6:0] access_address,
    input      [7:0] access_write_data,
    output reg [7:0] access_read_data,
    output reg       access_known,

    input      [4:0] status_set,
    input      [7:0] loop_max,
    output reg       loop_clear,
    input      [7:0] update_count,
    input      [3:0] gain_state,
    output reg [4:0] control_shift
);

    localparam [6:0] ADDRESS_CONTROL    = 7'h01;
    localparam [6:0] ADDRESS_STATUS     = 7'h02;
    localparam [6:0] ADDRESS_LOOP_MAX   = 7'h03;
    localparam [6:0] ADDRESS_UPDATES    = 7'h04;
    localparam [6:0] ADDRESS_GAIN_STATE = 7'h05;

    reg [4:0] status;

    wire write_access = access_request && access_write;

    // The clear is registered here, next to the ring node, because the
    // address under it is bundled data from the ring clock and the monitor
    // stands at the centre of the strip.
    always @(posedge core_clk) begin
        if (!reset_n)
            loop_clear <= 1'b0;
        else
            loop_clear <= write_access && access_address == ADDRESS_LOOP_MAX;
    end

    // A status bit set by hardware in the same cycle as a write-one-to-clear
    // stays set, so that no event is lost.
    always @(posedge core_clk) begin
        if (!reset_n) begin
            control_shift <= 5'd15;
            status <= 5'd0;
        end else begin
            if (write_access && access_address == ADDRESS_CONTROL)
                control_shift <= access_write_data[4:0];

            if (write_access && access_address == ADDRESS_STATUS)
                status <= (status & ~access_write_data[4:0]) | status_set;
            else
                status <= status | status_set;
        end
    end

    // read mux
    always @(*) begin
        access_known = 1'b1;
        case (access_address)
            ADDRESS_CONTROL:    access_read_data = {3'd0, control_shift};
            ADDRESS_STATUS:     access_read_data = {3'd0, status};
            ADDRESS_LOOP_MAX:   access_read_data = loop_max;
            ADDRESS_UPDATES:    access_read_data = update_count;
            ADDRESS_GAIN_STATE: access_read_data = {4'd0, gain_state};
            default: begin
                access_read_data = 8'd0;
                access_known = 1'b0;
            end
        endcase
    end

endmodule
