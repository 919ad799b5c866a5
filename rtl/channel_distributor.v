// =============================================================================
// channel_distributor.v: channel port, framing, credits and partition valids
// =============================================================================

module channel_distributor (
    input             core_clk,
    input             reset_n,

    input             chan_valid,
    input             chan_first,
    input      [63:0] chan_data,
    output reg        chan_ready,

    input             symbol_start,
    input             symbol_active,
    input             pair_sent,
    input             update_done,
    input      [7:0]  credit,

    output reg [7:0]  bus_valid,
    output reg        bus_first,
    output reg [63:0] bus_data,

    output reg        update_start,
    output reg        update_active,
    output reg        framing_error
);

    localparam [13:0] UPDATE_BEATS = 14'd8768;
    localparam [3:0]  FIFO_DEPTH   = 4'd6;
    localparam [5:0]  DRAIN_CYCLES = 6'd32;

    // -------------------------------------------------------------------------
    // Port registers
    // -------------------------------------------------------------------------

    // A beat is taken at an edge at which chan_valid and chan_ready are both
    // high: the port registers hold chan_valid and chan_ready of that edge.
    reg        port_chan_valid;
    reg        port_chan_first;
    reg [63:0] port_chan_data;
    reg        port_window;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            port_chan_valid <= 1'b0;
            port_chan_first <= 1'b0;
            port_window <= 1'b0;
        end else begin
            port_chan_valid <= chan_valid;
            port_chan_first <= chan_first;
            port_window <= chan_ready;
        end
    end

    always @(posedge core_clk) begin
        port_chan_data <= chan_data;
    end

    wire port_take = port_chan_valid && port_window;

    // -------------------------------------------------------------------------
    // Update framing at the buffer input
    // -------------------------------------------------------------------------

    reg        in_update;
    reg [13:0] beat_count;
    reg        pair_pending;
    reg        restart_held;
    reg        completion_pending;
    reg        next_taken;

    wire mid_update  = in_update && beat_count != 14'd0 && beat_count != UPDATE_BEATS;
    wire take_first  = port_take && port_chan_first;
    wire take_beat   = port_take && !port_chan_first && in_update && beat_count != UPDATE_BEATS;
    wire beat_error  = port_take && !port_chan_first && in_update && beat_count == UPDATE_BEATS;
    wire push        = take_first || take_beat;
    wire push_last   = take_beat && beat_count == UPDATE_BEATS - 14'd1;
    wire push_restart = take_first && mid_update;

    // Entry: {restart, first, antenna[2:0], data[63:0]}
    wire [68:0] push_entry = {push_restart, take_first,
                              take_first ? 3'd0 : beat_count[5:3], port_chan_data};

    wire pop;
    wire pop_restart;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            in_update <= 1'b0;
            beat_count <= 14'd0;
            pair_pending <= 1'b0;
            restart_held <= 1'b0;
            update_active <= 1'b0;
            completion_pending <= 1'b0;
            next_taken <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            framing_error <= beat_error;

            if (take_first) begin
                in_update <= 1'b1;
                beat_count <= 14'd1;
            end else if (take_beat) begin
                beat_count <= beat_count + 14'd1;
            end else if (beat_error) begin
                in_update <= 1'b0;
            end

            if (push_last)
                pair_pending <= 1'b1;
            else if (pair_sent)
                pair_pending <= 1'b0;

            if (push_restart)
                restart_held <= 1'b1;
            else if (pop && pop_restart)
                restart_held <= 1'b0;

            if (push_last)
                completion_pending <= 1'b1;
            else if (update_done)
                completion_pending <= 1'b0;

            // A first beat taken while the last update completes belongs to
            // the next one, which stays active after this update_done.
            if (take_first && completion_pending && !update_done)
                next_taken <= 1'b1;
            else if (update_done)
                next_taken <= 1'b0;

            if (take_first)
                update_active <= 1'b1;
            else if (update_done)
                update_active <= next_taken;
        end
    end

    // -------------------------------------------------------------------------
    // Beat buffer
    // -------------------------------------------------------------------------

    reg [68:0] fifo_entry [0:FIFO_DEPTH-1];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  fifo_count;

    reg  [68:0] head;
    wire        head_valid = fifo_count != 4'd0;

    // The pointers never reach 6 or 7.
    always @(*) begin
        case (read_pointer)
            3'd0:    head = fifo_entry[0];
            3'd1:    head = fifo_entry[1];
            3'd2:    head = fifo_entry[2];
            3'd3:    head = fifo_entry[3];
            3'd4:    head = fifo_entry[4];
            default: head = fifo_entry[5];
        endcase
    end

    always @(posedge core_clk) begin
        if (push)
            fifo_entry[write_pointer] <= push_entry;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fifo_count <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer == FIFO_DEPTH[2:0] - 3'd1 ? 3'd0 : write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer == FIFO_DEPTH[2:0] - 3'd1 ? 3'd0 : read_pointer + 3'd1;
            fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
        end
    end

    // Beats still to come after chan_ready falls: the one in the port
    // register. Four entries are kept free, which holds it with three to spare.
    wire [3:0] committed = fifo_count + {3'd0, port_take};
    wire       room      = committed + 4'd4 <= FIFO_DEPTH;

    always @(posedge core_clk) begin
        if (!reset_n)
            chan_ready <= 1'b0;
        else
            chan_ready <= room
                       && !symbol_start
                       && !symbol_active
                       && !pair_pending
                       && !push_last
                       && !restart_held
                       && !push_restart;
    end

    // -------------------------------------------------------------------------
    // Credits, one counter per partition
    // -------------------------------------------------------------------------

    reg  [3:0] credit_count [0:7];
    reg  [7:0] credit_spent;
    wire [2:0] head_antenna = head[66:64];
    wire       all_credits;
    integer    partition;

    always @(*) begin
        credit_spent = 8'd0;
        if (pop)
            credit_spent[head_antenna] = 1'b1;
    end

    // Whether each counter is above zero is kept in a register of its own,
    // so that the release of the head waits on one bit and not on a compare.
    reg  [7:0] credit_available;

    always @(posedge core_clk) begin
        for (partition = 0; partition < 8; partition = partition + 1) begin
            if (!reset_n) begin
                credit_count[partition] <= 4'd8;
                credit_available[partition] <= 1'b1;
            end else begin
                credit_count[partition] <= credit_count[partition]
                                         + {3'd0, credit[partition]}
                                         - {3'd0, credit_spent[partition]};
                credit_available[partition] <= credit[partition]
                                             || credit_count[partition] > 4'd1
                                             || (credit_count[partition] == 4'd1 && !credit_spent[partition]);
            end
        end
    end

    assign all_credits = credit_count[0] == 4'd8 && credit_count[1] == 4'd8
                      && credit_count[2] == 4'd8 && credit_count[3] == 4'd8
                      && credit_count[4] == 4'd8 && credit_count[5] == 4'd8
                      && credit_count[6] == 4'd8 && credit_count[7] == 4'd8;

    // -------------------------------------------------------------------------
    // Release of the buffer head
    // -------------------------------------------------------------------------

    // A restarting first beat waits until every partition has written its
    // buffered beats and the group loop has had DRAIN_CYCLES to empty.
    reg  [5:0] drain_count;

    assign pop_restart = head[68];

    wire head_first  = head[67];
    wire head_credit = credit_available[head_antenna];
    wire drained     = drain_count == DRAIN_CYCLES;
    wire hold        = head_first && (pop_restart ? !drained : pair_pending);

    assign pop = head_valid && head_credit && !hold;

    always @(posedge core_clk) begin
        if (!reset_n)
            drain_count <= 6'd0;
        else if (!(head_valid && pop_restart) || !all_credits)
            drain_count <= 6'd0;
        else if (!drained)
            drain_count <= drain_count + 6'd1;
    end

    // -------------------------------------------------------------------------
    // Channel bus source register
    // -------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (!reset_n) begin
            bus_valid <= 8'd0;
            bus_first <= 1'b0;
            update_start <= 1'b0;
        end else begin
            bus_valid <= credit_spent;
            bus_first <= pop && head_first;
            update_start <= pop && head_first;
        end
    end

    always @(posedge core_clk) begin
        bus_data <= head[63:0];
    end

endmodule
