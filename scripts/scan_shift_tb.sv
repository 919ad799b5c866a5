// =============================================================================
// scan_shift_tb.sv: shift a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
    localparam int CHAINS = 7;
`else
    localparam int CHAINS = 5;
`endif
    localparam int MARGIN = 256;

    // -------------------------------------------------------------------------
    // Clocks and ports
    // -------------------------------------------------------------------------

    // Both shift clocks run at 100 MHz in phase, because no chain crosses clocks.
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    always #5.0 core_clk = ~core_clk;
    always #5.0 ring_clk = ~ring_clk;

    logic              scan_en = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
    precoder dut (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (1'b0),
        .ring_rst_n    (1'b0),
        .sym_valid     (1'b0),
        .sym_first     (1'b0),
        .sym_data      (64'd0),
        .chan_valid    (1'b0),
        .chan_first    (1'b0),
        .chan_data     (64'd0),
        .cu_in_valid   (1'b0),
        .cu_in_data    (32'd0),
        .cu_out_ready  (1'b0),
        .ring_in_valid (1'b0),
        .ring_in_data  (8'd0),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    antenna_partition dut (
        .core_clk      (core_clk),
        .ring_clk      (ring_clk),
        .core_rst_n    (1'b0),
        .ring_rst_n    (1'b0),
        .sym_valid     (1'b0),
        .sym_first     (1'b0),
        .sym_data      (64'd0),
        .sym_exponent  (8'd0),
        .sym_shift     (5'd0),
        .sym_pair      (9'd0),
        .sym_live      (1'b0),
        .chan_valid    (1'b0),
        .chan_first    (1'b0),
        .chan_data     (64'd0),
        .inv_valid     (1'b0),
        .inv_data      (64'd0),
        .ring_in_valid (1'b0),
        .ring_in_data  (8'd0),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`endif

    // -------------------------------------------------------------------------
    // Expected chains from the netlist trace
    // -------------------------------------------------------------------------

    int length [CHAINS];
    bit inverted [CHAINS];
    int longest = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            int inversions;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
                || !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions)) begin
                $fatal(1, "scan_shift: no traced length for chain %0d", chain);
            end
            inverted[chain] = inversions % 2;
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    // Each chain gets its own 31-bit LFSR stream. Inputs change and outputs
    // are sampled at the falling edge, so sample k follows k rising edges.
    logic [CHAINS-1:0] sent [$];
    logic [CHAINS-1:0] seen [$];
    logic [30:0]       lfsr [CHAINS];

    initial begin
        int shifts;
        #1;
        for (int chain = 0; chain < CHAINS; chain++)
            lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h0f0f0f1;
        shifts = longest + MARGIN;
        scan_en = 1'b1;
        for (int cycle = 0; cycle < shifts; cycle++) begin
            if (cycle > 0)
                @(negedge core_clk);
            seen.push_back(scan_out);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][3], lfsr[chain][30:1]};
            end
            sent.push_back(scan_in);
        end
        @(negedge core_clk);
        seen.push_back(scan_out);
        check_chains();
        $finish;
    end

    // -------------------------------------------------------------------------
    // Check
    // -------------------------------------------------------------------------

    // A chain passes when its output stays unknown for exactly its length,
    // then repeats the input of that many shifts before, inverted as traced.
    task automatic check_chains();
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int first_known = -1;
            int mismatches = 0;
            for (int cycle = 0; cycle < seen.size(); cycle++) begin
                if (first_known < 0 && !$isunknown(seen[cycle][chain]))
                    first_known = cycle;
                if (cycle >= length[chain]
                    && seen[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ inverted[chain]))
                    mismatches++;
            end
            $display("scan_shift: chain %0d: %0d flops traced, first known output after %0d shifts, %0d mismatches of %0d, %s",
                chain, length[chain], first_known, mismatches, seen.size() - length[chain],
                inverted[chain] ? "inverted" : "not inverted");
            if (first_known != length[chain] || mismatches != 0 || length[chain] == 0) begin
                $error("scan_shift: chain %0d fails", chain);
                failed++;
            end
        end
        if (failed == 0)
            $display("scan_shift: PASS, %0d chains", CHAINS);
        else
            $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    endtask

endmodule
