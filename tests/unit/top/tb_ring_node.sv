// =============================================================================
// tb_ring_node.sv: ring node frames, accesses and resets
// =============================================================================

`timescale 1ps/1ps

module tb_ring_node;

    parameter [7:0] EXPECTED_ID = 8'h50;
    parameter integer READ_LATENCY = 2;

    localparam integer CORE_HALF = 452;
    localparam integer RING_HALF = 5000;

    reg        core_clk = 1'b0;
    reg        ring_clk = 1'b0;
    reg        core_reset_n = 1'b0;
    reg        ring_reset_n = 1'b0;
    reg        ring_in_valid = 1'b0;
    reg  [7:0] ring_in_data = 8'd0;
    wire       ring_out_valid;
    wire [7:0] ring_out_data;

    wire       core_request;
    wire       core_write;
    wire [6:0] core_address;
    wire [7:0] core_write_data;
    reg  [7:0] register_one = 8'd0;
    integer    request_count = 0;
    integer    failures = 0;

    always #CORE_HALF core_clk = !core_clk;
    always #RING_HALF ring_clk = !ring_clk;

    ring_node #(
        .NODE_ID      (8'h50),
        .READ_LATENCY (READ_LATENCY)
    ) u_node (
        .ring_clk        (ring_clk),
        .ring_reset_n    (ring_reset_n),
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .core_request    (core_request),
        .core_write      (core_write),
        .core_address    (core_address),
        .core_write_data (core_write_data),
        .core_read_data  (core_address == 7'd1 ? register_one : 8'h3C),
        .core_known      (core_address == 7'd1 || core_address == 7'd2)
    );

    // -------------------------------------------------------------------------
    // Core registers: 1 read-write, 2 read-only
    // -------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            register_one <= 8'd0;
        end else if (core_request) begin
            request_count = request_count + 1;
            if (core_write && core_address == 7'd1)
                register_one <= core_write_data;
        end
    end

    // An unknown request counts as an access. The first edge of each reset
    // is skipped, because the synchronous reset takes effect there and the
    // request at that edge was raised before it.
    integer    reset_accesses = 0;
    integer    reset_access_time = 0;
    reg        core_reset_last_edge = 1'b0;

    always @(posedge core_clk) begin
        if (core_reset_last_edge && !core_reset_n && core_request !== 1'b0) begin
            reset_accesses = reset_accesses + 1;
            reset_access_time = $time;
        end

        core_reset_last_edge = !core_reset_n;
    end

    // -------------------------------------------------------------------------
    // Frame driver and collector
    // -------------------------------------------------------------------------

    reg [7:0] received [0:3];
    integer   received_count = 0;

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            if (received_count < 4)
                received[received_count] = ring_out_data;
            received_count = received_count + 1;
        end
    end

    task automatic send_byte(input [7:0] value, input integer gap);
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = value;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            repeat (gap) @(negedge ring_clk);
        end
    endtask

    task automatic send_frame(input [31:0] frame, input integer gap);
        begin
            received_count = 0;
            send_byte(frame[31:24], gap);
            send_byte(frame[23:16], gap);
            send_byte(frame[15:8], gap);
            send_byte(frame[7:0], gap);
        end
    endtask

    task automatic expect_frame(input [31:0] expected, input [8*40-1:0] name);
        integer waited;
        reg [31:0] got;
        begin
            waited = 0;
            while (received_count < 4 && waited < 200) begin
                @(posedge ring_clk);
                waited = waited + 1;
            end
            repeat (6) @(posedge ring_clk);
            got = {received[0], received[1], received[2], received[3]};
            if (received_count != 4 || got !== expected) begin
                $display("FAIL %0s: got %0d bytes %h, expected %h", name, received_count, got, expected);
                failures = failures + 1;
            end else begin
                $display("ok   %0s: %h", name, got);
            end
        end
    endtask

    // The run ends here, because a node that never answers would hang
    // every later step.
    task automatic wait_response(input integer limit, input [8*40-1:0] name);
        integer waited;
        begin
            waited = 0;
            while (received_count < 4 && waited < limit) begin
                @(posedge ring_clk);
                waited = waited + 1;
            end
            if (received_count < 4) begin
                $display("FAIL %0s: %0d bytes after %0d ring cycles", name, received_count, limit);
                $error("FAIL tb_ring_node: no response");
                $finish;
            end
        end
    endtask

    task automatic ring_reset_pulse;
        begin
            @(negedge ring_clk);
            ring_reset_n = 1'b0;
            repeat (4) @(negedge ring_clk);
            ring_reset_n = 1'b1;
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer offset;
    integer requests_before;
    integer reset_accesses_before;
    integer refused;
    integer answered;
    reg [7:0] code;
    reg [7:0] data;

    initial begin
        repeat (8) @(posedge ring_clk);
        core_reset_n = 1'b1;
        ring_reset_n = 1'b1;
        repeat (4) @(posedge ring_clk);

        // pass-through
        send_frame(32'h03_01_AB_00, 0);
        expect_frame(32'h02_01_AB_00, "hop decrement");
        send_frame(32'h85_81_12_01, 0);
        expect_frame(32'h85_81_12_01, "done frame unchanged");

        // addressed accesses
        send_frame(32'h00_00_00_00, 0);
        expect_frame({8'h80, 8'h00, EXPECTED_ID, 8'h01}, "read ID");
        send_frame(32'h00_81_5A_00, 0);
        expect_frame(32'h80_81_5A_01, "write register 1");
        send_frame(32'h00_01_00_00, 2);
        expect_frame(32'h80_01_5A_01, "read register 1, gaps");
        send_frame(32'h00_82_11_00, 0);
        expect_frame(32'h80_82_3C_01, "write read-only register");
        send_frame(32'h00_33_77_00, 0);
        expect_frame(32'h80_33_77_03, "unknown register");
        if (request_count != 4) begin
            $display("FAIL core requests %0d, expected 4", request_count);
            failures = failures + 1;
        end

        // core held in reset
        @(negedge core_clk);
        core_reset_n = 1'b0;
        repeat (64) @(negedge core_clk);
        requests_before = request_count;
        send_frame(32'h00_81_99_00, 0);
        expect_frame(32'h80_81_99_02, "write in core reset");
        send_frame(32'h00_00_00_00, 0);
        expect_frame({8'h80, 8'h00, EXPECTED_ID, 8'h01}, "read ID in core reset");
        if (request_count != requests_before || register_one !== 8'd0) begin
            $display("FAIL access reached the core in reset");
            failures = failures + 1;
        end
        core_reset_n = 1'b1;
        send_frame(32'h00_81_42_00, 0);
        expect_frame(32'h80_81_42_01, "first access after core reset");

        // core reset of minimum length at every offset of a handshake
        for (offset = 0; offset < 60; offset = offset + 1) begin
            received_count = 0;
            fork
                send_frame(32'h00_81_C3_00, 0);
                begin
                    repeat (6) @(posedge ring_clk);
                    repeat (offset) @(posedge core_clk);
                    #100 core_reset_n = 1'b0;
                    repeat (64) @(posedge core_clk);
                    #100 core_reset_n = 1'b1;
                end
            join
            wait_response(200, "response during core reset");
            expect_frame({24'h80_81_C3, received[3]}, "response during core reset");
            code = received[3];
            if (code != 8'h01 && code != 8'h02) begin
                $display("FAIL offset %0d code %0d", offset, code);
                failures = failures + 1;
            end
            repeat (8) @(posedge ring_clk);
            send_frame(32'h00_01_00_00, 0);
            expect_frame({24'h80_01_00 | {16'd0, register_one}, 8'h01}, "read after core reset");
        end

        // request in flight at a core reset
        // The write may have been made before the reset, so code 1 and
        // code 2 are both taken. The core must see no access from the
        // reset's second edge until the next frame.
        refused = 0;
        answered = 0;
        for (offset = 0; offset < 32; offset = offset + 1) begin
            data = 8'h60 + offset[7:0];
            reset_accesses_before = reset_accesses;
            send_frame({16'h00_81, data, 8'h00}, 0);
            repeat (2) @(posedge ring_clk);
            repeat (offset) @(posedge core_clk);
            #100 core_reset_n = 1'b0;
            repeat (64) @(posedge core_clk);
            #100 core_reset_n = 1'b1;
            requests_before = request_count;
            wait_response(200, "response to a request in flight");
            repeat (32) @(posedge ring_clk);
            expect_frame({24'h80_81_00 | {16'd0, data}, received[3]}, "request in flight");
            code = received[3];
            if (code == 8'h01)
                answered = answered + 1;
            else if (code == 8'h02)
                refused = refused + 1;
            if (code != 8'h01 && code != 8'h02) begin
                $display("FAIL request in flight, offset %0d: code %0d", offset, code);
                failures = failures + 1;
            end
            if (reset_accesses != reset_accesses_before) begin
                $display("FAIL request in flight, offset %0d: %0d core cycles with an access in reset, last at %0t",
                         offset, reset_accesses - reset_accesses_before, reset_access_time);
                failures = failures + 1;
            end
            if (request_count != requests_before) begin
                $display("FAIL request in flight, offset %0d: access made after the reset", offset);
                failures = failures + 1;
            end
            send_frame(32'h00_01_00_00, 0);
            expect_frame(32'h80_01_00_01, "read after a request in flight");
        end
        if (refused == 0 || answered == 0) begin
            $display("FAIL request in flight: %0d refused, %0d answered, both expected", refused, answered);
            failures = failures + 1;
        end

        // ring reset in mid-frame, then at every offset of a handshake
        send_byte(8'h00, 0);
        send_byte(8'h81, 0);
        ring_reset_pulse;
        send_frame(32'h00_81_3E_00, 0);
        expect_frame(32'h80_81_3E_01, "access after ring reset mid-frame");

        // The write may or may not have reached the core, so the read back
        // is compared with the register itself.
        for (offset = 0; offset < 32; offset = offset + 1) begin
            fork
                send_frame({16'h00_81, 3'b111, offset[4:0], 8'h00}, 0);
                begin
                    repeat (7 + offset / 4) @(posedge ring_clk);
                    repeat (offset % 4) @(posedge core_clk);
                    ring_reset_pulse;
                end
            join
            repeat (4) @(posedge ring_clk);
            send_frame(32'h00_01_00_00, 0);
            expect_frame({24'h80_01_00 | {16'd0, register_one}, 8'h01}, "read after ring reset");
        end

        if (reset_accesses != 0) begin
            $display("FAIL %0d core cycles with an access in reset, last at %0t", reset_accesses, reset_access_time);
            failures = failures + 1;
        end

        if (failures == 0)
            $display("PASS tb_ring_node");
        else
            $error("FAIL tb_ring_node: %0d failures", failures);
        $finish;
    end

endmodule
