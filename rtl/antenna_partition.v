// =============================================================================
// antenna_partition.v: one antenna's channel store and precoding datapath
// =============================================================================

module antenna_partition (
    input         core_clk,
    input         ring_clk,
    input         core_rst_n,
    input         ring_rst_n,

    input         sym_valid,
    input         sym_first,
    input  [63:0] sym_data,
    input  [7:0]  sym_exponent,
    input  [4:0]  sym_shift,
    input  [8:0]  sym_pair,
    input         sym_live,

    input         chan_valid,
    input         chan_first,
    input  [63:0] chan_data,
    output        chan_credit,

    output        gram_valid,
    output [63:0] gram_data,
    input         inv_valid,
    input  [63:0] inv_data,

    output        sample_valid,
    output [31:0] sample_data,

    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    output        ring_out_valid,
    output [7:0]  ring_out_data,

    input         scan_en,
    input  [4:0]  scan_in,
    output [4:0]  scan_out
);

    localparam LANES = 2;

    localparam [6:0] ADDRESS_STATUS = 7'h01;

    // Scan chains are stitched in layout, so the RTL ties the outputs low.
    assign scan_out = 5'd0;

    // -------------------------------------------------------------------------
    // Symbol input register
    // -------------------------------------------------------------------------

    reg        input_valid;
    reg        input_first;
    reg [63:0] input_symbol;
    reg [7:0]  input_exponent;
    reg [4:0]  input_shift;
    reg [8:0]  input_pair;
    reg        input_live;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_valid <= sym_valid;
            input_first <= sym_first;
        end
    end

    always @(posedge core_clk) begin
        input_symbol   <= sym_data;
        input_exponent <= sym_exponent;
        input_shift    <= sym_shift;
        input_pair     <= sym_pair;
        input_live     <= sym_live;
    end

    // -------------------------------------------------------------------------
    // Tone position and memory reads
    // -------------------------------------------------------------------------

    reg  [2:0] read_beat;
    reg  [4:0] read_tone;
    reg  [7:0] read_group;

    wire [2:0] beat  = input_first ? 3'd0 : read_beat;
    wire [4:0] tone  = input_first ? 5'd0 : read_tone;
    wire [7:0] group = input_first ? 8'd0 : read_group;

    wire       last_beat = beat == 3'd7;
    wire       last_tone = tone == 5'd23;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            read_beat  <= 3'd0;
            read_tone  <= 5'd0;
            read_group <= 8'd0;
        end else if (input_valid) begin
            read_beat  <= beat + 3'd1;
            read_tone  <= last_beat ? (last_tone ? 5'd0 : tone + 5'd1) : tone;
            read_group <= group + {7'd0, last_beat && last_tone};
        end
    end

    wire zf_read = input_valid && beat == 3'd0;

    // -------------------------------------------------------------------------
    // Address stage
    // -------------------------------------------------------------------------

    reg        address_valid;
    reg [2:0]  address_beat;
    reg [63:0] address_symbol;
    reg [7:0]  address_exponent;
    reg [4:0]  address_shift;
    reg [8:0]  address_pair;
    reg        address_live;

    always @(posedge core_clk) begin
        if (!core_rst_n)
            address_valid <= 1'b0;
        else
            address_valid <= input_valid;
    end

    always @(posedge core_clk) begin
        address_beat     <= beat;
        address_symbol   <= input_symbol;
        address_exponent <= input_exponent;
        address_shift    <= input_shift;
        address_pair     <= input_pair;
        address_live     <= input_live;
    end

    // -------------------------------------------------------------------------
    // Coefficient sources
    // -------------------------------------------------------------------------

    wire [63:0] channel_word;
    wire [63:0] zf_read_data;
    reg  [63:0] zf_word;

    // The ZF word is read at beat 0 and held for the rest of the tone.
    always @(posedge core_clk) begin
        if (address_valid && address_beat == 3'd0)
            zf_word <= zf_read_data;
    end

    wire [63:0] zf_current = (address_beat == 3'd0) ? zf_read_data : zf_word;

    // -------------------------------------------------------------------------
    // Channel memories and update writer
    // -------------------------------------------------------------------------

    wire        channel_write_request;
    wire [10:0] channel_write_address;
    wire [63:0] channel_write_data;
    wire        channel_write_accept;
    wire        zf_write_enable;
    wire [7:0]  zf_write_row;
    wire [63:0] zf_write_data;
    wire        channel_write_held;
    wire        zf_write_held;

    channel_store u_channel_store (
        .clock         (core_clk),
        .read_enable   (input_valid),
        .read_address  ({group, beat}),
        .read_data     (channel_word),
        .write_request (channel_write_request),
        .write_address (channel_write_address),
        .write_data    (channel_write_data),
        .write_accept  (channel_write_accept)
    );

    update_writer u_update_writer (
        .clock                 (core_clk),
        .reset_n               (core_rst_n),
        .scan_en               (scan_en),
        .chan_valid            (chan_valid),
        .chan_first            (chan_first),
        .chan_data             (chan_data),
        .chan_credit           (chan_credit),
        .inv_valid             (inv_valid),
        .inv_data              (inv_data),
        .gram_valid            (gram_valid),
        .gram_data             (gram_data),
        .channel_write_request (channel_write_request),
        .channel_write_address (channel_write_address),
        .channel_write_data    (channel_write_data),
        .channel_write_accept  (channel_write_accept),
        .zf_read_busy          (zf_read),
        .zf_write_enable       (zf_write_enable),
        .zf_write_row          (zf_write_row),
        .zf_write_data         (zf_write_data),
        .channel_write_held    (channel_write_held),
        .zf_write_held         (zf_write_held)
    );

    sram_256x64 u_zf_memory (
        .clock      (core_clk),
        .enable     (zf_read || zf_write_enable),
        .write      (zf_write_enable),
        .address    (zf_read ? group : zf_write_row),
        .write_data (zf_write_data),
        .read_data  (zf_read_data)
    );

    // -------------------------------------------------------------------------
    // Multiply-accumulate lanes
    // -------------------------------------------------------------------------

    wire [LANES*52-1:0] earlier_real;
    wire [LANES*52-1:0] earlier_imag;
    wire [LANES*48-1:0] product_real;
    wire [LANES*48-1:0] product_imag;

    genvar index;
    generate
        for (index = 0; index < LANES; index = index + 1) begin : gen_lane
            wire [3:0] user = {address_beat, index[0]};

            mac_lane u_mac_lane (
                .clock         (core_clk),
                .reset_n       (core_rst_n),
                .operand_valid (address_valid),
                .tone_start    (address_beat == 3'd0),
                .symbol        (address_symbol[32*index +: 32]),
                .exponent      (address_exponent[4*index +: 4]),
                .channel       (channel_word[32*index +: 32]),
                .weight_a      (zf_current[31:0]),
                .weight_b      (zf_current[63:32]),
                .select_a      (address_pair[8] && address_pair[3:0] == user),
                .select_b      (address_pair[8] && address_pair[7:4] == user),
                .earlier_real  (earlier_real[52*index +: 52]),
                .earlier_imag  (earlier_imag[52*index +: 52]),
                .product_real  (product_real[48*index +: 48]),
                .product_imag  (product_imag[48*index +: 48])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Tone control to the product stage
    // -------------------------------------------------------------------------

    reg       operand_done;
    reg [4:0] operand_shift;
    reg       operand_live;
    reg       partial_done;
    reg [4:0] partial_shift;
    reg       partial_live;
    reg       product_done;
    reg [4:0] product_shift;
    reg       product_live;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            operand_done <= 1'b0;
            partial_done <= 1'b0;
            product_done <= 1'b0;
        end else begin
            operand_done <= address_valid && address_beat == 3'd7;
            partial_done <= operand_done;
            product_done <= partial_done;
        end
    end

    always @(posedge core_clk) begin
        operand_shift <= address_shift;
        operand_live  <= address_live;
        partial_shift <= operand_shift;
        partial_live  <= operand_live;
        product_shift <= partial_shift;
        product_live  <= partial_live;
    end

    // -------------------------------------------------------------------------
    // Sample output
    // -------------------------------------------------------------------------

    sample_output #(
        .LANES (LANES)
    ) u_sample_output (
        .clock        (core_clk),
        .reset_n      (core_rst_n),
        .tone_done    (product_done),
        .tone_shift   (product_shift),
        .tone_live    (product_live),
        .earlier_real (earlier_real),
        .earlier_imag (earlier_imag),
        .product_real (product_real),
        .product_imag (product_imag),
        .sample_valid (sample_valid),
        .sample_data  (sample_data)
    );

    // -------------------------------------------------------------------------
    // Ring node and STATUS
    // -------------------------------------------------------------------------

    wire       core_request;
    wire       core_write;
    wire [6:0] core_address;
    wire [7:0] core_write_data;
    reg  [1:0] status;

    ring_node #(
        .NODE_ID (8'hA0)
    ) u_ring_node (
        .ring_clk        (ring_clk),
        .ring_reset_n    (ring_rst_n),
        .core_clk        (core_clk),
        .core_reset_n    (core_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .core_request    (core_request),
        .core_write      (core_write),
        .core_address    (core_address),
        .core_write_data (core_write_data),
        .core_read_data  ({6'd0, status}),
        .core_known      (core_address == ADDRESS_STATUS)
    );

    wire [1:0] status_clear = (core_request && core_write && core_address == ADDRESS_STATUS) ?
                              core_write_data[1:0] : 2'b00;

    // A bit set in the same cycle as its clear stays set.
    always @(posedge core_clk) begin
        if (!core_rst_n)
            status <= 2'b00;
        else
            status <= (status & ~status_clear) | {zf_write_held, channel_write_held};
    end

endmodule
