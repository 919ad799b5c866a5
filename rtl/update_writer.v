// =============================================================================
// update_writer.v: channel update writes, partial sums and ZF rows
// =============================================================================

module update_writer (
    input             clock,
    input             reset_n,
    input             scan_en,

    input             chan_valid,
    input             chan_first,
    input      [63:0] chan_data,
    output reg        chan_credit,

    input             inv_valid,
    input      [63:0] inv_data,
    output reg        gram_valid,
    output reg [63:0] gram_data,

    output            channel_write_request,
    output     [10:0] channel_write_address,
    output     [63:0] channel_write_data,
    input             channel_write_accept,

    input             zf_read_busy,
    output            zf_write_enable,
    output     [7:0]  zf_write_row,
    output     [63:0] zf_write_data,

    output            channel_write_held,
    output            zf_write_held
);

    localparam [7:0] GROUPS      = 8'd137;
    localparam [1:0] KIND_ENERGY = 2'b00;
    localparam [1:0] KIND_PAIR   = 2'b11;

    // -------------------------------------------------------------------------
    // Input registers
    // -------------------------------------------------------------------------

    reg        beat_valid;
    reg        update_first;
    reg [63:0] beat_data;
    reg        coefficient_valid;
    reg [63:0] coefficient;

    always @(posedge clock) begin
        if (!reset_n) begin
            beat_valid        <= 1'b0;
            update_first      <= 1'b0;
            coefficient_valid <= 1'b0;
        end else begin
            beat_valid        <= chan_valid;
            update_first      <= chan_first;
            coefficient_valid <= inv_valid;
        end
    end

    always @(posedge clock) begin
        beat_data   <= chan_data;
        coefficient <= inv_data;
    end

    // -------------------------------------------------------------------------
    // Pair registers
    // -------------------------------------------------------------------------

    reg  [8:0] next_pair;
    reg  [8:0] update_pair;

    // The first beat of an update is already in the input register when the
    // update pair is loaded, so that beat uses the next pair directly.
    wire [8:0] beat_pair = update_first ? next_pair : update_pair;

    always @(posedge clock) begin
        if (!reset_n) begin
            next_pair   <= 9'd0;
            update_pair <= 9'd0;
        end else begin
            if (coefficient_valid && coefficient[63:62] == KIND_PAIR)
                next_pair <= coefficient[8:0];
            if (update_first)
                update_pair <= next_pair;
        end
    end

    // -------------------------------------------------------------------------
    // Received beat position
    // -------------------------------------------------------------------------

    reg  [2:0] receive_beat;
    reg  [7:0] receive_group;

    wire [2:0] beat_index = update_first ? 3'd0 : receive_beat;
    wire [7:0] beat_group = update_first ? 8'd0 : receive_group;

    always @(posedge clock) begin
        if (!reset_n) begin
            receive_beat  <= 3'd0;
            receive_group <= 8'd0;
        end else if (beat_valid) begin
            receive_beat  <= beat_index + 3'd1;
            receive_group <= beat_group + {7'd0, beat_index == 3'd7};
        end else if (update_first) begin
            receive_beat  <= 3'd0;
            receive_group <= 8'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Channel buffer and writes
    // -------------------------------------------------------------------------

    wire buffer_empty;

    channel_buffer u_channel_buffer (
        .clock     (clock),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .push      (beat_valid),
        .push_data (beat_data),
        .pop       (channel_write_accept),
        .head_data (channel_write_data),
        .empty     (buffer_empty)
    );

    reg [10:0] write_address;

    always @(posedge clock) begin
        if (!reset_n)
            write_address <= 11'd0;
        else if (update_first)
            write_address <= 11'd0;
        else if (channel_write_accept)
            write_address <= write_address + 11'd1;
    end

    assign channel_write_request = !buffer_empty;
    assign channel_write_address = write_address;
    assign channel_write_held    = channel_write_request && !channel_write_accept;

    always @(posedge clock) begin
        if (!reset_n)
            chan_credit <= 1'b0;
        else
            chan_credit <= channel_write_accept;
    end

    // -------------------------------------------------------------------------
    // Energies
    // -------------------------------------------------------------------------

    reg        report_active;
    reg  [2:0] report_index;
    wire [63:0] energy_beat;

    energy_bank u_energy_bank (
        .clock         (clock),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .clear         (update_first),
        .beat_valid    (beat_valid),
        .beat_index    (beat_index),
        .beat_data     (beat_data),
        .report_active (report_active),
        .report_index  (report_index),
        .report_data   (energy_beat)
    );

    // The first energy beat must reach the output register two cycles after
    // the request is in the input register, in step with the other partitions.
    always @(posedge clock) begin
        if (!reset_n) begin
            report_active <= 1'b0;
            report_index  <= 3'd0;
        end else if (coefficient_valid && coefficient[63:62] == KIND_ENERGY) begin
            report_active <= 1'b1;
            report_index  <= 3'd0;
        end else if (report_active) begin
            report_active <= report_index != 3'd7;
            report_index  <= report_index + 3'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Gram partials and ZF weights
    // -------------------------------------------------------------------------

    wire        gram_ready;
    wire [63:0] gram_beat;
    wire        weight_parity;
    wire [31:0] weight_channel_a;
    wire [31:0] weight_channel_b;

    gram_partial u_gram_partial (
        .clock            (clock),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .beat_valid       (beat_valid),
        .beat_index       (beat_index),
        .beat_parity      (beat_group[0]),
        .beat_data        (beat_data),
        .pair             (beat_pair),
        .gram_valid       (gram_ready),
        .gram_beat        (gram_beat),
        .weight_parity    (weight_parity),
        .weight_channel_a (weight_channel_a),
        .weight_channel_b (weight_channel_b)
    );

    zf_former u_zf_former (
        .clock             (clock),
        .reset_n           (reset_n),
        .restart           (update_first),
        .coefficient_valid (coefficient_valid),
        .coefficient       (coefficient),
        .group_parity      (weight_parity),
        .channel_a         (weight_channel_a),
        .channel_b         (weight_channel_b),
        .read_busy         (zf_read_busy),
        .write_enable      (zf_write_enable),
        .write_row         (zf_write_row),
        .write_data        (zf_write_data),
        .write_held        (zf_write_held)
    );

    // -------------------------------------------------------------------------
    // Done beat
    // -------------------------------------------------------------------------

    reg  done_pending;

    wire rows_written = receive_group == GROUPS && buffer_empty;
    wire zf_written   = !update_pair[8] || zf_write_row == GROUPS;
    wire done_ready   = done_pending && !update_first && rows_written && zf_written;
    wire done_sent    = done_ready && !gram_ready && !report_active;

    always @(posedge clock) begin
        if (!reset_n)
            done_pending <= 1'b0;
        else if (update_first)
            done_pending <= 1'b1;
        else if (done_sent)
            done_pending <= 1'b0;
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n)
            gram_valid <= 1'b0;
        else
            gram_valid <= gram_ready || report_active || done_sent;
    end

    always @(posedge clock) begin
        if (gram_ready)
            gram_data <= gram_beat;
        else if (report_active)
            gram_data <= energy_beat;
        else if (done_sent)
            gram_data <= 64'd1;
    end

endmodule
