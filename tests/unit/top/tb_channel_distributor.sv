// =============================================================================
// tb_channel_distributor.sv: channel framing, credits, pauses and restarts
// =============================================================================

`timescale 1ps/1ps

module tb_channel_distributor;

    localparam integer BEATS = 8768;

    reg         core_clk = 1'b0;
    reg         reset_n = 1'b0;
    reg         chan_valid = 1'b0;
    reg         chan_first = 1'b0;
    reg  [63:0] chan_data = 64'd0;
    wire        chan_ready;
    reg         symbol_start = 1'b0;
    reg         symbol_active = 1'b0;
    reg         pair_sent = 1'b0;
    reg         update_done = 1'b0;
    reg  [7:0]  credit = 8'd0;
    wire [7:0]  bus_valid;
    wire        bus_first;
    wire [63:0] bus_data;
    wire        update_start;
    wire        update_active;
    wire        framing_error;

    always #452 core_clk = !core_clk;

    channel_distributor u_distributor (
        .core_clk      (core_clk),
        .reset_n       (reset_n),
        .chan_valid    (chan_valid),
        .chan_first    (chan_first),
        .chan_data     (chan_data),
        .chan_ready    (chan_ready),
        .symbol_start  (symbol_start),
        .symbol_active (symbol_active),
        .pair_sent     (pair_sent),
        .update_done   (update_done),
        .credit        (credit),
        .bus_valid     (bus_valid),
        .bus_first     (bus_first),
        .bus_data      (bus_data),
        .update_start  (update_start),
        .update_active (update_active),
        .framing_error (framing_error)
    );

    integer failures = 0;
    integer cycle = 0;

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // The outputs hold their start state up to the first reset edge, so the
    // monitors below look only from the edge after it.
    reg reset_applied = 1'b0;

    always @(posedge core_clk)
        if (!reset_n)
            reset_applied <= 1'b1;

    task automatic fail(input [8*48-1:0] message);
        begin
            $display("FAIL %0s at cycle %0d", message, cycle);
            failures = failures + 1;
        end
    endtask

    // -------------------------------------------------------------------------
    // Partitions: buffer of eight, one write a cycle at random
    // -------------------------------------------------------------------------

    integer held [0:7];
    integer last_credit_cycle = 0;
    integer drained_since = 0;
    reg     buffers_empty = 1'b1;
    integer seed = 5;
    integer p;

    initial begin
        for (p = 0; p < 8; p = p + 1)
            held[p] = 0;
    end

    always @(posedge core_clk) if (reset_applied) begin
        // taken before this edge's beats, whichever block runs first
        buffers_empty = held[0] + held[1] + held[2] + held[3]
                      + held[4] + held[5] + held[6] + held[7] == 0;
        drained_since = last_credit_cycle;
        for (p = 0; p < 8; p = p + 1) begin
            if (bus_valid[p])
                held[p] = held[p] + 1;
            if (held[p] > 8)
                fail("partition buffer overrun");
            credit[p] <= 1'b0;
            if (held[p] > 0 && ($random(seed) & 3) != 0) begin
                held[p] = held[p] - 1;
                credit[p] <= 1'b1;
                last_credit_cycle = cycle;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Bus checker: order, antenna, first beat, pair wait, drain
    // -------------------------------------------------------------------------

    integer bus_index = -1;
    integer bus_beats = 0;
    integer pair_sent_cycle = -1;
    integer last_beat_cycle = -1;
    integer updates_out = 0;
    integer restart_due = 0;
    integer starts = 0;

    always @(posedge core_clk) if (reset_applied) begin
        if (update_start)
            starts = starts + 1;
        if (bus_valid != 8'd0) begin
            bus_beats = bus_beats + 1;
            if ($countones(bus_valid) != 1)
                fail("several partition valids");
            if (bus_first) begin
                if (bus_data[13:0] != 14'd0)
                    fail("first beat not beat 0");
                if (restart_due && (cycle - drained_since < 33 || !buffers_empty))
                    fail("restart passed before drain");
                if (!restart_due && last_beat_cycle >= 0 && pair_sent_cycle < last_beat_cycle)
                    fail("next update before the pair");
                restart_due = 0;
                bus_index = 0;
            end else begin
                bus_index = bus_index + 1;
                if (bus_data[13:0] != bus_index[13:0])
                    fail("beat out of order");
            end
            if (bus_valid != (8'd1 << bus_data[5:3]))
                fail("wrong partition");
            if (bus_index == BEATS - 1) begin
                last_beat_cycle = cycle;
                updates_out = updates_out + 1;
            end
        end
    end

    // reduce_invert stand-in: pair 40 cycles after the last beat, done 20 later
    always @(posedge core_clk) begin
        pair_sent <= 1'b0;
        update_done <= 1'b0;
        if (last_beat_cycle >= 0 && cycle == last_beat_cycle + 40) begin
            pair_sent <= 1'b1;
            pair_sent_cycle = cycle + 1;
        end
        if (last_beat_cycle >= 0 && cycle == last_beat_cycle + 60)
            update_done <= 1'b1;
    end

    // -------------------------------------------------------------------------
    // Engine: holds each beat on the port until an edge with chan_ready
    // -------------------------------------------------------------------------

    integer port_beats = 0;

    always @(posedge core_clk) if (reset_applied) begin
        if (symbol_active && $past(symbol_active) && chan_ready)
            fail("ready during a symbol");
        if (chan_valid && chan_ready)
            port_beats = port_beats + 1;
    end

    // beats of update tag, each counted at an edge with chan_ready
    task automatic send(input integer tag, input integer first_beat, input integer count,
                        input integer with_first);
        integer beat;
        begin
            beat = first_beat;
            while (beat < first_beat + count) begin
                @(negedge core_clk);
                chan_valid = 1'b1;
                chan_first = with_first && beat == first_beat;
                chan_data = {32'hA5A5_0000 | tag, 18'd0, beat[13:0]};
                if (chan_ready)
                    beat = beat + 1;
            end
            @(negedge core_clk);
            chan_valid = 1'b0;
            chan_first = 1'b0;
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer errors_seen = 0;
    integer fall_cycle;

    always @(posedge core_clk)
        if (reset_applied && framing_error)
            errors_seen = errors_seen + 1;

    initial begin
        repeat (4) @(negedge core_clk);
        if (chan_ready !== 1'b0)
            fail("ready in reset");
        reset_n = 1'b1;
        repeat (3) @(negedge core_clk);

        // beats before chan_first are dropped
        send(9, 5, 3, 0);
        repeat (8) @(negedge core_clk);
        if (bus_beats != 0)
            fail("beat before chan_first passed");

        // two updates back to back, the second waiting for the pair
        send(1, 0, BEATS, 1);
        if (!update_active)
            fail("update not active");
        send(2, 0, 3000, 1);

        // a symbol pauses the update
        @(negedge core_clk);
        symbol_start = 1'b1;
        @(negedge core_clk);
        symbol_start = 1'b0;
        symbol_active = 1'b1;
        fall_cycle = cycle;
        fork
            send(2, 3000, 200, 0);
            begin
                repeat (300) @(negedge core_clk);
                symbol_active = 1'b0;
            end
        join
        if (chan_ready !== 1'b1)
            fail("ready after the symbol");

        // restart in mid-update
        send(3, 0, 5000, 1);
        restart_due = 1;
        send(4, 0, BEATS, 1);
        repeat (200) @(negedge core_clk);

        // a beat after beat 8767 without chan_first
        send(4, BEATS, 1, 0);
        repeat (10) @(negedge core_clk);
        if (errors_seen != 1)
            fail("framing error not flagged");
        send(5, 0, 100, 1);
        repeat (20) @(negedge core_clk);

        if (starts != 5 || updates_out != 2)
            fail("update count");

        // each beat passed once, except three before chan_first and one past beat 8767
        if (bus_beats != port_beats - 4)
            fail("beats taken at the port and passed differ");
        $display("bus beats %0d, updates %0d, starts %0d", bus_beats, updates_out, starts);
        if (failures == 0)
            $display("PASS tb_channel_distributor");
        else
            $error("FAIL tb_channel_distributor: %0d failures", failures);
        $finish;
    end

endmodule
