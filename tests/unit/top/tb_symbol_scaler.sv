// =============================================================================
// tb_symbol_scaler.sv: symbol framing, gain sets and scaling
// =============================================================================

`timescale 1ps/1ps

module tb_symbol_scaler;

    localparam integer TONES = 3276;

    reg          core_clk = 1'b0;
    reg          reset_n = 1'b0;
    reg          sym_valid = 1'b0;
    reg          sym_first = 1'b0;
    reg  [63:0]  sym_data = 64'd0;
    reg          eta_valid = 1'b0;
    reg  [255:0] eta_set = 256'd0;
    reg          update_done = 1'b0;
    reg  [8:0]   done_pair = 9'd0;
    reg  [351:0] done_nu = 352'd0;
    reg  [4:0]   control_shift = 5'd15;
    reg          update_active = 1'b0;

    wire         bus_valid;
    wire         bus_first;
    wire         bus_live;
    wire [8:0]   bus_pair;
    wire [4:0]   bus_shift;
    wire [7:0]   bus_exponent;
    wire [63:0]  bus_data;
    wire         symbol_start;
    wire         symbol_active;
    wire         set_waiting;
    wire         framing_error;
    wire         symbol_during_update;
    wire [3:0]   gain_state;

    always #452 core_clk = !core_clk;

    symbol_scaler u_scaler (
        .core_clk             (core_clk),
        .reset_n              (reset_n),
        .scan_en              (1'b0),
        .sym_valid            (sym_valid),
        .sym_first            (sym_first),
        .sym_data             (sym_data),
        .eta_valid            (eta_valid),
        .eta_set              (eta_set),
        .update_done          (update_done),
        .nu_busy              (1'b0),
        .done_pair            (done_pair),
        .done_nu              (done_nu),
        .control_shift        (control_shift),
        .update_active        (update_active),
        .bus_valid            (bus_valid),
        .bus_first            (bus_first),
        .bus_live             (bus_live),
        .bus_pair             (bus_pair),
        .bus_shift            (bus_shift),
        .bus_exponent         (bus_exponent),
        .bus_data             (bus_data),
        .symbol_start         (symbol_start),
        .symbol_active        (symbol_active),
        .set_waiting          (set_waiting),
        .framing_error        (framing_error),
        .symbol_during_update (symbol_during_update),
        .gain_state           (gain_state)
    );

    // -------------------------------------------------------------------------
    // Vectors
    // -------------------------------------------------------------------------

    reg [39:0]  inputs [0:33];
    reg [279:0] beats [0:15];
    reg [255:0] eta_of [0:1];
    reg [351:0] nu_of [0:1];
    integer     user;
    integer     failures = 0;
    integer     checked = 0;
    integer     framing_errors = 0;
    integer     during_update = 0;

    initial begin
        $readmemh("scaler_inputs.hex", inputs);
        $readmemh("scaler_beats.hex", beats);
        for (user = 0; user < 16; user = user + 1) begin
            eta_of[0][16*user +: 16] = inputs[user][39:24];
            nu_of[0][22*user +: 22] = inputs[user][21:0];
            eta_of[1][16*user +: 16] = inputs[16+user][39:24];
            nu_of[1][22*user +: 22] = inputs[16+user][21:0];
        end
        if (^inputs[33] === 1'bx || ^beats[15] === 1'bx)
            $fatal(1, "FAIL tb_symbol_scaler: vectors not loaded");
    end

    // -------------------------------------------------------------------------
    // Checker: each bus beat against the expected set
    // -------------------------------------------------------------------------

    // expected_set: 0 zero gains, 1 set A, 2 set B, 3 set C
    integer     expected_set = 0;
    reg  [8:0]  expected_pair = 9'd0;
    reg  [4:0]  expected_shift = 5'd15;
    reg  [20:0] expected_beat [$];
    reg  [20:0] entry;
    integer     beat_index;
    reg [71:0]  expected;

    // entry: {set[1:0], pair[8:0], shift[4:0], first, beat[3:0]}
    task automatic expect_beat(input integer index, input first);
        begin
            expected_beat.push_back({expected_set[1:0], expected_pair, expected_shift, first, index[3:0]});
        end
    endtask

    // The outputs hold their start state up to the first reset edge, so the
    // checker looks only from the edge after it.
    reg reset_applied = 1'b0;

    always @(posedge core_clk)
        if (!reset_n)
            reset_applied <= 1'b1;

    always @(posedge core_clk) if (reset_applied) begin
        if (framing_error)
            framing_errors = framing_errors + 1;
        if (symbol_during_update)
            during_update = during_update + 1;

        if (bus_valid) begin
            if (expected_beat.size() == 0) begin
                $display("FAIL unexpected bus beat at %0t", $time);
                failures = failures + 1;
            end else begin
                entry = expected_beat.pop_front();
                beat_index = entry[3:0];
                case (entry[20:19])
                    1: expected = beats[beat_index][135:64];
                    2: expected = beats[beat_index][207:136];
                    3: expected = beats[beat_index][279:208];
                    default: expected = 72'd0;
                endcase
                if ({bus_exponent, bus_data} !== expected
                    || bus_live !== (entry[20:19] != 2'd0)
                    || bus_pair !== entry[18:10]
                    || bus_shift !== entry[9:5]
                    || bus_first !== entry[4]) begin
                    $display("FAIL beat %0d set %0d at %0t: %h %h live %b pair %h shift %0d, expected %h pair %h shift %0d",
                             beat_index, entry[20:19], $time, bus_exponent, bus_data, bus_live,
                             bus_pair, bus_shift, expected, entry[18:10], entry[9:5]);
                    failures = failures + 1;
                end
                checked = checked + 1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Drivers
    // -------------------------------------------------------------------------

    task automatic send_beat(input integer index, input first, input kept);
        begin
            @(negedge core_clk);
            sym_valid = 1'b1;
            sym_first = first;
            sym_data = beats[index][63:0];
            if (kept)
                expect_beat(index, first);
            @(negedge core_clk);
            sym_valid = 1'b0;
            sym_first = 1'b0;
        end
    endtask

    // Tones at full rate, one beat a cycle
    task automatic send_tones(input integer count, input first);
        integer tone;
        integer beat;
        begin
            for (tone = 0; tone < count; tone = tone + 1) begin
                for (beat = 0; beat < 8; beat = beat + 1) begin
                    @(negedge core_clk);
                    sym_valid = 1'b1;
                    sym_first = first && tone == 0 && beat == 0;
                    sym_data = beats[8 * (tone % 2) + beat][63:0];
                    expect_beat(8 * (tone % 2) + beat, sym_first);
                end
            end
            @(negedge core_clk);
            sym_valid = 1'b0;
            sym_first = 1'b0;
        end
    endtask

    task automatic drain;
        begin
            repeat (6) @(negedge core_clk);
            if (expected_beat.size() != 0) begin
                $display("FAIL %0d beats missing at %0t", expected_beat.size(), $time);
                failures = failures + 1;
                expected_beat.delete();
            end
        end
    endtask

    task automatic send_eta(input integer index);
        begin
            @(negedge core_clk);
            eta_valid = 1'b1;
            eta_set = eta_of[index];
            @(negedge core_clk);
            eta_valid = 1'b0;
        end
    endtask

    task automatic send_update(input integer index);
        begin
            @(negedge core_clk);
            update_done = 1'b1;
            done_nu = nu_of[index];
            done_pair = inputs[32 + index][8:0];
            @(negedge core_clk);
            update_done = 1'b0;
        end
    endtask

    task automatic expect_state(input [3:0] state, input [8*32-1:0] name);
        begin
            if (gain_state !== state || set_waiting !== state[1]) begin
                $display("FAIL %0s: gain state %b, expected %b", name, gain_state, state);
                failures = failures + 1;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer cycles;

    initial begin
        repeat (4) @(negedge core_clk);
        reset_n = 1'b1;

        // beats before any sym_first are dropped
        send_beat(0, 1'b0, 1'b0);
        send_beat(1, 1'b0, 1'b0);
        drain;

        // latency: pin to bus source register is three edges
        fork
            begin
                send_beat(0, 1'b1, 1'b1);
                send_beat(1, 1'b0, 1'b1);
            end
            begin
                @(posedge sym_valid);
                cycles = 0;
                while (!bus_valid) begin
                    @(negedge core_clk);
                    cycles = cycles + 1;
                end
            end
        join
        if (cycles != 3) begin
            $display("FAIL latency %0d edges", cycles);
            failures = failures + 1;
        end
        for (user = 2; user < 8; user = user + 1)
            send_beat(user, 1'b0, 1'b1);
        send_tones(1, 1'b0);
        drain;
        expect_state(4'b0000, "after reset");

        // eta alone forms nothing
        send_eta(0);
        repeat (40) @(negedge core_clk);
        expect_state(4'b0100, "eta alone");

        // update completes: set A waits, the running symbol keeps zero gains
        send_update(0);
        repeat (40) @(negedge core_clk);
        expect_state(4'b1110, "set A waiting");
        send_tones(2, 1'b0);
        drain;

        // swap at sym_first on a tone boundary, with a new output shift
        control_shift = 5'd12;
        update_active = 1'b1;
        expected_set = 1;
        expected_pair = inputs[32][8:0];
        expected_shift = 5'd12;
        send_tones(2, 1'b1);
        drain;
        update_active = 1'b0;
        expect_state(4'b1101, "set A live");
        if (during_update != 1) begin
            $display("FAIL symbol during update pulses %0d", during_update);
            failures = failures + 1;
        end

        // sym_first on beat 3: error, then beats dropped until sym_first
        send_beat(0, 1'b0, 1'b1);
        send_beat(1, 1'b0, 1'b1);
        send_beat(2, 1'b0, 1'b1);
        send_beat(3, 1'b1, 1'b0);
        for (user = 4; user < 12; user = user + 1)
            send_beat(user, 1'b0, 1'b0);
        drain;
        if (framing_errors != 1) begin
            $display("FAIL framing errors %0d after mid-tone sym_first", framing_errors);
            failures = failures + 1;
        end

        // newest of each: eta B then update B form set B
        send_eta(1);
        repeat (10) @(negedge core_clk);
        send_update(1);
        repeat (40) @(negedge core_clk);
        expect_state(4'b1111, "set B waiting");

        // a whole symbol on set B, then one beat too many
        expected_set = 2;
        expected_pair = inputs[33][8:0];
        send_tones(TONES, 1'b1);
        drain;
        if (symbol_active !== 1'b0) begin
            $display("FAIL symbol still active after tone 3275");
            failures = failures + 1;
        end
        send_beat(5, 1'b0, 1'b0);
        drain;
        if (framing_errors != 2) begin
            $display("FAIL framing errors %0d after the extra beat", framing_errors);
            failures = failures + 1;
        end

        // a set still being formed at sym_first waits for the next one
        send_update(0);
        repeat (3) @(negedge core_clk);
        send_tones(2, 1'b1);
        drain;
        repeat (30) @(negedge core_clk);
        expect_state(4'b1111, "set C waiting");
        expected_set = 3;
        expected_pair = inputs[32][8:0];
        send_tones(2, 1'b1);
        drain;

        // a waiting set stays while the next one forms, and is swapped in
        send_update(1);
        repeat (40) @(negedge core_clk);
        expect_state(4'b1111, "set B waiting again");
        send_update(0);
        repeat (3) @(negedge core_clk);
        expect_state(4'b1111, "set B waiting, C forming");
        expected_set = 2;
        expected_pair = inputs[33][8:0];
        send_tones(2, 1'b1);
        drain;
        repeat (30) @(negedge core_clk);
        expect_state(4'b1111, "set C waiting after B");
        expected_set = 3;
        expected_pair = inputs[32][8:0];
        send_tones(2, 1'b1);
        drain;

        // core reset clears the sets
        reset_n = 1'b0;
        repeat (2) @(negedge core_clk);
        reset_n = 1'b1;
        expected_set = 0;
        expected_pair = 9'd0;
        send_tones(1, 1'b1);
        drain;
        expect_state(4'b0000, "after second reset");

        $display("checked %0d beats", checked);
        if (failures == 0 && checked > 26000)
            $display("PASS tb_symbol_scaler");
        else
            $error("FAIL tb_symbol_scaler: %0d failures", failures);
        $finish;
    end

endmodule
