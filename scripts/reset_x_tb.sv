// =============================================================================
// reset_x_tb.sv: control outputs known after a minimum reset from X
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    localparam real CORE_PERIOD = 0.90422;
    localparam real RING_PERIOD = 10.0;

    // Minimum lengths: core reset 64 core and 4 ring cycles, ring reset
    // 4 ring and 8 core cycles. The longer figure of each pair counts.
    localparam real CORE_RESET = 64 * CORE_PERIOD > 4 * RING_PERIOD ? 64 * CORE_PERIOD : 4 * RING_PERIOD;
    localparam real RING_RESET = 4 * RING_PERIOD > 8 * CORE_PERIOD ? 4 * RING_PERIOD : 8 * CORE_PERIOD;
    localparam int  WATCH_CORE = 400;
    localparam int  WATCH_RING = 40;

    // The ring clock starts at an odd phase, because the two are asynchronous.
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    initial begin
        #3.3;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    initial begin
        #(CORE_RESET + 0.1) core_rst_n = 1'b1;
    end
    initial begin
        #(RING_RESET + 0.1) ring_rst_n = 1'b1;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    // Every valid is low and every data input unknown, so that no unknown
    // can reach a control output except through the design's own state.
    wire        chan_ready;
    wire        cu_in_ready;
    wire        cu_out_valid;
    wire [31:0] cu_out_data;
    wire [7:0]  sample_valid;
    wire [31:0] sample_data [8];
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [6:0]  scan_out;

    precoder dut (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (core_rst_n),
        .ring_rst_n    (ring_rst_n),
        .sym_valid     (1'b0),
        .sym_first     (1'bx),
        .sym_data      ({64{1'bx}}),
        .chan_valid    (1'b0),
        .chan_first    (1'bx),
        .chan_data     ({64{1'bx}}),
        .chan_ready    (chan_ready),
        .cu_in_valid   (1'b0),
        .cu_in_data    ({32{1'bx}}),
        .cu_in_ready   (cu_in_ready),
        .cu_out_valid  (cu_out_valid),
        .cu_out_data   (cu_out_data),
        .cu_out_ready  (1'b1),
        .sample0_valid (sample_valid[0]),
        .sample0_data  (sample_data[0]),
        .sample1_valid (sample_valid[1]),
        .sample1_data  (sample_data[1]),
        .sample2_valid (sample_valid[2]),
        .sample2_data  (sample_data[2]),
        .sample3_valid (sample_valid[3]),
        .sample3_data  (sample_data[3]),
        .sample4_valid (sample_valid[4]),
        .sample4_data  (sample_data[4]),
        .sample5_valid (sample_valid[5]),
        .sample5_data  (sample_data[5]),
        .sample6_valid (sample_valid[6]),
        .sample6_data  (sample_data[6]),
        .sample7_valid (sample_valid[7]),
        .sample7_data  (sample_data[7]),
        .ring_in_valid (1'b0),
        .ring_in_data  ({8{1'bx}}),
        .ring_out_valid(ring_out_valid),
        .ring_out_data (ring_out_data),
        .scan_en       (1'b0),
        .scan_in       ({7{1'bx}}),
        .scan_out      (scan_out)
    );

    // -------------------------------------------------------------------------
    // Checks from the release of each reset
    // -------------------------------------------------------------------------

    int faults = 0;
    int core_cycles = 0;
    int ring_cycles = 0;

    task automatic fault(string text);
        faults++;
        if (faults <= 20)
            $error("four_state_reset: %s at %0t", text, $realtime);
    endtask

    // Outputs are sampled at the falling edge, away from the registers' edge.
    always @(negedge core_clk) begin
        if (core_rst_n === 1'b1 && core_cycles < WATCH_CORE) begin
            core_cycles++;
            if ($isunknown(chan_ready))
                fault("chan_ready unknown");
            if ($isunknown(cu_in_ready))
                fault("cu_in_ready unknown");
            if ($isunknown(cu_out_valid))
                fault("cu_out_valid unknown");
            for (int port = 0; port < 8; port++) begin
                if ($isunknown(sample_valid[port]))
                    fault($sformatf("sample%0d_valid unknown", port));
                if (sample_data[port] !== 32'd0)
                    fault($sformatf("sample%0d_data is %h, not 0", port, sample_data[port]));
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_rst_n === 1'b1 && ring_cycles < WATCH_RING) begin
            ring_cycles++;
            if ($isunknown(ring_out_valid))
                fault("ring_out_valid unknown");
        end
    end

    initial begin
        wait (core_cycles == WATCH_CORE && ring_cycles == WATCH_RING);
        if (faults == 0)
            $display("four_state_reset: PASS, 12 control outputs known and samples 0 for %0d core and %0d ring cycles after a minimum reset (core %.1f ns, ring %.1f ns)",
                WATCH_CORE, WATCH_RING, CORE_RESET, RING_RESET);
        else
            $display("four_state_reset: FAIL, %0d faults", faults);
        $finish;
    end

endmodule
