// =============================================================================
// tb_antenna_partition.sv: unit testbench of one antenna partition
// =============================================================================

`timescale 1ns/1ps

module tb_antenna_partition;

    localparam GROUPS          = 137;
    localparam PAIRS           = 8;
    localparam TONES           = 3276;
    localparam LIVE_OFF_TONES  = 40;
    localparam RESET_CYCLES    = 70;
    localparam GROUP_CYCLES    = 64;
    localparam OWN_OFFSET      = 24;
    localparam ABANDON_GROUPS  = 20;
    localparam TONE_LATENCY    = 7;
    localparam ENERGY_LATENCY  = 3;
    localparam CYCLE_LIMIT     = 400000;

    // -------------------------------------------------------------------------
    // Clocks and device under test
    // -------------------------------------------------------------------------

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;

    always #0.452 core_clk = !core_clk;
    always #5.0   ring_clk = !ring_clk;

    reg        core_rst_n    = 1'b0;
    reg        ring_rst_n    = 1'b0;
    reg        sym_valid     = 1'b0;
    reg        sym_first     = 1'b0;
    reg [63:0] sym_data      = 64'd0;
    reg [7:0]  sym_exponent  = 8'd0;
    reg [4:0]  sym_shift     = 5'd15;
    reg [8:0]  sym_pair      = 9'd0;
    reg        sym_live      = 1'b0;
    reg        chan_valid    = 1'b0;
    reg        chan_first    = 1'b0;
    reg [63:0] chan_data     = 64'd0;
    reg        inv_valid     = 1'b0;
    reg [63:0] inv_data      = 64'd0;
    reg        ring_in_valid = 1'b0;
    reg [7:0]  ring_in_data  = 8'd0;

    wire        chan_credit;
    wire        gram_valid;
    wire [63:0] gram_data;
    wire        sample_valid;
    wire [31:0] sample_data;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [4:0]  scan_out;

    antenna_partition dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .sym_valid      (sym_valid),
        .sym_first      (sym_first),
        .sym_data       (sym_data),
        .sym_exponent   (sym_exponent),
        .sym_shift      (sym_shift),
        .sym_pair       (sym_pair),
        .sym_live       (sym_live),
        .chan_valid     (chan_valid),
        .chan_first     (chan_first),
        .chan_data      (chan_data),
        .chan_credit    (chan_credit),
        .gram_valid     (gram_valid),
        .gram_data      (gram_data),
        .inv_valid      (inv_valid),
        .inv_data       (inv_data),
        .sample_valid   (sample_valid),
        .sample_data    (sample_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (5'd0),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Vectors
    // -------------------------------------------------------------------------

    reg [63:0] channel_words     [0:GROUPS*PAIRS-1];
    reg [63:0] coefficient_words [0:2*GROUPS-1];
    reg [63:0] gram_words        [0:2*GROUPS-1];
    reg [63:0] energy_words      [0:PAIRS];
    reg [15:0] setting_words     [0:2];
    reg [71:0] symbol_words_1    [0:TONES*PAIRS-1];
    reg [71:0] symbol_words_2    [0:TONES*PAIRS-1];
    reg [31:0] sample_words_0    [0:LIVE_OFF_TONES-1];
    reg [31:0] sample_words_1    [0:TONES-1];
    reg [31:0] sample_words_2    [0:TONES-1];

    string vectors;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "build/unit/partition/vectors";
        $readmemh({vectors, "/channel.hex"}, channel_words);
        $readmemh({vectors, "/coefficient.hex"}, coefficient_words);
        $readmemh({vectors, "/gram.hex"}, gram_words);
        $readmemh({vectors, "/energy.hex"}, energy_words);
        $readmemh({vectors, "/setting.hex"}, setting_words);
        $readmemh({vectors, "/symbol_1.hex"}, symbol_words_1);
        $readmemh({vectors, "/symbol_2.hex"}, symbol_words_2);
        $readmemh({vectors, "/sample_0.hex"}, sample_words_0);
        $readmemh({vectors, "/sample_1.hex"}, sample_words_1);
        $readmemh({vectors, "/sample_2.hex"}, sample_words_2);
    end

    // -------------------------------------------------------------------------
    // Cycle count and error count
    // -------------------------------------------------------------------------

    // Inputs are driven and outputs sampled at the falling edge, so a value
    // driven at count N is registered by the edge that makes the count N+1.
    integer cycle  = 0;
    integer errors = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    task automatic report_error(input string message);
        errors = errors + 1;
        $display("ERROR cycle %0d: %s", cycle, message);
        if (errors >= 10)
            $fatal(1, "partition unit test FAIL: too many errors");
    endtask

    always @(negedge core_clk) begin
        if (cycle > CYCLE_LIMIT)
            $fatal(1, "partition unit test FAIL: no end after %0d cycles", CYCLE_LIMIT);
    end

    // -------------------------------------------------------------------------
    // Sample check
    // -------------------------------------------------------------------------

    integer    expected_cycle  [$];
    integer    expected_tone   [$];
    reg [31:0] expected_sample [$];
    integer samples_checked = 0;

    always @(negedge core_clk) begin
        if (sample_valid === 1'b1) begin
            if (expected_cycle.size() == 0) begin
                report_error("sample without a tone");
            end else begin
                if (cycle != expected_cycle[0])
                    report_error($sformatf("tone %0d sample at cycle %0d, expected %0d",
                                           expected_tone[0], cycle, expected_cycle[0]));
                if (sample_data !== expected_sample[0])
                    report_error($sformatf("tone %0d sample %08x, expected %08x",
                                           expected_tone[0], sample_data, expected_sample[0]));
                void'(expected_cycle.pop_front());
                void'(expected_tone.pop_front());
                void'(expected_sample.pop_front());
                samples_checked = samples_checked + 1;
            end
        end else if (sample_valid !== 1'b0) begin
            report_error("sample_valid unknown");
        end
    end

    // -------------------------------------------------------------------------
    // Partial-sum beat check and coefficient return
    // -------------------------------------------------------------------------

    integer gram_expected = 0;
    integer gram_count    = 0;
    bit     done_seen     = 1'b0;
    integer energy_cycle  = 0;
    integer energy_count  = 0;
    integer grams_checked = 0;

    reg [63:0] inv_schedule [integer];

    task automatic schedule_inv(input integer at, input [63:0] word);
        integer slot;
        slot = at;
        while (inv_schedule.exists(slot))
            slot = slot + 1;
        inv_schedule[slot] = word;
    endtask

    // The return of a group comes 40 to 100 cycles after its partial beats, as
    // for a first partition whose group is closed by the other seven.
    always @(negedge core_clk) begin
        if (gram_valid === 1'b1) begin
            if (gram_count < gram_expected) begin
                if (gram_data !== gram_words[gram_count])
                    report_error($sformatf("Gram beat %0d is %016x, expected %016x",
                                           gram_count, gram_data, gram_words[gram_count]));
                if (gram_count % 2 == 1) begin
                    integer delay;
                    delay = 40 + $urandom_range(0, 60);
                    schedule_inv(cycle + delay, coefficient_words[gram_count - 1]);
                    schedule_inv(cycle + delay + 1, coefficient_words[gram_count]);
                end
                gram_count = gram_count + 1;
                grams_checked = grams_checked + 1;
            end else if (!done_seen) begin
                if (gram_data !== 64'd1)
                    report_error($sformatf("done beat is %016x", gram_data));
                done_seen = 1'b1;
            end else begin
                if (energy_cycle == 0)
                    report_error("energy beat without a request");
                else if (cycle != energy_cycle + ENERGY_LATENCY + energy_count)
                    report_error($sformatf("energy beat %0d at cycle %0d, expected %0d",
                                           energy_count, cycle,
                                           energy_cycle + ENERGY_LATENCY + energy_count));
                if (gram_data !== energy_words[energy_count])
                    report_error($sformatf("energy beat %0d is %016x, expected %016x",
                                           energy_count, gram_data, energy_words[energy_count]));
                energy_count = energy_count + 1;
                grams_checked = grams_checked + 1;
            end
        end else if (gram_valid !== 1'b0) begin
            report_error("gram_valid unknown");
        end
    end

    always @(negedge core_clk) begin
        if (inv_schedule.exists(cycle)) begin
            inv_valid = 1'b1;
            inv_data  = inv_schedule[cycle];
            inv_schedule.delete(cycle);
        end else begin
            inv_valid = 1'b0;
            inv_data  = 64'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Channel beats with credits
    // -------------------------------------------------------------------------

    integer beats_sent       = 0;
    integer credits_returned = 0;

    always @(negedge core_clk) begin
        if (chan_credit === 1'b1)
            credits_returned = credits_returned + 1;
    end

    task automatic send_first_alone();
        @(negedge core_clk);
        chan_valid = 1'b0;
        chan_first = 1'b1;
        @(negedge core_clk);
        chan_first = 1'b0;
        repeat (OWN_OFFSET - 1) @(negedge core_clk);
    endtask

    task automatic send_groups(input integer groups, input bit first_with_beat);
        integer group;
        integer pair;
        for (group = 0; group < groups; group = group + 1) begin
            for (pair = 0; pair < PAIRS; pair = pair + 1) begin
                @(negedge core_clk);
                while (beats_sent - credits_returned >= 8) begin
                    chan_valid = 1'b0;
                    @(negedge core_clk);
                end
                chan_valid = 1'b1;
                chan_first = first_with_beat && group == 0 && pair == 0;
                chan_data  = channel_words[PAIRS * group + pair];
                beats_sent = beats_sent + 1;
            end
            @(negedge core_clk);
            chan_valid = 1'b0;
            chan_first = 1'b0;
            repeat (GROUP_CYCLES - PAIRS - 1) @(negedge core_clk);
        end
    endtask

    task automatic wait_drained();
        while (beats_sent != credits_returned || inv_schedule.size() != 0)
            @(negedge core_clk);
        repeat (40) @(negedge core_clk);
    endtask

    task automatic start_update(input bit pair_valid);
        gram_expected = pair_valid ? 2 * GROUPS : 0;
        gram_count    = 0;
        done_seen     = 1'b0;
        energy_cycle  = 0;
        energy_count  = 0;
    endtask

    task automatic finish_update();
        while (!done_seen)
            @(negedge core_clk);
        repeat (10) @(negedge core_clk);
        energy_cycle = cycle;
        schedule_inv(cycle, 64'd0);
        while (energy_count < PAIRS)
            @(negedge core_clk);
        repeat (10) @(negedge core_clk);
        schedule_inv(cycle, energy_words[PAIRS]);
        repeat (10) @(negedge core_clk);
    endtask

    // -------------------------------------------------------------------------
    // Symbol beats
    // -------------------------------------------------------------------------

    task automatic send_symbol(input integer which, input integer tones, input integer gap_percent);
        integer tone;
        integer pair;
        reg [71:0] word;
        reg [15:0] setting;
        setting = setting_words[which];
        for (tone = 0; tone < tones; tone = tone + 1) begin
            for (pair = 0; pair < PAIRS; pair = pair + 1) begin
                @(negedge core_clk);
                while (gap_percent != 0 && $urandom_range(0, 99) < gap_percent) begin
                    sym_valid = 1'b0;
                    sym_first = 1'b0;
                    @(negedge core_clk);
                end
                word = which == 2 ? symbol_words_2[PAIRS * tone + pair] :
                                    symbol_words_1[PAIRS * tone + pair];
                sym_valid    = 1'b1;
                sym_first    = tone == 0 && pair == 0;
                sym_data     = word[63:0];
                sym_exponent = word[71:64];
                sym_pair     = setting[8:0];
                sym_shift    = setting[13:9];
                sym_live     = setting[14];
                if (pair == PAIRS - 1) begin
                    expected_cycle.push_back(cycle + TONE_LATENCY);
                    expected_tone.push_back(tone);
                    expected_sample.push_back(which == 0 ? sample_words_0[tone] :
                                              which == 1 ? sample_words_1[tone] :
                                                           sample_words_2[tone]);
                end
            end
        end
        @(negedge core_clk);
        sym_valid = 1'b0;
        sym_first = 1'b0;
        while (expected_cycle.size() != 0)
            @(negedge core_clk);
    endtask

    // -------------------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------------------

    reg [7:0] ring_received [$];

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1)
            ring_received.push_back(ring_out_data);
    end

    task automatic ring_access(input bit write, input [6:0] address, input [7:0] data,
                               output [7:0] value, output [7:0] code);
        reg [7:0] frame [0:3];
        integer index;
        frame[0] = 8'h00;
        frame[1] = {write, address};
        frame[2] = data;
        frame[3] = 8'h00;
        ring_received.delete();
        for (index = 0; index < 4; index = index + 1) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = frame[index];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        while (ring_received.size() < 4)
            @(negedge ring_clk);
        if (ring_received[0] !== 8'h80 || ring_received[1] !== {write, address})
            report_error($sformatf("ring frame header %02x %02x", ring_received[0], ring_received[1]));
        value = ring_received[2];
        code  = ring_received[3];
    endtask

    task automatic check_register(input bit write, input [6:0] address, input [7:0] data,
                                  input [7:0] expected);
        reg [7:0] value;
        reg [7:0] code;
        ring_access(write, address, data, value, code);
        if (code !== 8'd1 || value !== expected)
            report_error($sformatf("register %02x reads %02x code %0d, expected %02x code 1",
                                   address, value, code, expected));
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);

        // samples stay zero before the gains are live
        send_symbol(0, LIVE_OFF_TONES, 0);

        // first update, no pair yet
        start_update(1'b0);
        send_groups(GROUPS, 1'b1);
        finish_update();

        // second update, abandoned and restarted with chan_first alone
        start_update(1'b1);
        send_first_alone();
        send_groups(ABANDON_GROUPS, 1'b0);
        wait_drained();
        start_update(1'b1);
        send_first_alone();
        send_groups(GROUPS, 1'b0);
        finish_update();

        check_register(1'b0, 7'h00, 8'h00, 8'ha0);
        check_register(1'b0, 7'h01, 8'h00, 8'h00);

        // full-rate symbol
        send_symbol(1, TONES, 0);

        // symbol with gaps while the same channels are written again
        fork
            send_symbol(2, TONES, 20);
            begin
                repeat (500) @(negedge core_clk);
                start_update(1'b1);
                send_groups(GROUPS, 1'b1);
                finish_update();
            end
        join

        // both writes were held by reads, then the bits clear
        check_register(1'b0, 7'h01, 8'h00, 8'h03);
        check_register(1'b1, 7'h01, 8'h03, 8'h00);

        if (errors != 0 || samples_checked != LIVE_OFF_TONES + 2 * TONES)
            $fatal(1, "partition unit test FAIL: %0d errors, %0d samples checked",
                   errors, samples_checked);
        $display("partition unit test PASS: %0d samples, %0d partial-sum beats, cycle %0d",
                 samples_checked, grams_checked, cycle);
        $finish;
    end

endmodule
