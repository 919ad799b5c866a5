// ============================================================================
// reduce_invert_tb.sv: unit testbench of reduce_invert
// ============================================================================

`timescale 1ns / 1ps

module reduce_invert_tb;

    localparam integer LOOP_LIMIT = 23;
    localparam integer LOOP_CYCLES = 18;
    localparam integer TIMEOUT = 20000;

    reg core_clk = 1'b0;
    reg reset_n = 1'b0;
    reg update_start = 1'b0;
    reg loop_clear = 1'b0;

    always #0.5 core_clk = ~core_clk;

    // ------------------------------------------------------------------------
    // Partition output registers
    // ------------------------------------------------------------------------

    reg  [7:0]   driver_valid = 8'd0;
    reg  [511:0] driver_data = 512'd0;
    reg  [7:0]   responder_valid = 8'd0;
    reg  [511:0] responder_data = 512'd0;

    wire [7:0]   gram_valid = driver_valid | responder_valid;
    wire [511:0] gram_data = (|responder_valid) ? responder_data : driver_data;

    wire         inv_valid;
    wire [63:0]  inv_data;
    wire         pair_sent;
    wire         update_done;
    wire [8:0]   done_pair;
    wire [351:0] done_nu;
    wire [8:0]   next_pair;
    wire [559:0] energies;
    wire [7:0]   loop_max;

    reduce_invert dut (
        .core_clk     (core_clk),
        .reset_n      (reset_n),
        .gram_valid   (gram_valid),
        .gram_data    (gram_data),
        .update_start (update_start),
        .inv_valid    (inv_valid),
        .inv_data     (inv_data),
        .pair_sent    (pair_sent),
        .update_done  (update_done),
        .done_pair    (done_pair),
        .done_nu      (done_nu),
        .next_pair    (next_pair),
        .energies     (energies),
        .loop_max     (loop_max),
        .loop_clear   (loop_clear),
        .scan_en      (1'b0)
    );

    reg  [7:0]  table_index = 8'd64;
    wire [15:0] table_seed;
    wire [47:0] table_cube;
    wire [47:0] table_offset;

    rsqrt_table table_check (
        .index       (table_index),
        .seed        (table_seed),
        .seed_cube   (table_cube),
        .seed_offset (table_offset)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    reg [31:0]   config_words [0:2];
    reg [63:0]   gram_words   [0:65535];
    reg [63:0]   energy_words [0:2047];
    reg [63:0]   inv_words    [0:16383];
    reg [31:0]   update_words [0:63];
    reg [1023:0] result_words [0:63];
    reg [111:0]  table_words  [0:191];

    string vectors;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = ".";
        $readmemh({vectors, "/config.hex"}, config_words);
        $readmemh({vectors, "/gram.hex"}, gram_words);
        $readmemh({vectors, "/energy.hex"}, energy_words);
        $readmemh({vectors, "/inv.hex"}, inv_words);
        $readmemh({vectors, "/update.hex"}, update_words);
        $readmemh({vectors, "/result.hex"}, result_words);
        $readmemh({vectors, "/table.hex"}, table_words);
    end

    // ------------------------------------------------------------------------
    // Counters and errors
    // ------------------------------------------------------------------------

    integer cycle = 0;
    integer errors = 0;
    integer inv_index = 0;
    integer done_count = 0;
    integer current_update = 0;
    integer energy_at = -100;
    integer last_beat_cycle = 0;
    integer loop_seen_max = 0;
    integer groups_checked = 0;

    always @(posedge core_clk)
        cycle <= cycle + 1;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Return beats
    // ------------------------------------------------------------------------

    // The last Gram beat of a group is P7's second consecutive beat.
    reg last_valid_seen = 1'b0;

    always @(posedge core_clk) begin
        last_valid_seen <= driver_valid[7];
        if (driver_valid[7] && last_valid_seen)
            last_beat_cycle <= cycle - 1;
    end

    always @(posedge core_clk) begin
        if (reset_n && inv_valid) begin
            if (inv_data !== inv_words[inv_index])
                fail($sformatf("inv beat %0d is %016h, expected %016h", inv_index, inv_data, inv_words[inv_index]));
            if (inv_data[63:62] == 2'b00)
                energy_at <= cycle + 2;
            if (inv_data[63:62] == 2'b10) begin
                groups_checked = groups_checked + 1;
                if (cycle - last_beat_cycle > loop_seen_max)
                    loop_seen_max = cycle - last_beat_cycle;
                if (cycle - last_beat_cycle > LOOP_LIMIT)
                    fail($sformatf("group loop %0d cycles", cycle - last_beat_cycle));
            end
            inv_index = inv_index + 1;
        end
        if (reset_n && (pair_sent !== (inv_valid && inv_data[63:62] == 2'b11)))
            fail("pair_sent does not mark the pair beat");
        if (reset_n && update_done)
            done_count = done_count + 1;
    end

    // ------------------------------------------------------------------------
    // Energy beats, in lockstep two cycles after the request reaches the
    // partitions' input registers
    // ------------------------------------------------------------------------

    integer partition;

    always @(posedge core_clk) begin
        if (cycle >= energy_at && cycle < energy_at + 8) begin
            responder_valid <= 8'hFF;
            for (partition = 0; partition < 8; partition = partition + 1)
                responder_data[64 * partition +: 64] <= energy_words[64 * current_update + 8 * (cycle - energy_at) + partition];
        end else begin
            responder_valid <= 8'd0;
            responder_data <= {16{$urandom}};
        end
    end

    // ------------------------------------------------------------------------
    // Driving partitions
    // ------------------------------------------------------------------------

    integer gram_index = 0;

    task automatic wait_cycles(input integer count);
        repeat (count) @(negedge core_clk);
    endtask

    function automatic integer random_gap();
        integer draw;
        begin
            draw = $urandom_range(0, 99);
            if (draw < 70)
                random_gap = 0;
            else if (draw < 90)
                random_gap = $urandom_range(1, 3);
            else
                random_gap = $urandom_range(4, 40);
        end
    endfunction

    task automatic send_group();
        integer part;
        begin
            for (part = 0; part < 8; part = part + 1) begin
                driver_valid = 8'd1 << part;
                driver_data = {16{$urandom}};
                driver_data[64 * part +: 64] = gram_words[gram_index];
                @(negedge core_clk);
                driver_data[64 * part +: 64] = gram_words[gram_index + 1];
                @(negedge core_clk);
                driver_valid = 8'd0;
                driver_data = {16{$urandom}};
                gram_index = gram_index + 2;
                wait_cycles(6 + random_gap());
            end
        end
    endtask

    task automatic pulse_start();
        begin
            update_start = 1'b1;
            @(negedge core_clk);
            update_start = 1'b0;
        end
    endtask

    task automatic wait_inv(input integer target);
        integer waited;
        begin
            waited = 0;
            while (inv_index < target && waited < TIMEOUT) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (waited >= TIMEOUT)
                fail($sformatf("timeout waiting for inv beat %0d", target));
        end
    endtask

    task automatic send_done();
        integer offsets [0:7];
        integer step;
        integer together;
        integer part;
        begin
            together = ($urandom_range(0, 2) == 0);
            for (part = 0; part < 8; part = part + 1)
                offsets[part] = together ? 0 : $urandom_range(0, 6);
            for (step = 0; step <= 6; step = step + 1) begin
                for (part = 0; part < 8; part = part + 1) begin
                    driver_valid[part] = (offsets[part] == step);
                    driver_data[64 * part +: 64] = (offsets[part] == step) ? 64'd1 : {2{$urandom}};
                end
                @(negedge core_clk);
            end
            driver_valid = 8'd0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer update;
    integer updates;
    integer group;
    integer abandoned;
    integer groups;
    integer inv_base;
    integer waited;
    integer entry;
    reg [1023:0] expected;

    initial begin
        #0.1;
        updates = config_words[0];

        // Seed table, every entry
        for (entry = 0; entry < 192; entry = entry + 1) begin
            table_index = entry + 64;
            #0.01;
            if ({table_offset, table_cube, table_seed} !== table_words[entry])
                fail($sformatf("table entry %0d", entry + 64));
        end

        wait_cycles(10);
        reset_n = 1'b1;
        wait_cycles(5);
        if ($isunknown({inv_valid, pair_sent, update_done, done_pair, next_pair, loop_max}))
            fail("control output unknown after reset");

        inv_base = 0;
        for (update = 0; update < updates; update = update + 1) begin
            current_update = update;
            abandoned = update_words[update][31:24];
            groups = update_words[update][23:16];
            wait_cycles($urandom_range(3, 20));

            // Restart after a few groups, once their columns are back
            if (abandoned != 0) begin
                pulse_start();
                wait_cycles(8);
                for (group = 0; group < abandoned; group = group + 1)
                    send_group();
                wait_inv(inv_base + 2 * abandoned);
                wait_cycles(32);
            end

            pulse_start();
            wait_cycles(8 + $urandom_range(0, 8));
            for (group = 0; group < groups; group = group + 1)
                send_group();
            wait_inv(inv_base + 2 * (abandoned + groups));
            wait_cycles($urandom_range(1, 6));
            send_done();

            waited = 0;
            while (done_count <= update && waited < TIMEOUT) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (waited >= TIMEOUT)
                fail($sformatf("update %0d never completed", update));
            inv_base = inv_base + update_words[update][15:0];
            if (inv_index != inv_base)
                fail($sformatf("update %0d returned %0d beats, expected %0d", update, inv_index, inv_base));

            // Results held after update_done
            @(negedge core_clk);
            expected = result_words[update];
            if (energies !== expected[559:0])
                fail($sformatf("update %0d energies", update));
            if (done_nu !== expected[911:560])
                fail($sformatf("update %0d nu %h, expected %h", update, done_nu, expected[911:560]));
            if (next_pair !== expected[920:912])
                fail($sformatf("update %0d next pair %h, expected %h", update, next_pair, expected[920:912]));
            if (done_pair !== expected[929:921])
                fail($sformatf("update %0d done pair %h, expected %h", update, done_pair, expected[929:921]));

            if (update == 1) begin
                @(negedge core_clk);
                loop_clear = 1'b1;
                @(negedge core_clk);
                loop_clear = 1'b0;
                wait_cycles(3);
                if (loop_max !== 8'd0)
                    fail("loop_max not cleared");
                loop_seen_max = 0;
            end
        end

        wait_cycles(20);
        if (inv_index != config_words[1])
            fail($sformatf("%0d inv beats, expected %0d", inv_index, config_words[1]));
        if (loop_max != loop_seen_max)
            fail($sformatf("loop_max %0d, measured %0d", loop_max, loop_seen_max));
        if (loop_seen_max != LOOP_CYCLES)
            fail($sformatf("group loop %0d cycles, expected %0d", loop_seen_max, LOOP_CYCLES));

        $display("updates %0d, coefficient beats %0d, inv beats %0d, group loop %0d cycles (loop_max %0d)",
                 updates, 2 * groups_checked, inv_index, loop_seen_max, loop_max);
        if (errors == 0) begin
            $display("TEST PASSED");
            $finish;
        end else begin
            $display("TEST FAILED: %0d mismatches", errors);
            $fatal(1, "reduce_invert unit test failed");
        end
    end

endmodule
