// =============================================================================
// precoder_tb.sv: self-checking top-level testbench of the precoder
// =============================================================================

`timescale 1ns / 1ps

module precoder_tb;

    // =========================================================================
    // Sizes and codes
    // =========================================================================

    localparam int ANTENNAS      = 8;
    localparam int USERS         = 16;
    localparam int PAIRS         = 8;
    localparam int GROUPS        = 137;
    localparam int TONES         = 3276;
    localparam int UPDATE_BEATS  = 8768;
    localparam int LATENCY       = 10;
    localparam int LATENCY_LIMIT = 15;
    localparam int LOOP_LIMIT    = 23;
    localparam int GROUP_BEATS   = ANTENNAS * PAIRS;
    localparam int COMPLETION    = 256;
    localparam int SWAP_DELAY    = 30;
    localparam int STALL_LIMIT   = 64000;
    localparam int CASE_WORDS    = 1 << 18;
    localparam int MAGIC         = 32'h5052_4331;

    // Channel driver modes
    localparam int PROMPT = 0;
    localparam int STEADY = 1;
    localparam int HELD   = 2;
    localparam int GAPPED = 3;

    // Symbol descriptor flags
    localparam int SINGLE_USER = 1;
    localparam int ZERO        = 2;
    localparam int POWER       = 4;
    localparam int MINUS_ONE   = 8;

    // Q1.15 -1.0 in I and Q
    localparam logic [31:0] NEGATIVE_ONE = 32'h8000_8000;

    // Registers
    localparam int TOP          = 0;
    localparam int ID           = 8'h00;
    localparam int CONTROL      = 8'h01;
    localparam int STATUS       = 8'h02;
    localparam int LOOP_MAX     = 8'h03;
    localparam int UPDATES      = 8'h04;
    localparam int GAIN_STATE   = 8'h05;
    localparam int PART_STATUS  = 8'h01;

    // Response codes
    localparam int CODE_DONE     = 1;
    localparam int CODE_RESET    = 2;
    localparam int CODE_REGISTER = 3;

    // =========================================================================
    // Clocks
    // =========================================================================

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    real  core_period_ns = 0.90422;
    real  ring_phase_ns  = 3.217;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
        #(ring_phase_ns);
        forever #5.0 ring_clk = ~ring_clk;
    end

    // =========================================================================
    // Design under test
    // =========================================================================

    logic        core_rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        sym_valid = 1'b0;
    logic        sym_first = 1'b0;
    logic [63:0] sym_data = '0;
    logic        chan_valid = 1'b0;
    logic        chan_first = 1'b0;
    logic [63:0] chan_data = '0;
    wire         chan_ready;
    logic        cu_in_valid = 1'b0;
    logic [31:0] cu_in_data = '0;
    wire         cu_in_ready;
    wire         cu_out_valid;
    wire  [31:0] cu_out_data;
    logic        cu_out_ready = 1'b1;
    wire  [7:0]  sample_valid;
    wire  [31:0] sample_data [ANTENNAS];
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    logic        scan_en = 1'b0;
    logic [6:0]  scan_in = '0;
    wire  [6:0]  scan_out;

    precoder dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .sym_valid      (sym_valid),
        .sym_first      (sym_first),
        .sym_data       (sym_data),
        .chan_valid     (chan_valid),
        .chan_first     (chan_first),
        .chan_data      (chan_data),
        .chan_ready     (chan_ready),
        .cu_in_valid    (cu_in_valid),
        .cu_in_data     (cu_in_data),
        .cu_in_ready    (cu_in_ready),
        .cu_out_valid   (cu_out_valid),
        .cu_out_data    (cu_out_data),
        .cu_out_ready   (cu_out_ready),
        .sample0_valid  (sample_valid[0]),
        .sample0_data   (sample_data[0]),
        .sample1_valid  (sample_valid[1]),
        .sample1_data   (sample_data[1]),
        .sample2_valid  (sample_valid[2]),
        .sample2_data   (sample_data[2]),
        .sample3_valid  (sample_valid[3]),
        .sample3_data   (sample_data[3]),
        .sample4_valid  (sample_valid[4]),
        .sample4_data   (sample_data[4]),
        .sample5_valid  (sample_valid[5]),
        .sample5_data   (sample_data[5]),
        .sample6_valid  (sample_valid[6]),
        .sample6_data   (sample_data[6]),
        .sample7_valid  (sample_valid[7]),
        .sample7_data   (sample_data[7]),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // =========================================================================
    // Results
    // =========================================================================

    int    checks = 0;
    int    errors = 0;
    string test_name = "workload";

    function automatic void fail(string what);
        errors++;
        if (errors <= 25)
            $display("ERROR %0.3f ns: %s", $realtime, what);
    endfunction

    function automatic void check(bit ok, string what);
        checks++;
        if (!ok)
            fail(what);
    endfunction

    task automatic finish_run();
        report_ports();
        $display("%s: %0d checks, %0d errors", test_name, checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // =========================================================================
    // Case file
    // =========================================================================

    logic [31:0] case_words [CASE_WORDS];

    function automatic int update_word(int index, int field);
        return int'(case_words[case_words[3] + 8 * index + field]);
    endfunction

    function automatic int symbol_word(int index, int field);
        return int'(case_words[case_words[7] + 8 * index + field]);
    endfunction

    function automatic logic [31:0] eta_word(int index, int word);
        return case_words[case_words[5] + 8 * index + word];
    endfunction

    function automatic int eta_value(int index, int user);
        return int'(eta_word(index, user / 2) >> (16 * (user % 2))) & 16'hFFFF;
    endfunction

    function automatic logic [31:0] report_word(int index, int word);
        return case_words[case_words[9] + 17 * index + word];
    endfunction

    function automatic int sample_base(int index);
        return int'(case_words[11]) + symbol_word(index, 4);
    endfunction

    // =========================================================================
    // Stimulus generators (mirrored by tests/gen_cases.py)
    // =========================================================================

    function automatic logic [31:0] xorshift(logic [31:0] x);
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic logic [31:0] complex_word(int i, int q);
        return {q[15:0], i[15:0]};
    endfunction

    function automatic logic [31:0] draw(logic [31:0] word, int shift);
        int i;
        int q;
        i = $signed(word[15:0]);
        q = $signed(word[31:16]);
        return complex_word(i >>> shift, q >>> shift);
    endfunction

    function automatic logic [31:0] rotate_in(logic [31:0] check, logic [31:0] word);
        return {check[30:0], check[31]} ^ word;
    endfunction

    // One antenna's 16 users of one group, user k in [32k+31:32k]
    function automatic logic [16*32-1:0] channel_row(inout logic [31:0] state, input int index,
                                                     input int group);
        logic [31:0]        words [USERS];
        logic [16*32-1:0]   row;
        logic [31:0]        source;
        int                 follow;
        int                 copy;
        int                 original;
        int                 shift;
        int                 i;
        int                 q;

        for (int k = 0; k < USERS; k++) begin
            state = xorshift(state);
            words[k] = state;
        end
        for (int k = 0; k < USERS; k++) begin
            shift = (k < 8) ? int'(update_word(index, 1) >> (4 * k)) & 15
                            : int'(update_word(index, 2) >> (4 * (k - 8))) & 15;
            row[32*k +: 32] = draw(words[k], shift);
        end

        // Near copy of another user in every period-th group
        follow = update_word(index, 4);
        copy = follow & 8'hFF;
        original = (follow >> 8) & 8'hFF;
        if (copy != 8'hFF && group % ((follow >> 16) & 8'hFF) == 0) begin
            source = row[32*original +: 32];
            i = ($signed(source[15:0]) >>> 1) + int'(words[copy] & 7) - 4;
            q = ($signed(source[31:16]) >>> 1) + int'((words[copy] >> 16) & 7) - 4;
            row[32*copy +: 32] = complex_word(i, q);
        end

        for (int k = 0; k < USERS; k++) begin
            if (group % 4 == 1 && (update_word(index, 3) & (1 << (16 + k))))
                row[32*k +: 32] = NEGATIVE_ONE;
            if (update_word(index, 3) & (1 << k))
                row[32*k +: 32] = '0;
        end
        return row;
    endfunction

    // One tone's 16 user symbols
    function automatic logic [16*32-1:0] symbol_row(inout logic [31:0] state, input int index,
                                                    input int tone);
        logic [16*32-1:0] row;
        int               flags;

        flags = symbol_word(index, 1);
        for (int k = 0; k < USERS; k++) begin
            state = xorshift(state);
            row[32*k +: 32] = draw(state, (flags >> 4) & 15);
            if ((flags & SINGLE_USER) && k != tone % USERS)
                row[32*k +: 32] = '0;
            if ((flags & MINUS_ONE) && tone % 4 == 1 && k == (tone / 4) % USERS)
                row[32*k +: 32] = NEGATIVE_ONE;
        end
        return row;
    endfunction

    function automatic logic [31:0] update_checksum(int index);
        logic [31:0]      state;
        logic [31:0]      sum;
        logic [16*32-1:0] row;

        state = update_word(index, 0);
        sum = '0;
        for (int group = 0; group < GROUPS; group++)
            for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
                row = channel_row(state, index, group);
                for (int k = 0; k < USERS; k++)
                    sum = rotate_in(sum, row[32*k +: 32]);
            end
        return sum;
    endfunction

    function automatic logic [31:0] symbol_checksum(int index);
        logic [31:0]      state;
        logic [31:0]      sum;
        logic [16*32-1:0] row;

        state = symbol_word(index, 0);
        sum = '0;
        for (int tone = 0; tone < TONES; tone++) begin
            row = symbol_row(state, index, tone);
            for (int k = 0; k < USERS; k++)
                sum = rotate_in(sum, row[32*k +: 32]);
        end
        return sum;
    endfunction

    // =========================================================================
    // Cycle counts and reset state
    // =========================================================================

    longint cycle = 0;
    longint ring_cycle = 0;
    bit     core_judged = 1'b0;
    bit     ring_judged = 1'b0;
    bit     core_abort = 1'b0;
    bit     ring_abort = 1'b0;

    // =========================================================================
    // Expected tones
    // =========================================================================

    // A tone record per taken tone: the edge of its last beat, where its
    // expected samples are (-1 for zero, -2 for unchecked, -3 for kept in
    // captured until the live set is known), and its name.
    longint tone_taken [$];
    int     tone_base [$];
    int     tone_symbol [$];
    int     tone_number [$];
    int     tone_user [$];
    longint tone_first_seen [$];
    longint tone_last_seen [$];
    int     next_tone [ANTENNAS];
    logic [31:0] held_sample [ANTENNAS];
    logic [31:0] captured [ANTENNAS * TONES];

    int     worst_latency = 0;
    int     worst_spread = 0;
    int     port_tones [ANTENNAS];
    int     port_latency_min [ANTENNAS];
    int     port_latency_max [ANTENNAS];
    int     port_zf_offset [ANTENNAS];
    int     port_loop [ANTENNAS];
    longint last_sample_edge = -1;
    int     worst_interval = 0;
    bit     measuring = 1'b0;
    bit     no_saturation = 1'b0;
    real    power_sent [USERS];
    real    power_received [USERS];

    function automatic void push_tone(longint taken, int base, int symbol, int tone, int user);
        tone_taken.push_back(taken);
        tone_base.push_back(base);
        tone_symbol.push_back(symbol);
        tone_number.push_back(tone);
        tone_user.push_back(user);
        tone_first_seen.push_back(-1);
        tone_last_seen.push_back(-1);
    endfunction

    function automatic void cancel_tones();
        for (int p = 0; p < ANTENNAS; p++)
            next_tone[p] = tone_taken.size();
    endfunction

    function automatic bit tones_drained();
        for (int p = 0; p < ANTENNAS; p++)
            if (next_tone[p] < tone_taken.size())
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic real power_of(logic [31:0] word);
        real i;
        real q;
        i = $signed(word[15:0]) / 32768.0;
        q = $signed(word[31:16]) / 32768.0;
        return i * i + q * q;
    endfunction

    function automatic void check_sample(int p);
        int          index;
        int          latency;
        logic [31:0] expected;
        logic [31:0] got;

        index = next_tone[p];
        got = sample_data[p];
        if (index >= tone_taken.size()) begin
            check(1'b0, $sformatf("port %0d: sample %08h with no tone outstanding", p, got));
            return;
        end
        latency = int'(cycle - 1 - tone_taken[index]);
        check(latency == LATENCY,
              $sformatf("port %0d symbol %0d tone %0d: latency %0d cycles, expected %0d",
                        p, tone_symbol[index], tone_number[index], latency, LATENCY));
        if (latency > worst_latency)
            worst_latency = latency;
        if (port_tones[p] == 0 || latency < port_latency_min[p])
            port_latency_min[p] = latency;
        if (port_tones[p] == 0 || latency > port_latency_max[p])
            port_latency_max[p] = latency;
        port_tones[p]++;
        if (tone_first_seen[index] < 0)
            tone_first_seen[index] = cycle - 1;
        tone_last_seen[index] = cycle - 1;
        if (int'(tone_last_seen[index] - tone_first_seen[index]) > worst_spread)
            worst_spread = int'(tone_last_seen[index] - tone_first_seen[index]);

        if (tone_base[index] == -3)
            captured[ANTENNAS * tone_number[index] + p] = got;
        else if (tone_base[index] != -2) begin
            expected = (tone_base[index] == -1) ? 32'h0 : case_words[tone_base[index] + p];
            check(got === expected,
                  $sformatf("MISMATCH port %0d symbol %0d tone %0d: expected %08h got %08h",
                            p, tone_symbol[index], tone_number[index], expected, got));
        end
        if (no_saturation)
            check(got[15:0] != 16'h7FFF && got[15:0] != 16'h8000 &&
                  got[31:16] != 16'h7FFF && got[31:16] != 16'h8000,
                  $sformatf("port %0d tone %0d: saturated sample %08h", p, tone_number[index], got));
        if (tone_user[index] >= 0)
            power_received[tone_user[index]] += power_of(got);

        if (p == 0 && measuring) begin
            if (last_sample_edge >= 0 && int'(cycle - 1 - last_sample_edge) > worst_interval)
                worst_interval = int'(cycle - 1 - last_sample_edge);
            last_sample_edge = cycle - 1;
        end
        next_tone[p]++;
    endfunction

    // One row a sample port, in the form of the hand-over table
    function automatic string column(string text, int width);
        while (text.len() < width)
            text = {text, " "};
        return text;
    endfunction

    function automatic string cycles_text(int low, int high);
        if (low < 0)
            return "-";
        if (low == high)
            return $sformatf("%0d", low);
        return $sformatf("%0d to %0d", low, high);
    endfunction

    function automatic void report_ports();
        if (port_tones[0] == 0 && port_loop[0] < 0)
            return;
        $display("%s: %s%s%s%s%s", test_name, column("port", 10), column("partition", 11), column("tones", 7),
                 column("tone latency", 14), "group loop");
        for (int p = 0; p < ANTENNAS; p++)
            $display("%s: %s%s%s%s%s", test_name, column($sformatf("sample%0d", p), 10),
                     column($sformatf("P%0d", p), 11), column($sformatf("%0d", port_tones[p]), 7),
                     column(cycles_text(port_tones[p] > 0 ? port_latency_min[p] : -1, port_latency_max[p]), 14),
                     cycles_text(port_loop[p], port_loop[p]));

        // Limits, and one tone latency at all eight ports
        for (int p = 0; p < ANTENNAS; p++) begin
            check(port_tones[p] == port_tones[0],
                  $sformatf("port %0d: %0d tones, port 0 %0d", p, port_tones[p], port_tones[0]));
            if (port_tones[p] > 0) begin
                check(port_latency_max[p] <= LATENCY_LIMIT,
                      $sformatf("port %0d: tone latency up to %0d cycles, limit %0d", p, port_latency_max[p], LATENCY_LIMIT));
                check(port_latency_min[p] == port_latency_min[0] && port_latency_max[p] == port_latency_max[0],
                      $sformatf("port %0d: tone latency %0d to %0d cycles, port 0 %0d to %0d", p,
                                port_latency_min[p], port_latency_max[p], port_latency_min[0], port_latency_max[0]));
            end
            if (port_loop[p] >= 0)
                check(port_loop[p] <= LOOP_LIMIT,
                      $sformatf("port %0d: group loop %0d cycles, limit %0d", p, port_loop[p], LOOP_LIMIT));
        end
    endfunction

    // =========================================================================
    // Windows in which a ready must stay low
    // =========================================================================

    longint chan_stall_from = -1;
    longint chan_stall_to = -1;
    longint cu_stall_from = -1;
    longint cu_stall_to = -1;

    // cu_in_ready at every edge from ready_from on, while ready_watch is set
    bit     ready_watch = 1'b0;
    longint ready_from = 0;
    logic   ready_seen [$];

    // =========================================================================
    // Expected energy reports
    // =========================================================================

    int          report_index = 0;
    int          report_word_index = 0;
    longint      report_edges [$];
    bit          cu_out_waiting = 1'b0;
    logic [31:0] cu_out_held;

    // =========================================================================
    // Channel beats counted by the driver, the last one's edge
    // =========================================================================

    int     chan_sent = 0;
    longint chan_last_edge = -1;

    // =========================================================================
    // Core-side monitor
    // =========================================================================

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (ready_watch)
            ready_seen.push_back(cu_in_ready);

        if (!core_rst_n) begin
            core_judged = 1'b0;
            cancel_tones();
            cu_out_waiting = 1'b0;
        end
        else if (core_judged) begin

            // Control outputs never unknown
            if ($isunknown({chan_ready, cu_in_ready, cu_out_valid, sample_valid}))
                check(1'b0, $sformatf("unknown control output: chan_ready %b cu_in_ready %b cu_out_valid %b sample_valid %b",
                                      chan_ready, cu_in_ready, cu_out_valid, sample_valid));

            // Samples
            for (int p = 0; p < ANTENNAS; p++) begin
                if (sample_valid[p] === 1'b1) begin
                    check_sample(p);
                    held_sample[p] = sample_data[p];
                end
                else begin
                    if (sample_data[p] !== held_sample[p])
                        check(1'b0, $sformatf("port %0d: sample_data changed from %08h to %08h without valid",
                                              p, held_sample[p], sample_data[p]));
                    if (next_tone[p] < tone_taken.size() &&
                        cycle - 1 > tone_taken[next_tone[p]] + LATENCY + 16) begin
                        check(1'b0, $sformatf("port %0d symbol %0d tone %0d: no sample",
                                              p, tone_symbol[next_tone[p]], tone_number[next_tone[p]]));
                        next_tone[p]++;
                    end
                end
            end

            // chan_ready and cu_in_ready low where the rules say so
            // One report a window, which then closes
            if (chan_stall_from >= 0 && cycle >= chan_stall_from && cycle <= chan_stall_to) begin
                check(chan_ready === 1'b0, $sformatf("chan_ready high at edge %0d during a symbol", cycle));
                if (chan_ready !== 1'b0)
                    chan_stall_from = -1;
            end
            if (cu_stall_from >= 0 && cycle >= cu_stall_from && cycle <= cu_stall_to) begin
                check(cu_in_ready === 1'b0, $sformatf("cu_in_ready high at edge %0d while a set waits", cycle));
                if (cu_in_ready !== 1'b0)
                    cu_stall_from = -1;
            end

            // No channel beat counted without chan_ready
            if (chan_last_edge == cycle)
                check(chan_valid === 1'b1 && chan_ready === 1'b1,
                      $sformatf("channel beat %0d counted at edge %0d with chan_valid %b chan_ready %b",
                                chan_sent - 1, cycle, chan_valid, chan_ready));

            // Energy reports
            if (cu_out_valid === 1'b1) begin
                if (cu_out_waiting)
                    check(cu_out_data === cu_out_held,
                          $sformatf("cu_out_data changed from %08h to %08h before its beat", cu_out_held, cu_out_data));
                if (cu_out_ready) begin
                    if (report_index >= case_words[8])
                        check(1'b0, $sformatf("unexpected cu_out word %08h", cu_out_data));
                    else begin
                        if (report_word_index == 0)
                            report_edges.push_back(cycle);
                        check(cu_out_data === report_word(report_index, report_word_index),
                              $sformatf("report %0d word %0d: expected %08h got %08h", report_index,
                                        report_word_index, report_word(report_index, report_word_index),
                                        cu_out_data));
                        report_word_index++;
                        if (report_word_index == 17) begin
                            report_word_index = 0;
                            report_index++;
                        end
                    end
                    cu_out_waiting = 1'b0;
                end
                else begin
                    cu_out_waiting = 1'b1;
                    cu_out_held = cu_out_data;
                end
            end
            else if (cu_out_waiting) begin
                check(1'b0, "cu_out_valid fell before its beat");
                cu_out_waiting = 1'b0;
            end
        end
    end

    // =========================================================================
    // Ring-side monitor
    // =========================================================================

    logic [7:0] ring_bytes [4];
    int         ring_count = 0;
    int         ring_frames = 0;
    logic [7:0] ring_last [4];
    int         ring_wanted = 0;

    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (!ring_rst_n) begin
            ring_judged = 1'b0;
            ring_count = 0;
        end
        else if (ring_judged) begin
            if ($isunknown(ring_out_valid))
                check(1'b0, "ring_out_valid unknown");
            else if (ring_out_valid) begin
                ring_bytes[ring_count] = ring_out_data;
                ring_count++;
                if (ring_count == 4) begin
                    ring_count = 0;
                    ring_last = ring_bytes;
                    ring_frames++;
                    if (ring_frames > ring_wanted)
                        check(1'b0, $sformatf("ring frame %02h %02h %02h %02h with none outstanding",
                                              ring_bytes[0], ring_bytes[1], ring_bytes[2], ring_bytes[3]));
                end
            end
        end
    end

    // =========================================================================
    // Waits
    // =========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_until_cycle(longint target);
        while (cycle < target)
            @(negedge core_clk);
    endtask

    // Wait for the samples of every taken tone
    task automatic drain_tones();
        int limit;
        limit = 0;
        while (!tones_drained() && limit < 64) begin
            @(negedge core_clk);
            limit++;
        end
    endtask

    // =========================================================================
    // Symbol port driver
    // =========================================================================

    int     symbols_started = 0;
    int     tones_sent = 0;
    longint symbol_first_edge = -1;

    // Sends tones first..last-1 of symbol index, called at a core negedge.
    // A tone is expected back unless the symbol has no sym_first, the tone
    // is at or after error_tone, or the core is reset.
    task automatic send_symbol(int index, int first, int last, bit with_first, int error_tone = -1,
                               bit gaps = 1'b0);
        logic [31:0]      state;
        logic [31:0]      sum;
        logic [16*32-1:0] row;
        int               flags;
        int               checked;
        int               base;
        int               user;
        bit               taken;
        real              sent;

        state = symbol_word(index, 0);
        flags = symbol_word(index, 1);
        checked = symbol_word(index, 3);
        taken = with_first;
        tones_sent = 0;
        for (int tone = 0; tone < last; tone++) begin
            row = symbol_row(state, index, tone);
            if (tone < first)
                continue;
            for (int beat = 0; beat < PAIRS; beat++) begin
                if (core_abort)
                    break;
                if (gaps && (tone * PAIRS + beat) % 7 == 3) begin
                    sym_valid = 1'b0;
                    sym_first = 1'b0;
                    @(negedge core_clk);
                end
                sym_valid = 1'b1;
                sym_first = (with_first && tone == first && beat == 0) || (tone == error_tone && beat == 3);
                sym_data = {row[32*(2*beat+1) +: 32], row[32*(2*beat) +: 32]};
                if (sym_first && tone == first) begin
                    symbol_first_edge = cycle + 1;
                    symbols_started++;
                    chan_stall_from = cycle + 3;
                    chan_stall_to = 64'h7FFF_FFFF_FFFF_FFFF;
                end
                if (tone == error_tone && beat == 3) begin
                    taken = 1'b0;
                    chan_stall_to = cycle;
                end
                if (tone == TONES - 1 && beat == PAIRS - 1 && taken)
                    chan_stall_to = cycle + 1;
                if (beat == PAIRS - 1 && taken) begin
                    if (flags & ZERO)
                        base = -1;
                    else if (tone >= checked)
                        base = -2;
                    else if (symbol_word(index, 7) > 0)
                        base = -3;
                    else
                        base = sample_base(index) + ANTENNAS * tone;
                    user = (flags & POWER) ? tone % USERS : -1;
                    if (user >= 0) begin
                        sent = power_of(row[32*user +: 32]) * (real'(eta_value(0, user)) / 32768.0) ** 2;
                        power_sent[user] += sent;
                    end
                    push_tone(cycle + 1, base, index, tone, user);
                end
                @(negedge core_clk);
            end
            if (core_abort)
                break;
            tones_sent++;
        end
        if (taken && last < TONES)
            chan_stall_to = cycle;
        sym_valid = 1'b0;
        sym_first = 1'b0;
        if (core_abort)
            chan_stall_to = -1;
    endtask

    // Beats of no symbol, dropped by the port
    task automatic send_stray_beats(int beats, bit first_on_beat_zero = 1'b0);
        for (int beat = 0; beat < beats && !core_abort; beat++) begin
            sym_valid = 1'b1;
            sym_first = first_on_beat_zero && beat % PAIRS == 3;
            sym_data = {32'h7FFF_8001, 32'h8001_7FFF};
            @(negedge core_clk);
        end
        sym_valid = 1'b0;
        sym_first = 1'b0;
    endtask

    // =========================================================================
    // Channel port driver
    // =========================================================================

    // Sends beats first..last-1 of update index, called at a core negedge.
    // PROMPT raises chan_valid only with chan_ready, STEADY keeps chan_valid
    // high and holds each beat until chan_ready, HELD holds the first beat
    // until chan_ready and then goes on as PROMPT, GAPPED is PROMPT with an
    // idle cycle before every seventh beat.
    task automatic send_update(int index, int first, int last, int mode = PROMPT, bit with_first = 1'b1);
        logic [31:0]      state;
        logic [16*32-1:0] row;
        int               beat;
        int               group;
        int               antenna;
        int               pair;
        bit               drive;
        bit               taken;
        bit               idle;
        int               stalled;

        state = update_word(index, 0);
        beat = first;
        stalled = 0;
        idle = 1'b0;
        chan_sent = first;
        for (int step = 0; step <= first / PAIRS; step++)
            row = channel_row(state, index, step / ANTENNAS);
        while (beat < last && !core_abort) begin
            group = beat / (ANTENNAS * PAIRS);
            antenna = (beat / PAIRS) % ANTENNAS;
            pair = beat % PAIRS;
            case (mode)
                STEADY,
                HELD:    drive = 1'b1;
                GAPPED:  drive = chan_ready && !(beat % 7 == 3 && !idle);
                default: drive = chan_ready;
            endcase
            idle = (mode == GAPPED) && chan_ready && !drive;
            taken = drive && chan_ready;
            stalled = taken ? 0 : stalled + 1;
            if (stalled == STALL_LIMIT) begin
                fail($sformatf("update %0d: chan_ready low for %0d cycles at beat %0d", index, STALL_LIMIT, beat));
                break;
            end
            chan_valid = drive;
            chan_first = drive && with_first && beat == 0;
            chan_data = {row[32*(2*pair+1) +: 32], row[32*(2*pair) +: 32]};
            if (taken) begin
                chan_last_edge = cycle + 1;
                beat++;
                chan_sent = beat;
                if (mode == HELD)
                    mode = PROMPT;
                if (beat % PAIRS == 0 && beat < last)
                    row = channel_row(state, index, beat / (ANTENNAS * PAIRS));
            end
            @(negedge core_clk);
        end
        chan_valid = 1'b0;
        chan_first = 1'b0;
    endtask

    // Beats after an update's last beat, without chan_first
    task automatic send_stray_channel(int beats);
        int sent;
        sent = 0;
        while (sent < beats && !core_abort) begin
            chan_valid = chan_ready;
            chan_first = 1'b0;
            chan_data = {32'h7FFF_8001, 32'h8001_7FFF};
            if (chan_ready)
                sent++;
            @(negedge core_clk);
        end
        chan_valid = 1'b0;
    endtask

    task automatic wait_chan_ready_low();
        int limit;
        limit = 0;
        while (chan_ready !== 1'b0 && limit < 16) begin
            @(negedge core_clk);
            limit++;
        end
        check(chan_ready === 1'b0, "chan_ready still high 16 cycles after sym_first");
    endtask

    // Wait for completion, counted from the update's last beat
    task automatic wait_completion();
        wait_until_cycle(chan_last_edge + COMPLETION);
    endtask

    // =========================================================================
    // Central unit driver
    // =========================================================================

    longint eta_done_edge = -1;

    // Sends words first..last of eta set index (word 0 is the header),
    // called at a core negedge, with gap idle cycles before word gap_word.
    task automatic send_eta(int index, int first = 0, int last = 8, int gap_word = -1, int gap = 0);
        logic [31:0] word;
        int          limit;
        for (int w = first; w <= last && !core_abort; w++) begin
            word = (w == 0) ? 32'hC100_0000 : eta_word(index, w - 1);
            if (w == gap_word) begin
                cu_in_valid = 1'b0;
                repeat (gap) @(negedge core_clk);
            end
            cu_in_valid = 1'b1;
            cu_in_data = word;
            limit = 0;
            while (!cu_in_ready && !core_abort && limit < STALL_LIMIT) begin
                @(negedge core_clk);
                limit++;
            end
            if (limit == STALL_LIMIT) begin
                fail($sformatf("eta set %0d: cu_in_ready low for %0d cycles at word %0d", index, limit, w));
                break;
            end
            if (w == 8)
                eta_done_edge = cycle + 1;
            if (!core_abort)
                @(negedge core_clk);
        end
        cu_in_valid = 1'b0;
    endtask

    task automatic send_cu_word(logic [31:0] word);
        cu_in_valid = 1'b1;
        cu_in_data = word;
        while (!cu_in_ready && !core_abort)
            @(negedge core_clk);
        @(negedge core_clk);
        cu_in_valid = 1'b0;
    endtask

    // =========================================================================
    // Ring master
    // =========================================================================

    int ring_timeout = 150;

    // Sends one frame and waits for one frame back. Called anywhere; with
    // aligned set it must be called at a ring negedge and drives at once.
    task automatic ring_frame(input logic [7:0] b0, b1, b2, b3, output logic [7:0] response [4],
                              output bit received, input bit aligned = 1'b0, input bit gaps = 1'b0);
        logic [7:0] frame [4];
        int         frames_before;
        int         waited;

        frame = '{b0, b1, b2, b3};
        received = 1'b0;
        response = '{8'h00, 8'h00, 8'h00, 8'h00};
        if (!aligned)
            @(negedge ring_clk);
        frames_before = ring_frames;
        ring_wanted = ring_frames + 1;
        for (int i = 0; i < 4; i++) begin
            if (ring_abort)
                break;
            if (gaps && i == 2) begin
                ring_in_valid = 1'b0;
                @(negedge ring_clk);
            end
            ring_in_valid = 1'b1;
            ring_in_data = frame[i];
            @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
        waited = 0;
        while (ring_frames == frames_before && waited < ring_timeout && !ring_abort) begin
            @(negedge ring_clk);
            waited++;
        end
        if (ring_frames != frames_before) begin
            received = 1'b1;
            response = ring_last;
        end
        if (!received)
            ring_wanted = ring_frames;
    endtask

    task automatic ring_access(int hop, bit write, int address, int data, output logic [7:0] response [4],
                               output bit received, input bit aligned = 1'b0);
        ring_frame(8'(hop), {write, 7'(address)}, 8'(data), 8'h00, response, received, aligned);
    endtask

    // An access that must be answered with the given code and value
    task automatic ring_expect(int hop, bit write, int address, int data, int code, int value = -1,
                               bit aligned = 1'b0);
        logic [7:0] response [4];
        bit         received;
        string      name;
        name = $sformatf("ring %s node %0d register %02h", write ? "write" : "read", hop, address);
        ring_access(hop, write, address, data, response, received, aligned);
        check(received, {name, ": no response"});
        if (!received)
            return;
        check(response[0] == 8'h80 && response[1] == {write, 7'(address)},
              $sformatf("%s: response header %02h %02h", name, response[0], response[1]));
        check(response[3] == 8'(code), $sformatf("%s: code %0d, expected %0d", name, response[3], code));
        if (value >= 0)
            check(response[2] == 8'(value), $sformatf("%s: value %02h, expected %02h", name, response[2], value));
    endtask

    task automatic ring_read_value(int hop, int address, output int value);
        logic [7:0] response [4];
        bit         received;
        ring_access(hop, 1'b0, address, 0, response, received);
        check(received && response[3] == CODE_DONE,
              $sformatf("ring read node %0d register %02h: received %0d code %0d", hop, address, received, response[3]));
        value = response[2];
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    // Outputs that a core reset must hold, checked in its last cycle
    task automatic check_core_quiet();
        check(chan_ready === 1'b0 && cu_in_ready === 1'b0 && cu_out_valid === 1'b0,
              $sformatf("in core reset: chan_ready %b cu_in_ready %b cu_out_valid %b",
                        chan_ready, cu_in_ready, cu_out_valid));
        for (int p = 0; p < ANTENNAS; p++)
            check(sample_valid[p] === 1'b0 && sample_data[p] === 32'h0,
                  $sformatf("in core reset: port %0d valid %b data %08h", p, sample_valid[p], sample_data[p]));
    endtask

    task automatic begin_core_reset();
        core_rst_n = 1'b0;
        core_abort = 1'b1;
        chan_stall_from = -1;
        cu_stall_from = -1;
    endtask

    task automatic end_core_reset();
        check_core_quiet();
        for (int p = 0; p < ANTENNAS; p++)
            held_sample[p] = 32'h0;
        cancel_tones();
        core_rst_n = 1'b1;
        core_abort = 1'b0;
        core_judged = 1'b1;

        // Ports take transfers from the third edge after release
        repeat (2) @(negedge core_clk);
    endtask

    // Core reset at its minimum length, called at a core negedge
    task automatic core_reset(int length = 64);
        longint ring_start;
        begin_core_reset();
        ring_start = ring_cycle;
        repeat (length) @(negedge core_clk);
        while (ring_cycle < ring_start + 4)
            @(negedge core_clk);
        end_core_reset();
    endtask

    task automatic begin_ring_reset();
        ring_rst_n = 1'b0;
        ring_abort = 1'b1;
    endtask

    task automatic end_ring_reset();
        check(ring_out_valid === 1'b0, "ring_out_valid high at the end of a ring reset");
        ring_count = 0;
        ring_wanted = ring_frames;
        ring_rst_n = 1'b1;
        ring_abort = 1'b0;
        ring_judged = 1'b1;

        // Ports take transfers from the third edge after release
        repeat (2) @(negedge ring_clk);
    endtask

    // Ring reset at its minimum length, called at a ring negedge
    task automatic ring_reset(int length = 4);
        longint core_start;
        begin_ring_reset();
        core_start = cycle;
        repeat (length) @(negedge ring_clk);
        while (cycle < core_start + 8)
            @(negedge ring_clk);
        end_ring_reset();
    endtask

    // Both resets at their minimum lengths. The core leaves reset at a core
    // negedge, the ring at the next ring negedge, and each side's first-cycle
    // accesses start there.
    task automatic both_resets_core_side();
        longint ring_start;
        begin_core_reset();
        begin_ring_reset();
        ring_start = ring_cycle;
        repeat (64) @(negedge core_clk);
        while (ring_cycle < ring_start + 4)
            @(negedge core_clk);
        end_core_reset();
    endtask

    task automatic both_resets_ring_side();
        @(negedge ring_clk);
        end_ring_reset();
    endtask

    // =========================================================================
    // Run start: both resets from any state, first-cycle accesses
    // =========================================================================

    // The core-side accesses of the first cycle are the caller's. The ring
    // reads CONTROL in its first cycle.
    task automatic start_core();
        @(negedge core_clk);
        both_resets_core_side();
    endtask

    task automatic start_ring();
        wait (core_rst_n === 1'b1);
        both_resets_ring_side();
        ring_expect(TOP, 1'b0, CONTROL, 0, CODE_DONE, 8'h0F, 1'b1);
    endtask

    task automatic check_stimulus();
        for (int i = 0; i < case_words[2]; i++)
            check(update_checksum(i) == update_word(i, 6),
                  $sformatf("update %0d stimulus differs from the generator's", i));
        for (int i = 0; i < case_words[6]; i++)
            check(symbol_checksum(i) == symbol_word(i, 5),
                  $sformatf("symbol %0d stimulus differs from the generator's", i));
    endtask

    task automatic check_reports_done();
        check(report_index == case_words[8],
              $sformatf("%0d energy reports received, %0d expected", report_index, case_words[8]));
    endtask

    // Full symbol with its stall checked, and the update that waited
    task automatic symbol_then_resume(int symbol, int update, int first_beat);
        fork
            send_symbol(symbol, 0, TONES, 1'b1);
            begin
                wait_chan_ready_low();
                send_update(update, first_beat, UPDATE_BEATS, PROMPT, 1'b0);
            end
        join
    endtask

    // =========================================================================
    // Reset sweeps over a ring-to-core transfer
    // =========================================================================

    localparam int SWEEP_CORE = 0;
    localparam int SWEEP_RING = 1;
    localparam int SWEEP_BOTH = 2;

    int sweep_step = 1;

    task automatic ring_release_and_resend(int written);
        @(negedge ring_clk);
        end_ring_reset();
        ring_expect(TOP, 1'b1, CONTROL, written, CODE_DONE, written, 1'b1);
    endtask

    // A write with a reset of the given kind asserted offset core cycles
    // after the frame's first byte, for every offset from 0 to the end of an
    // undisturbed transfer. At node 0 the write goes to CONTROL. At a
    // partition node, where only a core reset is swept, it clears STATUS.
    task automatic sweep_resets(int kind, int node = TOP);
        longint     start;
        int         span;
        int         address;
        int         written;
        int         done_value;
        int         value;
        int         steps;
        logic [7:0] response [4];
        bit         received;

        address = (node == TOP) ? CONTROL : PART_STATUS;

        // The handshake lies between the frame's last byte reaching the node
        // and the extra time a core register takes over the ring's ID. A
        // frame passes nine nodes, so each hop to a partition node adds at
        // most a ninth of the ID read's time.
        @(negedge ring_clk);
        start = cycle;
        ring_expect(node, 1'b0, ID, 0, CODE_DONE, (node == TOP) ? 8'h50 : 8'hA0, 1'b1);
        span = -int'(cycle - start) + node * int'(cycle - start) / (ANTENNAS + 1);
        @(negedge ring_clk);
        start = cycle;
        if (node == TOP)
            ring_expect(node, 1'b1, address, 8'h0F, CODE_DONE, 8'h0F, 1'b1);
        else
            ring_expect(node, 1'b1, address, 8'h03, CODE_DONE, 8'h00, 1'b1);
        span += int'(cycle - start) + int'(6 * 10.0 / core_period_ns);
        steps = 0;
        for (int offset = 0; offset < span; offset += sweep_step) begin
            if (node != TOP)
                written = 8'h03;
            else
                written = (kind == SWEEP_RING) ? 8'h0F : 8'h10 + steps % 15;
            done_value = (node == TOP) ? written : 8'h00;
            steps++;
            fork
                begin
                    @(negedge ring_clk);
                    ring_access(node, 1'b1, address, written, response, received, 1'b1);
                end
                begin
                    @(negedge ring_clk);
                    @(negedge core_clk);
                    wait_cycles(offset);
                    case (kind)
                        SWEEP_CORE: core_reset();
                        SWEEP_RING: begin
                            begin_ring_reset();
                            repeat (4) @(posedge ring_clk);
                            ring_release_and_resend(written);
                        end
                        default: begin
                            both_resets_core_side();
                            ring_release_and_resend(written);
                        end
                    endcase
                end
            join

            // A core reset alone leaves the ring running
            if (kind == SWEEP_CORE) begin
                check(received, $sformatf("core reset %0d cycles into a transfer to node %0d: frame lost",
                                          offset, node));
                if (received) begin
                    check(response[0] == 8'h80 && (response[3] == CODE_DONE || response[3] == CODE_RESET),
                          $sformatf("core reset %0d cycles into a transfer to node %0d: response %02h %02h %02h %02h",
                                    offset, node, response[0], response[1], response[2], response[3]));
                    if (response[3] == CODE_DONE)
                        check(response[2] == 8'(done_value),
                              $sformatf("core reset %0d cycles into a transfer to node %0d: value %02h, expected %02h",
                                        offset, node, response[2], done_value));
                end
            end
            ring_read_value(node, address, value);
            if (node != TOP)
                check(value == 8'h00,
                      $sformatf("core reset %0d cycles into a transfer to node %0d: STATUS %02h after",
                                offset, node, value));
            else if (kind == SWEEP_CORE && received && response[3] == CODE_DONE)
                check(value == 8'h0F || value == written,
                      $sformatf("core reset %0d cycles into a transfer: CONTROL %02h after", offset, value));
            else if (kind == SWEEP_CORE)
                check(value == 8'h0F,
                      $sformatf("core reset %0d cycles into a transfer: CONTROL %02h after code 2", offset, value));
            else
                check(value == written,
                      $sformatf("reset %0d cycles into a transfer: CONTROL %02h after the frame was sent again",
                                offset, value));
        end
        $display("%s: %0d resets over the first %0d cycles of a transfer to node %0d", test_name, steps, span, node);
    endtask

    // =========================================================================
    // Runs
    // =========================================================================

    // Resets, the eta set and the first update, all from the first cycle
    task automatic start_with_update(int mode = HELD);
        fork
            start_ring();
            begin
                start_core();
                fork
                    send_eta(0);
                    send_update(0, 0, UPDATE_BEATS, mode);
                join
            end
        join
        @(negedge core_clk);
    endtask

    task automatic check_power();
        real ratio;
        for (int k = 0; k < USERS; k++) begin
            ratio = 10.0 * $log10(power_received[k] / power_sent[k]);
            check(ratio > -0.5 && ratio < 0.5,
                  $sformatf("user %0d: power %0.2f dB from eta^2", k, ratio));
        end
    endtask

    // -------------------------------------------------------------------------
    // Sustained workload and figures
    // -------------------------------------------------------------------------

    task automatic run_workload();
        int loop_max;
        int value;

        start_with_update();
        wait_completion();
        ring_read_value(TOP, GAIN_STATE, value);
        check((value & 3) == 2, $sformatf("GAIN_STATE %02h before the first swap", value));
        @(negedge core_clk);
        send_symbol(0, 0, TONES, 1'b1);
        send_update(1, 0, UPDATE_BEATS);
        wait_completion();

        // Two symbols back to back, tones every 8 cycles
        ring_read_value(TOP, GAIN_STATE, value);
        check((value & 3) == 3, $sformatf("GAIN_STATE %02h before the second swap", value));
        loop_max = 0;
        @(negedge core_clk);
        fork
            begin
                ring_read_value(TOP, LOOP_MAX, loop_max);
                ring_expect(TOP, 1'b0, UPDATES, 0, CODE_DONE, 2);
            end
            begin
                measuring = 1'b1;
                send_symbol(1, 0, TONES, 1'b1);
                send_symbol(2, 0, TONES, 1'b1);
                drain_tones();
                measuring = 1'b0;
            end
        join
        check(loop_max > 0, "LOOP_MAX is 0 after an update with a pair");
        check(loop_max <= LOOP_LIMIT, $sformatf("LOOP_MAX %0d cycles, limit %0d", loop_max, LOOP_LIMIT));

        ring_expect(TOP, 1'b0, STATUS, 0, CODE_DONE, 8'h00);
        for (int node = 1; node <= ANTENNAS; node++)
            ring_expect(node, 1'b0, PART_STATUS, 0, CODE_DONE, 8'h00);
        check_reports_done();

        $display("FIGURE tone_cycles %0d", worst_interval);
        $display("FIGURE tone_latency_cycles %0d", worst_latency);
        $display("FIGURE tone_latency_spread_cycles %0d", worst_spread);
        $display("FIGURE group_loop_cycles %0d", loop_max);
    endtask

    // -------------------------------------------------------------------------
    // Updates paused by symbols, back to back
    // -------------------------------------------------------------------------

    task automatic run_update_pause();
        int stop;

        // The engine holds each beat until chan_ready, and a symbol with zero
        // gains pauses the first update.
        fork
            start_ring();
            begin
                start_core();
                fork
                    send_eta(0);
                    send_update(0, 0, UPDATE_BEATS, STEADY);
                    begin
                        wait (chan_sent >= symbol_word(0, 6));
                        @(negedge core_clk);
                        send_symbol(0, 0, TONES, 1'b1);
                    end
                join
            end
        join

        // Back-to-back updates, the third paused in group 45
        stop = update_word(2, 5);
        fork
            begin
                ring_expect(TOP, 1'b0, STATUS, 0, CODE_DONE, 8'h01);
                ring_expect(TOP, 1'b1, STATUS, 8'h01, CODE_DONE, 8'h00);
            end
            begin
                @(negedge core_clk);
                send_update(1, 0, UPDATE_BEATS);
                send_update(2, 0, stop);
                wait_cycles(64);
                symbol_then_resume(1, 2, stop);
            end
        join
        ring_expect(TOP, 1'b0, STATUS, 0, CODE_DONE, 8'h01);
        @(negedge core_clk);
        wait_completion();
        send_symbol(2, 0, TONES, 1'b1);
        drain_tones();
        check_reports_done();
    endtask

    // -------------------------------------------------------------------------
    // Update edges: one cycle before sym_first, 256 cycles before, a waiting set
    // -------------------------------------------------------------------------

    task automatic run_update_edges();
        longint last_edge;
        int     value;

        start_with_update();
        fork
            begin
                send_update(1, 0, UPDATE_BEATS);
                send_symbol(0, 0, TONES, 1'b1);
            end
            begin
                wait (symbols_started == 1);
                ring_read_value(TOP, STATUS, value);
                $display("%s: STATUS %02h after a symbol one cycle behind an update (not judged)", test_name, value);
                ring_expect(TOP, 1'b1, STATUS, 8'h1F, CODE_DONE, 8'h00);
            end
        join
        @(negedge core_clk);
        send_update(2, 0, UPDATE_BEATS);
        last_edge = chan_last_edge;
        send_update(3, 0, update_word(3, 5));
        check(chan_sent == update_word(3, 5) && cycle < last_edge + COMPLETION - 1,
              $sformatf("next update reached beat %0d only %0d cycles after the last", chan_sent, cycle - last_edge));
        wait_until_cycle(last_edge + COMPLETION - 1);
        symbol_then_resume(1, 3, update_word(3, 5));
        ring_expect(TOP, 1'b0, STATUS, 0, CODE_DONE, 8'h01);
        @(negedge core_clk);
        wait_completion();
        drain_tones();

        // That update's set waits while the next ones complete
        waiting_set_steps(4, 2);
        check_reports_done();
    endtask

    // -------------------------------------------------------------------------
    // Restarted updates, eta across sym_first, shift in mid-symbol
    // -------------------------------------------------------------------------

    task automatic run_update_restart();
        start_with_update();
        send_update(1, 0, update_word(1, 5));
        send_update(2, 0, UPDATE_BEATS);
        wait_completion();
        fork
            send_symbol(0, 0, TONES, 1'b1);
            begin
                wait (tones_sent >= 3000);
                send_eta(1, 0, 3);
            end
        join
        send_update(3, 0, update_word(3, 5));
        send_update(4, 0, update_word(4, 5));
        send_update(5, 0, UPDATE_BEATS);
        wait_completion();

        // A formed set waits: cu_in_ready low until sym_first
        cu_stall_from = cycle + 1;
        cu_stall_to = 64'h7FFF_FFFF_FFFF_FFFF;
        fork
            send_symbol(1, 0, TONES, 1'b1);
            begin
                wait (symbols_started == 2);
                cu_stall_to = symbol_first_edge;
                wait_cycles(40);
                send_eta(1, 4, 8);
            end
            begin
                wait (tones_sent >= symbol_word(1, 6));
                ring_expect(TOP, 1'b1, CONTROL, 13, CODE_DONE, 13);
            end
        join
        send_symbol(2, 0, symbol_word(2, 2), 1'b1);
        drain_tones();
        check_reports_done();
    endtask

    // -------------------------------------------------------------------------
    // Gains: 42 dB spread, near-singular Gram, silent pair member, no pair
    // -------------------------------------------------------------------------

    task automatic run_gains();
        int value;

        start_with_update();
        send_update(1, 0, UPDATE_BEATS);
        wait_completion();
        no_saturation = 1'b1;
        send_symbol(0, 0, TONES, 1'b1);
        drain_tones();
        no_saturation = 1'b0;
        check_power();

        send_update(2, 0, UPDATE_BEATS);
        wait_completion();
        send_symbol(1, 0, TONES, 1'b1);
        send_update(3, 0, UPDATE_BEATS);
        send_update(4, 0, UPDATE_BEATS);
        wait_completion();
        ring_read_value(TOP, GAIN_STATE, value);
        check((value & 3) == 3, $sformatf("GAIN_STATE %02h with a set waiting", value));
        @(negedge core_clk);
        send_symbol(2, 0, symbol_word(2, 2), 1'b1);
        drain_tones();
        check_reports_done();
    endtask

    // -------------------------------------------------------------------------
    // Framing errors, dropped report, ring frames and codes
    // -------------------------------------------------------------------------

    task automatic run_framing();
        int value;

        cu_out_ready = 1'b0;
        fork
            start_ring();
            begin
                start_core();
                fork
                    begin
                        send_cu_word(32'h1234_5678);
                        send_eta(0);
                    end
                    begin
                        send_update(0, 0, UPDATE_BEATS, HELD);
                        send_stray_channel(16);
                        send_update(1, 0, UPDATE_BEATS);
                    end
                join
            end
        join
        @(negedge core_clk);
        wait_completion();

        // The first report waits, the second is dropped
        check(cu_out_valid === 1'b1 && cu_out_data[31:24] == 8'hE1, "first energy report not offered");
        ring_expect(TOP, 1'b0, STATUS, 0, CODE_DONE, 8'h1C);
        @(negedge core_clk);
        cu_out_ready = 1'b1;
        ring_expect(TOP, 1'b0, UPDATES, 0, CODE_DONE, 2);
        ring_expect(TOP, 1'b1, STATUS, 8'h1C, CODE_DONE, 8'h00);

        // sym_first on beat 3 of tone 100, then a beat after tone 3,275
        @(negedge core_clk);
        send_symbol(0, 0, symbol_word(0, 2), 1'b1, symbol_word(0, 6));
        ring_expect(TOP, 1'b0, STATUS, 0, CODE_DONE, 8'h02);
        ring_expect(TOP, 1'b1, STATUS, 8'h02, CODE_DONE, 8'h00);
        @(negedge core_clk);
        send_symbol(1, 0, TONES, 1'b1, -1, 1'b1);
        send_stray_beats(PAIRS);
        drain_tones();
        ring_expect(TOP, 1'b0, STATUS, 0, CODE_DONE, 8'h02);
        ring_expect(TOP, 1'b1, STATUS, 8'h02, CODE_DONE, 8'h00);
        ring_read_value(TOP, GAIN_STATE, value);
        check((value & 3) == 1, $sformatf("GAIN_STATE %02h with gains live", value));

        // Node kinds, hops beyond node 8, done frames, unknown registers
        ring_expect(TOP, 1'b0, ID, 0, CODE_DONE, 8'h50);
        for (int node = 1; node <= ANTENNAS; node++)
            ring_expect(node, 1'b0, ID, 0, CODE_DONE, 8'hA0);
        check_passing_frame(8'd9, 8'h01, 8'h5A, 8'h00, 8'd0);
        check_passing_frame(8'd12, 8'h81, 8'h33, 8'h00, 8'd3);
        check_passing_frame(8'd127, 8'h02, 8'h00, 8'h00, 8'd118);
        check_passing_frame(8'h85, 8'h01, 8'h77, 8'h01, 8'h85);
        ring_expect(TOP, 1'b0, 8'h06, 0, CODE_REGISTER);
        ring_expect(TOP, 1'b1, 8'h7F, 8'h55, CODE_REGISTER);
        for (int node = 1; node <= ANTENNAS; node++)
            ring_expect(node, node % 2, 8'h01 + node, 0, CODE_REGISTER);
        ring_expect(TOP, 1'b1, LOOP_MAX, 8'hFF, CODE_DONE, 8'h00);
        ring_expect(TOP, 1'b0, LOOP_MAX, 0, CODE_DONE, 8'h00);

        // Accesses during a long core reset
        @(negedge core_clk);
        begin_core_reset();
        ring_expect(TOP, 1'b0, CONTROL, 0, CODE_RESET);
        ring_expect(TOP, 1'b0, ID, 0, CODE_DONE, 8'h50);
        for (int node = 1; node <= ANTENNAS; node++) begin
            ring_expect(node, 1'b0, PART_STATUS, 0, CODE_RESET);
            ring_expect(node, 1'b0, ID, 0, CODE_DONE, 8'hA0);
        end
        @(negedge core_clk);
        end_core_reset();
        ring_expect(TOP, 1'b0, GAIN_STATE, 0, CODE_DONE, 8'h00);
        ring_expect(TOP, 1'b0, UPDATES, 0, CODE_DONE, 8'h00);
        ring_expect(TOP, 1'b0, CONTROL, 0, CODE_DONE, 8'h0F);
        check_reports_done();
    endtask

    // A frame that addresses no node, or is done, leaves with the given hop
    task automatic check_passing_frame(logic [7:0] b0, b1, b2, b3, logic [7:0] hop_out);
        logic [7:0] response [4];
        bit         received;
        ring_frame(b0, b1, b2, b3, response, received, 1'b0, 1'b1);
        check(received && response[0] == hop_out && response[1] == b1 && response[2] == b2 && response[3] == b3,
              $sformatf("frame %02h %02h %02h %02h came out as %02h %02h %02h %02h (received %0d)",
                        b0, b1, b2, b3, response[0], response[1], response[2], response[3], received));
    endtask

    // -------------------------------------------------------------------------
    // Core reset alone, in an update and in a symbol
    // -------------------------------------------------------------------------

    task automatic run_reset_core();
        logic [7:0] response [4];
        bit         received;
        int         value;

        start_with_update();

        // Reset at beat 4,000, with a header waiting and a frame in flight
        wait_completion();
        fork
            send_eta(1);
            begin
                wait (chan_sent >= update_word(1, 5) - 40);
                ring_access(TOP, 1'b1, CONTROL, 8'h0F, response, received);
                check(received && (response[3] == CODE_DONE || response[3] == CODE_RESET),
                      $sformatf("frame across a core reset: received %0d code %0d", received, response[3]));
            end
        join_none
        send_update(1, 0, update_word(1, 5));
        core_reset();

        // First cycle: stray symbol beats, a new header, and an update's
        // worth of beats without chan_first, which must not complete
        fork
            send_stray_beats(8 * PAIRS);
            begin
                send_update(1, update_word(1, 5), UPDATE_BEATS, HELD, 1'b0);
                send_update(1, 0, update_word(1, 5), PROMPT, 1'b0);
            end
            send_eta(1);
        join
        wait_completion();
        ring_read_value(TOP, GAIN_STATE, value);
        check((value & 8'h0B) == 0, $sformatf("GAIN_STATE %02h after beats without chan_first", value));
        ring_expect(TOP, 1'b0, UPDATES, 0, CODE_DONE, 0);
        @(negedge core_clk);
        send_update(2, 0, UPDATE_BEATS);
        wait_completion();

        // Reset in tone 1,500 of a symbol that paused an update
        send_update(3, 0, update_word(3, 5));
        wait_cycles(64);
        fork
            begin
                wait_chan_ready_low();
                send_update(3, update_word(3, 5), UPDATE_BEATS, PROMPT, 1'b0);
            end
            begin
                wait (tones_sent >= 100);
                send_eta(2, 0, 3);
            end
            begin
                wait (tones_sent >= symbol_word(0, 2) - 10);
                ring_access(4, 1'b1, PART_STATUS, 8'h00, response, received);
                check(received && (response[3] == CODE_DONE || response[3] == CODE_RESET),
                      $sformatf("frame across a core reset: received %0d code %0d", received, response[3]));
            end
        join_none
        send_symbol(0, 0, symbol_word(0, 2), 1'b1);
        core_reset();

        // First cycle: sym_first, chan_first and a header
        fork
            send_symbol(1, 0, TONES, 1'b1);
            send_update(4, 0, UPDATE_BEATS, HELD);
            send_eta(2);
        join
        wait_completion();
        send_symbol(2, 0, symbol_word(2, 2), 1'b1);
        drain_tones();
        check_reports_done();
    endtask

    // -------------------------------------------------------------------------
    // Ring reset alone, swept over a transfer, while a symbol runs
    // -------------------------------------------------------------------------

    task automatic run_reset_ring();
        start_with_update();
        send_update(1, 0, UPDATE_BEATS);
        wait_completion();
        fork
            send_symbol(0, 0, TONES, 1'b1);
            sweep_resets(SWEEP_RING);
        join
        drain_tones();
        check_reports_done();
    endtask

    // -------------------------------------------------------------------------
    // Both resets in mid-traffic, core and both swept over a transfer
    // -------------------------------------------------------------------------

    task automatic run_reset_sweep();
        logic [7:0] response [4];
        bit         received;

        start_with_update();
        wait_completion();
        fork
            begin
                wait (tones_sent >= 100);
                send_eta(1, 0, 3);
            end
            begin
                wait (tones_sent >= symbol_word(0, 2) - 10);
                ring_access(TOP, 1'b0, ID, 0, response, received);
            end
        join_none
        send_symbol(0, 0, symbol_word(0, 2), 1'b1);

        // Both resets together, each side's accesses in its first cycle
        fork
            begin
                both_resets_core_side();
                fork
                    send_stray_beats(4 * PAIRS);
                    send_update(1, 0, UPDATE_BEATS, HELD);
                    send_eta(1);
                join
            end
            begin
                wait (core_rst_n === 1'b0);
                wait (core_rst_n === 1'b1);
                both_resets_ring_side();
                ring_expect(TOP, 1'b0, CONTROL, 0, CODE_DONE, 8'h0F, 1'b1);
            end
        join
        wait_completion();
        send_symbol(1, 0, symbol_word(1, 2), 1'b1);
        drain_tones();
        check_reports_done();

        sweep_resets(SWEEP_CORE);
        sweep_resets(SWEEP_BOTH);

        // Partition registers at both ends of the row
        sweep_resets(SWEEP_CORE, 1);
        sweep_resets(SWEEP_CORE, ANTENNAS);
    endtask

    // -------------------------------------------------------------------------
    // Seventeen updates with gaps, the first before any eta set
    // -------------------------------------------------------------------------

    // A short symbol, ended by a framing error on its last tone
    task automatic short_symbol(int index);
        send_symbol(index, 0, symbol_word(index, 2), 1'b1, symbol_word(index, 2) - 1);
    endtask

    task automatic run_update_series();
        int value;
        int symbol;
        int eta;

        fork
            start_ring();
            begin
                start_core();
                send_update(0, 0, UPDATE_BEATS, GAPPED);
            end
        join
        @(negedge core_clk);
        wait_completion();

        // No eta set yet, so no set is formed
        ring_read_value(TOP, GAIN_STATE, value);
        check(value == 8'h08, $sformatf("GAIN_STATE %02h after an update without eta", value));
        @(negedge core_clk);
        short_symbol(0);
        send_eta(0);
        wait_cycles(40);
        ring_read_value(TOP, GAIN_STATE, value);
        check(value == 8'h0E, $sformatf("GAIN_STATE %02h after the first eta set", value));
        @(negedge core_clk);
        short_symbol(1);

        // A set from every update, a new eta set after every fourth
        symbol = 2;
        eta = 1;
        for (int index = 1; index < case_words[2]; index++) begin
            send_update(index, 0, UPDATE_BEATS, GAPPED);
            wait_completion();
            short_symbol(symbol);
            symbol++;
            if (index % 4 == 2) begin
                send_eta(eta);
                eta++;
            end
        end
        ring_expect(TOP, 1'b0, UPDATES, 0, CODE_DONE, case_words[2]);
        check_reports_done();
    endtask

    // -------------------------------------------------------------------------
    // ZF row arrival at each partition
    // -------------------------------------------------------------------------

    // A tone start whose only ZF read is that of beat 0. A sym_first on beat
    // 3 ends it as a framing error, so it gives no sample.
    task automatic send_zf_read();
        for (int beat = 0; beat < 4; beat++) begin
            sym_valid = 1'b1;
            sym_first = (beat == 0 || beat == 3);
            sym_data = '0;
            @(negedge core_clk);
        end
        sym_valid = 1'b0;
        sym_first = 1'b0;
    endtask

    // Each step sends the update's next group alone and starts a single ZF
    // read offset cycles after its last beat. A partition sets STATUS bit 1
    // only at the offset at which that read meets the group's ZF write, which
    // every partition makes a fixed time after its column-b beat. LOOP_MAX
    // counts one cycle of return wire, the fewest that any partition can
    // take, so a partition that flags later than the earliest closes its
    // loop as many cycles later.
    task automatic measure_zf_arrival(int index);
        int found;
        int group;
        int value;
        int earliest;
        int loop_max;

        // STATUS and LOOP_MAX cleared
        ring_expect(TOP, 1'b1, STATUS, 8'h1F, CODE_DONE, 8'h00);
        ring_expect(TOP, 1'b1, LOOP_MAX, 0, CODE_DONE, 8'h00);

        // One offset a group, until every partition has flagged
        @(negedge core_clk);
        found = 0;
        group = 0;
        for (int offset = 1; offset <= GROUP_BEATS && found < ANTENNAS; offset++) begin
            send_update(index, GROUP_BEATS * group, GROUP_BEATS * (group + 1));
            wait_until_cycle(chan_last_edge + offset - 1);
            send_zf_read();
            for (int node = 1; node <= ANTENNAS; node++) begin
                if (port_zf_offset[node - 1] >= 0)
                    continue;
                ring_read_value(node, PART_STATUS, value);
                if (value[1]) begin
                    port_zf_offset[node - 1] = offset;
                    found++;
                end
            end
            group++;
            @(negedge core_clk);
        end
        send_update(index, GROUP_BEATS * group, UPDATE_BEATS);
        wait_completion();
        ring_read_value(TOP, LOOP_MAX, loop_max);

        // Offsets the same at all eight, loops from the earliest
        earliest = GROUP_BEATS;
        for (int p = 0; p < ANTENNAS; p++) begin
            check(port_zf_offset[p] >= 0,
                  $sformatf("partition %0d: no ZF write met a read within %0d cycles of a group's last beat", p, GROUP_BEATS));
            check(port_zf_offset[p] == port_zf_offset[0],
                  $sformatf("partition %0d: ZF write met the read at offset %0d, partition 0 at %0d", p,
                            port_zf_offset[p], port_zf_offset[0]));
            if (port_zf_offset[p] >= 0 && port_zf_offset[p] < earliest)
                earliest = port_zf_offset[p];
        end
        check(loop_max > 0, "LOOP_MAX is 0 after an update with a pair");
        for (int p = 0; p < ANTENNAS; p++)
            if (port_zf_offset[p] >= 0)
                port_loop[p] = loop_max + port_zf_offset[p] - earliest;
        $display("%s: a ZF read started %0d cycles after a group's last beat met its ZF write (%0d groups), LOOP_MAX %0d",
                 test_name, earliest, group, loop_max);

        // Every tone start paused the update and ended in a framing error
        ring_expect(TOP, 1'b0, STATUS, 0, CODE_DONE, 8'h03);
        ring_expect(TOP, 1'b1, STATUS, 8'h03, CODE_DONE, 8'h00);
        for (int node = 1; node <= ANTENNAS; node++)
            ring_expect(node, 1'b1, PART_STATUS, 8'h03, CODE_DONE, 8'h00);
    endtask

    // -------------------------------------------------------------------------
    // Channel writes held by reads in every partition, restart behind them
    // -------------------------------------------------------------------------

    task automatic run_write_wait();
        int value;

        start_with_update();
        wait_completion();

        // The short symbols read memory 0, where the beats in flight go
        chan_sent = 0;
        fork
            send_update(1, 0, UPDATE_BEATS);
            for (int symbol = 0; symbol < ANTENNAS; symbol++) begin
                wait (chan_sent >= symbol_word(symbol, 6));
                @(negedge core_clk);
                short_symbol(symbol);
            end
        join
        wait_completion();
        for (int node = 1; node <= ANTENNAS; node++) begin
            ring_read_value(node, PART_STATUS, value);
            check(value[0], $sformatf("partition %0d: no channel write held, STATUS %02h", node - 1, value));
            ring_expect(node, 1'b1, PART_STATUS, 8'h00, CODE_DONE, value);
            ring_expect(node, 1'b1, PART_STATUS, 8'h03, CODE_DONE, 8'h00);
        end

        // The rows that waited, groups 2 to 9
        @(negedge core_clk);
        short_symbol(ANTENNAS);

        // The restarting beat comes with a symbol, so the beats before it
        // are still held when it reaches the head of the port buffer
        chan_sent = 0;
        fork
            begin
                send_update(2, 0, update_word(2, 5));
                send_update(3, 0, UPDATE_BEATS);
            end
            begin
                wait (chan_sent >= symbol_word(ANTENNAS + 1, 6));
                @(negedge core_clk);
                short_symbol(ANTENNAS + 1);
            end
        join
        wait_completion();

        // Values of -1.0, with the output shift raised to keep them unsaturated
        ring_expect(TOP, 1'b1, CONTROL, 17, CODE_DONE, 17);
        @(negedge core_clk);
        send_symbol(ANTENNAS + 2, 0, symbol_word(ANTENNAS + 2, 2), 1'b1);
        drain_tones();

        // A framing error ends that symbol, so that the next update can start
        send_stray_beats(4, 1'b1);
        for (int node = 1; node <= ANTENNAS; node++)
            ring_expect(node, 1'b1, PART_STATUS, 8'h03, CODE_DONE, 8'h00);

        // A ZF row is written a fixed time after its group's last beat, and
        // the ZF memory is read at beat 0 of every tone. Of eight symbols
        // started 0 to 7 cycles after a group's last beat, one therefore
        // holds that group's ZF write. The beats in flight go to channel
        // memory 1 and the symbols read memory 0, so no channel write waits.
        @(negedge core_clk);
        chan_sent = 0;
        fork
            send_update(4, 0, UPDATE_BEATS);
            for (int step = 0; step < PAIRS; step++) begin
                wait (chan_sent >= symbol_word(ANTENNAS + 3 + step, 6));
                wait_cycles(step);
                short_symbol(ANTENNAS + 3 + step);
            end
        join
        wait_completion();
        for (int node = 1; node <= ANTENNAS; node++) begin
            ring_expect(node, 1'b0, PART_STATUS, 0, CODE_DONE, 8'h02);
            ring_expect(node, 1'b1, PART_STATUS, 8'h02, CODE_DONE, 8'h00);
            ring_expect(node, 1'b0, PART_STATUS, 0, CODE_DONE, 8'h00);
        end

        // One group at a time, a single ZF read after each
        @(negedge core_clk);
        measure_zf_arrival(5);
        check_reports_done();
    endtask

    // -------------------------------------------------------------------------
    // Eta sets completed while the nu values of an update are formed
    // -------------------------------------------------------------------------

    // Samples of a window symbol that equal those of one of its candidate sets
    function automatic int set_matches(int index, int set);
        int checked;
        int base;
        int count;

        checked = symbol_word(index, 3);
        base = sample_base(index) + set * ANTENNAS * checked;
        count = 0;
        for (int i = 0; i < ANTENNAS * checked; i++)
            if (captured[i] === case_words[base + i])
                count++;
        return count;
    endfunction

    // The candidate set, in the symbol's sample blocks, that its captured
    // samples match, or -1 for none
    function automatic int live_set(int index);
        for (int set = 0; set < symbol_word(index, 7); set++)
            if (set_matches(index, set) == ANTENNAS * symbol_word(index, 3))
                return set;
        return -1;
    endfunction

    // Each step completes an eta set at its own offset from an update's last
    // beat and sends sym_first SWAP_DELAY cycles later, long enough for a set
    // formed from that eta set to be waiting. The symbol may show the set that
    // was live (A), the new eta set with the previous update (B) or with this
    // update (C), and never a set that mixes two updates. A symbol well after
    // completion then shows C.
    //
    // In a step marked SECOND_SET a second eta set follows at once, and the
    // symbol may also show it with either update (D, E). A set still being
    // formed from the first must be stopped when the energies are requested,
    // so a set with eta from both never waits.
    localparam int SECOND_SET = 256;

    // The first GAIN_STATE read of a step starts this many beats before the
    // update's last beat, so that its access is made while the update
    // completes. The second follows it, while the completed set waits.
    localparam int  READ_LEAD      = 12;
    localparam real RING_PERIOD_NS = 10.0;

    // Names of the candidate sets, in the order of the sample blocks
    function automatic string set_name(int set, int first_eta, int second_eta);
        case (set)
            0:       return "A (live set)";
            1:       return $sformatf("B (eta set %0d, previous update)", first_eta);
            2:       return $sformatf("C (eta set %0d, this update)", first_eta);
            3:       return $sformatf("D (eta set %0d, previous update)", second_eta);
            4:       return $sformatf("E (eta set %0d, this update)", second_eta);
            default: return "no whole set";
        endcase
    endfunction

    function automatic string set_summary(int index, int first_eta, int second_eta);
        string text;
        int    block;

        block = ANTENNAS * symbol_word(index, 3);
        text = $sformatf("port 0 tone 0 %08h", captured[0]);
        for (int set = 0; set < symbol_word(index, 7); set++)
            text = {text, $sformatf("; %s %08h, %0d of %0d samples equal", set_name(set, first_eta, second_eta),
                                    case_words[sample_base(index) + set * block], set_matches(index, set), block)};
        return text;
    endfunction

    // Edge n as an offset from the update's last beat
    function automatic string relative(longint n, longint last_beat);
        if (n >= last_beat)
            return $sformatf("L+%0d", n - last_beat);
        return $sformatf("L-%0d", last_beat - n);
    endfunction

    function automatic bit ready_known(longint n);
        return n >= ready_from && n - ready_from < ready_seen.size();
    endfunction

    function automatic string ready_text(longint first, longint last);
        string text;
        text = "";
        for (longint n = first; n <= last; n++)
            text = {text, ready_known(n) ? $sformatf("%b", ready_seen[n - ready_from]) : "-"};
        return text;
    endfunction

    // cu_in_ready is low exactly while a formed set waits. The interface
    // gives no count of edges from sym_first to cu_in_ready, so the bench
    // takes one set register between the port register and the output
    // register: for a sym_first taken at edge E, edge E + 2 still shows
    // whether a set waited and edge E + 3 the state after a swap.
    //
    // Up to edge L + 1 (L the update's last beat) and from the next symbol's
    // E + 3 on, no set can be formed, so every edge there must be high.
    // Between them the forming time is free, but each fall needs a set to be
    // formed (one for each eta set and one at the update's completion), and
    // a rise needs a swap or the completion, which replaces a waiting set.
    int ready_edges = 0;

    function automatic void judge_ready(string where, longint last_beat, longint eta_edge,
                                        longint window_edge, longint next_edge, int chosen,
                                        string shown, int eta_sets, longint last_eta_edge);
        longint n;
        logic   now;
        logic   previous;
        bit     fixed;
        logic   expected;
        int     wrong;
        int     rises;
        int     falls;
        string  rise_edges;
        string  fall_edges;
        string  reason;
        string  first_wrong;
        string  timeline;

        timeline = $sformatf("last beat at edge %0d, eta set at %s, sym_first at %s and %s", last_beat,
                             relative(eta_edge, last_beat), relative(window_edge, last_beat),
                             relative(next_edge, last_beat));
        check(last_eta_edge < next_edge,
              $sformatf("%s: the last eta set completed at %s, after the next sym_first (%s)", where,
                        relative(last_eta_edge, last_beat), timeline));

        wrong = 0;
        rises = 0;
        falls = 0;
        rise_edges = "";
        fall_edges = "";
        first_wrong = "";
        for (int i = 0; i < ready_seen.size(); i++) begin
            n = ready_from + i;
            now = ready_seen[i];
            previous = (i == 0) ? 1'b1 : ready_seen[i - 1];

            // Edges that the interface fixes
            fixed = 1'b1;
            expected = 1'b1;
            if (n <= last_beat + 1)
                reason = "no set is formed between the last swap and the update's last beat";
            else if (n >= next_edge + 3)
                reason = "the next symbol swapped in the set of this update";
            else if (n == window_edge + 2 && chosen == 0)
                reason = {"the window symbol shows ", shown, ", so no set waited at its sym_first"};
            else if (n == window_edge + 2 && chosen > 0) begin
                expected = 1'b0;
                reason = {"the window symbol shows ", shown, ", so that set waited at its sym_first"};
            end
            else if (n == window_edge + 3 && chosen > 0)
                reason = {"the window symbol swapped in ", shown};
            else if (n == next_edge + 2) begin
                expected = 1'b0;
                reason = "the set of this update waits for the next sym_first";
            end
            else
                fixed = 1'b0;

            if (fixed) begin
                checks++;
                if (now !== expected) begin
                    wrong++;
                    if (wrong == 1)
                        first_wrong = $sformatf("cu_in_ready %b at edge %s, expected %b because %s (%s to %s: %s)",
                                                now, relative(n, last_beat), expected, reason,
                                                relative(n - 4, last_beat), relative(n + 4, last_beat),
                                                ready_text(n - 4, n + 4));
                end
            end

            // Rises and falls between the last beat and the next swap
            if (n >= last_beat + 2 && n <= next_edge + 2) begin
                if (now === 1'b1 && previous === 1'b0 && !(n == window_edge + 3 && chosen > 0)) begin
                    rises++;
                    rise_edges = {rise_edges, " ", relative(n, last_beat)};
                end
                if (now === 1'b0 && previous === 1'b1) begin
                    falls++;
                    fall_edges = {fall_edges, " ", relative(n, last_beat)};
                end
            end
        end
        ready_edges += ready_seen.size();

        if (wrong > 0)
            fail($sformatf("%s: %s; %0d edges wrong in all (%s)", where, first_wrong, wrong, timeline));
        check(rises <= 1,
              $sformatf("%s: cu_in_ready rose at%s, but apart from a swap's edge E + 3 only the update's completion can replace a waiting set (%s)",
                        where, rise_edges, timeline));
        check(falls <= eta_sets + 1,
              $sformatf("%s: cu_in_ready fell at%s, but %0d eta sets and one update form at most %0d sets (%s)",
                        where, fall_edges, eta_sets, eta_sets + 1, timeline));
    endfunction

    // A GAIN_STATE read, with the edges between which its access was made.
    // The access follows the frame's first byte, and the response still has
    // to pass the eight partition nodes, at least one ring cycle each.
    task automatic read_gain_state(output int value, output longint first, output longint last);
        first = cycle;
        ring_read_value(TOP, GAIN_STATE, value);
        last = cycle - longint'($floor(ANTENNAS * RING_PERIOD_NS / core_period_ns));
    endtask

    // Bits 0, 2 and 3 stay set from the first swap on. Bit 1 must agree with
    // cu_in_ready two edges after the access, wherever in its span that was
    // made. Where cu_in_ready changed in the span, either value passes.
    int exact_reads = 0;

    function automatic void judge_gain_state(string where, string when, int value, longint first,
                                             longint last, longint last_beat);
        bit    seen_high;
        bit    seen_low;
        string says;

        seen_high = 1'b0;
        seen_low = 1'b0;
        for (longint n = first + 2; n <= last + 2; n++) begin
            if (!ready_known(n) || ready_seen[n - ready_from] !== 1'b0)
                seen_high = 1'b1;
            if (!ready_known(n) || ready_seen[n - ready_from] !== 1'b1)
                seen_low = 1'b1;
        end
        says = "no set waits";
        if (value[1])
            says = "a set waits";

        check(value[7:4] == 4'h0 && value[3] && value[2] && value[0],
              $sformatf("%s: GAIN_STATE %02h %s, expected 0D or 0F (gains live, eta set received, update completed)",
                        where, value, when));
        if (seen_high != seen_low) begin
            exact_reads++;
            check(value[1] == seen_low,
                  $sformatf("%s: GAIN_STATE %02h %s says %s, but cu_in_ready was %b at every edge from %s to %s",
                            where, value, when, says, seen_high,
                            relative(first + 2, last_beat), relative(last + 2, last_beat)));
        end
    endfunction

    task automatic run_eta_window();
        int     steps;
        int     window;
        int     chosen;
        int     offset;
        int     event_word;
        int     pairs;
        int     first_eta;
        int     second_eta;
        int     window_value;
        int     waiting_value;
        longint last_beat;
        longint eta_edge;
        longint window_edge;
        longint next_edge;
        longint last_eta_edge;
        longint window_first;
        longint window_last;
        longint waiting_first;
        longint waiting_last;
        string  where;
        string  shown;
        string  outcome;
        string  paired;

        start_with_update();
        wait_completion();
        short_symbol(0);
        drain_tones();

        steps = (int'(case_words[6]) - 1) / 2;
        outcome = "";
        paired = "";
        pairs = 0;
        for (int step = 1; step <= steps; step++) begin
            window = 2 * step - 1;
            event_word = symbol_word(window, 6);
            if (event_word >= SECOND_SET) begin
                pairs++;
                first_eta = (pairs + 1) % 3;
                second_eta = pairs % 3;
            end
            else begin
                first_eta = step % 2;
                second_eta = -1;
            end

            // cu_in_ready at every edge of the step
            ready_seen.delete();
            ready_from = cycle + 1;
            ready_watch = 1'b1;
            chan_sent = 0;

            fork
                begin
                    // First eta set completed at the step's offset
                    fork
                        send_update(1 + (step - 1) % 2, 0, UPDATE_BEATS);
                        send_eta(first_eta, 0, 7);
                    join
                    last_beat = chan_last_edge;
                    wait_until_cycle(last_beat + event_word % SECOND_SET - 1);
                    send_eta(first_eta, 8, 8);
                    eta_edge = eta_done_edge;
                    offset = int'(cycle - last_beat);

                    // Window symbol, with the second eta set sent meanwhile
                    for (int i = 0; i < ANTENNAS * TONES; i++)
                        captured[i] = 32'hxxxx_xxxx;
                    fork
                        if (second_eta >= 0)
                            send_eta(second_eta);
                        begin
                            wait_cycles(SWAP_DELAY - 1);
                            short_symbol(window);
                            window_edge = symbol_first_edge;
                        end
                    join
                    last_eta_edge = eta_done_edge;
                    drain_tones();
                end

                // GAIN_STATE as the update completes, then with its set waiting
                begin
                    wait (chan_sent >= UPDATE_BEATS - READ_LEAD);
                    read_gain_state(window_value, window_first, window_last);
                    read_gain_state(waiting_value, waiting_first, waiting_last);
                end
            join

            // The ring reads end on a ring edge, so drive again from a core negedge
            @(negedge core_clk);

            // Whole set
            where = $sformatf("step %0d, eta set %0d cycles after the last beat", step, offset);
            if (second_eta >= 0)
                where = {where, " and a second behind it"};
            where = {where, $sformatf(", symbol %0d", window)};
            chosen = live_set(window);
            shown = set_name(chosen, first_eta, second_eta);
            check(chosen >= 0, {where, ": no whole set; ", set_summary(window, first_eta, second_eta)});
            if (second_eta >= 0)
                paired = {paired, $sformatf(" %0d:%c", offset, (chosen < 0) ? 8'h3F : 8'(8'h41 + chosen))};
            else
                outcome = {outcome, $sformatf(" %0d:%c", offset, (chosen < 0) ? 8'h3F : 8'(8'h41 + chosen))};

            // The window symbol came after the last beat, so allow twice the bound
            wait_until_cycle(last_beat + 2 * COMPLETION);
            short_symbol(window + 1);
            next_edge = symbol_first_edge;
            drain_tones();
            ready_watch = 1'b0;

            // cu_in_ready at every edge, GAIN_STATE against it
            judge_ready(where, last_beat, eta_edge, window_edge, next_edge, chosen, shown,
                        (second_eta >= 0) ? 2 : 1, last_eta_edge);
            judge_gain_state(where, "as the update completed", window_value, window_first, window_last, last_beat);
            judge_gain_state(where, "before the next sym_first", waiting_value, waiting_first, waiting_last,
                             last_beat);
        end
        $display("%s: live set by eta offset:%s", test_name, outcome);
        $display("%s: live set by eta offset, two eta sets:%s", test_name, paired);
        $display("%s: cu_in_ready judged at %0d edges, GAIN_STATE read %0d times, %0d of them against cu_in_ready",
                 test_name, ready_edges, 2 * steps, exact_reads);

        // The window symbols start after the update's last ZF row is written,
        // so no write may have waited for their reads.
        for (int node = 1; node <= ANTENNAS; node++)
            ring_expect(node, 1'b0, PART_STATUS, 0, CODE_DONE, 8'h00);
        check_reports_done();
    endtask

    // -------------------------------------------------------------------------
    // A waiting set as a second update completes
    // -------------------------------------------------------------------------

    // Candidate sets of a window symbol, in the order of its sample blocks
    localparam int SET_LIVE    = 0;
    localparam int SET_WAITING = 1;
    localparam int SET_NEXT    = 2;

    function automatic string waiting_set_name(int set);
        case (set)
            SET_LIVE:    return "A (live set)";
            SET_WAITING: return "B (waiting set)";
            SET_NEXT:    return "C (second update's set)";
            default:     return "no whole set";
        endcase
    endfunction

    // cu_in_ready at every edge of a step, from a GAIN_STATE read that found
    // B waiting. A set waits up to the window swap, so every edge up to the
    // window symbol's E + 2 is low. After a swap of B, C must be formed and
    // wait for the next sym_first: cu_in_ready may rise at E + 3 only, and
    // once low it stays low up to the next symbol's E + 2. After a swap of C,
    // and after the next symbol, no set waits.
    function automatic void judge_waiting(string where, longint last_beat, longint window_edge,
                                          longint next_edge, int chosen);
        longint n;
        logic   now;
        logic   expected;
        bit     fixed;
        bit     fell;
        int     wrong;
        string  reason;
        string  first_wrong;

        wrong = 0;
        fell = 1'b0;
        first_wrong = "";
        for (int i = 0; i < ready_seen.size(); i++) begin
            n = ready_from + i;
            now = ready_seen[i];
            fixed = 1'b1;
            expected = 1'b0;
            if (n <= window_edge + 2)
                reason = "a set waits until the window sym_first";
            else if (n >= next_edge + 3) begin
                expected = 1'b1;
                reason = "the next symbol swapped in C and no set waits";
            end
            else if (chosen != SET_WAITING) begin
                expected = 1'b1;
                reason = {"the window symbol shows ", waiting_set_name(chosen), ", so no set waits"};
            end
            else if (n == next_edge + 2)
                reason = "C waits for the next sym_first";
            else if (fell)
                reason = "C was formed and waits for the next sym_first";
            else
                fixed = 1'b0;

            if (fixed) begin
                checks++;
                if (now !== expected) begin
                    wrong++;
                    if (wrong == 1)
                        first_wrong = $sformatf("cu_in_ready %b at edge %s, expected %b because %s (%s to %s: %s)",
                                                now, relative(n, last_beat), expected, reason,
                                                relative(n - 4, last_beat), relative(n + 4, last_beat),
                                                ready_text(n - 4, n + 4));
                end
            end
            if (n > window_edge + 2 && now === 1'b0)
                fell = 1'b1;
        end
        ready_edges += ready_seen.size();
        if (wrong > 0)
            fail($sformatf("%s: %s; %0d edges wrong in all (window sym_first at %s, next at %s)", where,
                           first_wrong, wrong, relative(window_edge, last_beat), relative(next_edge, last_beat)));
    endfunction

    // Each step lets the set of a first update wait (B), then sends a second
    // update, whose last beat is edge L, and a window symbol with sym_first at
    // the step's offset from L. Before the second update's report B is still
    // waiting, and no offset that shows B may follow one that shows C. The
    // steps start with a set waiting, from the update before first_update,
    // and the first step's window symbol is whole.
    task automatic waiting_set_steps(int first_update, int first_symbol);
        int     steps;
        int     window;
        int     offset;
        int     shift;
        int     second;
        int     tones;
        int     chosen;
        int     latest_waiting;
        int     earliest_next;
        int     value;
        longint last_beat;
        longint window_edge;
        longint next_edge;
        longint report_edge;
        longint gain_first;
        longint gain_last;
        string  where;
        string  outcome;

        steps = (int'(case_words[6]) - first_symbol) / 2;
        outcome = "";
        latest_waiting = -1;
        earliest_next = -1;
        for (int step = 0; step < steps; step++) begin
            window = first_symbol + 2 * step;
            second = first_update + 2 * step;
            offset = symbol_word(window, 6) & 8'hFF;
            shift = (symbol_word(window, 6) >> 8) & 8'h1F;
            tones = symbol_word(window, 2);
            where = $sformatf("step %0d, sym_first at L+%0d", step, offset);

            // First update, whose set waits
            @(negedge core_clk);
            if (step > 0)
                send_update(second - 1, 0, UPDATE_BEATS);
            wait_completion();
            ring_read_value(TOP, GAIN_STATE, value);
            check(value == 8'h0F, $sformatf("%s: GAIN_STATE %02h after the first update, expected 0F", where, value));
            ring_expect(TOP, 1'b1, CONTROL, shift, CODE_DONE, shift);

            // Second update and the window symbol
            ready_seen.delete();
            ready_from = cycle + 1;
            ready_watch = 1'b1;
            @(negedge core_clk);
            send_update(second, 0, UPDATE_BEATS);
            last_beat = chan_last_edge;
            wait_until_cycle(last_beat + offset - 1);
            for (int i = 0; i < ANTENNAS * TONES; i++)
                captured[i] = 32'hxxxx_xxxx;
            send_symbol(window, 0, tones, 1'b1, (tones < TONES) ? tones - 1 : -1);
            window_edge = symbol_first_edge;
            drain_tones();
            check(window_edge == last_beat + offset,
                  $sformatf("%s: window sym_first taken at %s", where, relative(window_edge, last_beat)));

            // Whole set, against the second update's report and earlier steps
            chosen = live_set(window);
            outcome = {outcome, $sformatf(" %0d:%c", offset, (chosen < 0) ? 8'h3F : 8'(8'h41 + chosen))};
            check(chosen == SET_WAITING || chosen == SET_NEXT,
                  $sformatf("%s: the window symbol shows %s; port 0 tone 0 %08h, %0d, %0d and %0d of %0d samples equal A, B and C",
                            where, waiting_set_name(chosen), captured[0], set_matches(window, SET_LIVE),
                            set_matches(window, SET_WAITING), set_matches(window, SET_NEXT),
                            ANTENNAS * symbol_word(window, 3)));
            check(report_edges.size() > second, $sformatf("%s: no report of the second update", where));
            if (report_edges.size() > second) begin
                report_edge = report_edges[second];
                if (window_edge < report_edge)
                    check(chosen == SET_WAITING,
                          $sformatf("%s: the window symbol shows %s, but the second update's report came later, at %s",
                                    where, waiting_set_name(chosen), relative(report_edge, last_beat)));
            end
            if (chosen == SET_WAITING && offset > latest_waiting)
                latest_waiting = offset;
            if (chosen == SET_NEXT && (earliest_next < 0 || offset < earliest_next))
                earliest_next = offset;
            check(earliest_next < 0 || latest_waiting < earliest_next,
                  $sformatf("%s: window symbols show B up to L+%0d and C from L+%0d", where, latest_waiting,
                            earliest_next));

            // GAIN_STATE with C waiting or live
            read_gain_state(value, gain_first, gain_last);
            judge_gain_state(where, "after the window symbol", value, gain_first, gain_last, last_beat);

            // The next symbol shows C
            @(negedge core_clk);
            wait_until_cycle(last_beat + COMPLETION);
            short_symbol(window + 1);
            next_edge = symbol_first_edge;
            drain_tones();
            ready_watch = 1'b0;
            judge_waiting(where, last_beat, window_edge, next_edge, chosen);
        end
        $display("%s: window set by sym_first offset from the second update's last beat:%s", test_name, outcome);
        $display("%s: cu_in_ready judged at %0d edges, GAIN_STATE read %0d times against it", test_name,
                 ready_edges, exact_reads);
    endtask

    task automatic run_test();
        void'($value$plusargs("sweep_step=%d", sweep_step));
        case (test_name)
            "workload":       run_workload();
            "update_pause":   run_update_pause();
            "update_edges":   run_update_edges();
            "update_restart": run_update_restart();
            "gains":          run_gains();
            "framing":        run_framing();
            "reset_core":     run_reset_core();
            "reset_ring":     run_reset_ring();
            "reset_sweep":    run_reset_sweep();
            "update_series":  run_update_series();
            "write_wait":     run_write_wait();
            "eta_window":     run_eta_window();
            default:          fail($sformatf("no run named %s", test_name));
        endcase
    endtask

    // =========================================================================
    // Main
    // =========================================================================

    int watchdog_us = 0;
    string case_dir = "tests/cases";

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_dir));
        void'($value$plusargs("watchdog_us=%d", watchdog_us));
        for (int p = 0; p < ANTENNAS; p++) begin
            next_tone[p] = 0;
            held_sample[p] = 32'h0;
            port_tones[p] = 0;
            port_zf_offset[p] = -1;
            port_loop[p] = -1;
        end
        for (int k = 0; k < USERS; k++) begin
            power_sent[k] = 0.0;
            power_received[k] = 0.0;
        end
        $readmemh({case_dir, "/", test_name, ".hex"}, case_words);
        if (case_words[0] !== MAGIC) begin
            fail($sformatf("no case file %s/%s.hex", case_dir, test_name));
            finish_run();
        end
        check_stimulus();
        run_test();
        drain_tones();
        check(tones_drained(), "samples still outstanding at the end");
        finish_run();
    end

    initial begin
        #1;
        if (watchdog_us == 0)
            watchdog_us = (test_name == "reset_ring" || test_name == "reset_sweep") ? 900 :
                          (test_name == "eta_window") ? 1600 :
                          (test_name == "update_edges") ? 800 :
                          (test_name == "update_series") ? 400 : 250;
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
        finish_run();
    end

endmodule
