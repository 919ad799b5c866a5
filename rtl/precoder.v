// =============================================================================
// precoder.v: precoder top level with eight antenna partitions
// =============================================================================

module precoder (
    input         core_clk,
    input         ring_clk,
    input         core_rst_n,
    input         ring_rst_n,

    input         sym_valid,
    input         sym_first,
    input  [63:0] sym_data,

    input         chan_valid,
    input         chan_first,
    input  [63:0] chan_data,
    output        chan_ready,

    input         cu_in_valid,
    input  [31:0] cu_in_data,
    output        cu_in_ready,

    output        cu_out_valid,
    output [31:0] cu_out_data,
    input         cu_out_ready,

    output        sample0_valid,
    output [31:0] sample0_data,
    output        sample1_valid,
    output [31:0] sample1_data,
    output        sample2_valid,
    output [31:0] sample2_data,
    output        sample3_valid,
    output [31:0] sample3_data,
    output        sample4_valid,
    output [31:0] sample4_data,
    output        sample5_valid,
    output [31:0] sample5_data,
    output        sample6_valid,
    output [31:0] sample6_data,
    output        sample7_valid,
    output [31:0] sample7_data,

    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    output        ring_out_valid,
    output [7:0]  ring_out_data,

    input         scan_en,
    input  [6:0]  scan_in,
    output [6:0]  scan_out
);

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    wire core_reset_n;
    wire ring_reset_n;
    reg  bus_reset_n;

    reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .reset_out_n (core_reset_n)
    );

    reset_sync u_ring_reset_sync (
        .clock       (ring_clk),
        .reset_in_n  (ring_rst_n),
        .reset_out_n (ring_reset_n)
    );

    // The synchronizer output resets the port units at the west end and
    // feeds one reset register in each station and in reduce_invert. The
    // partitions' reset leaves from the bus source stage and takes the
    // symbol stations, so all eight leave reset on the same edge.
    always @(posedge core_clk) begin
        bus_reset_n <= core_reset_n;
    end

    // -------------------------------------------------------------------------
    // Top units
    // -------------------------------------------------------------------------

    wire         symbol_valid;
    wire         symbol_first;
    wire         symbol_live;
    wire [8:0]   symbol_pair;
    wire [4:0]   symbol_shift;
    wire [7:0]   symbol_exponent;
    wire [63:0]  symbol_data;

    wire [7:0]   channel_valid;
    wire         channel_first;
    wire [63:0]  channel_data;
    wire [7:0]   channel_credit;

    wire [7:0]   gram_valid;
    wire [511:0] gram_data;
    wire         inv_valid;
    wire [63:0]  inv_data;

    wire         symbol_start;
    wire         symbol_active;
    wire         set_waiting;
    wire         symbol_framing_error;
    wire         symbol_during_update;
    wire [3:0]   gain_state;

    wire         update_start;
    wire         update_active;
    wire         channel_framing_error;

    wire         eta_valid;
    wire [255:0] eta_set;
    wire [7:0]   update_count;
    wire         message_error;
    wire         report_dropped;

    wire         pair_sent;
    wire         update_done;
    wire [8:0]   done_pair;
    wire [351:0] done_nu;
    wire         nu_busy;
    wire [8:0]   next_pair;
    wire [559:0] energies;
    wire [7:0]   loop_max;
    wire         loop_clear;

    wire [4:0]   control_shift;

    symbol_scaler u_symbol_scaler (
        .core_clk             (core_clk),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .sym_valid            (sym_valid),
        .sym_first            (sym_first),
        .sym_data             (sym_data),
        .eta_valid            (eta_valid),
        .eta_set              (eta_set),
        .update_done          (update_done),
        .nu_busy              (nu_busy),
        .done_pair            (done_pair),
        .done_nu              (done_nu),
        .control_shift        (control_shift),
        .update_active        (update_active),
        .bus_valid            (symbol_valid),
        .bus_first            (symbol_first),
        .bus_live             (symbol_live),
        .bus_pair             (symbol_pair),
        .bus_shift            (symbol_shift),
        .bus_exponent         (symbol_exponent),
        .bus_data             (symbol_data),
        .symbol_start         (symbol_start),
        .symbol_active        (symbol_active),
        .set_waiting          (set_waiting),
        .framing_error        (symbol_framing_error),
        .symbol_during_update (symbol_during_update),
        .gain_state           (gain_state)
    );

    channel_distributor u_channel_distributor (
        .core_clk      (core_clk),
        .reset_n       (core_reset_n),
        .chan_valid    (chan_valid),
        .chan_first    (chan_first),
        .chan_data     (chan_data),
        .chan_ready    (chan_ready),
        .symbol_start  (symbol_start),
        .symbol_active (symbol_active),
        .pair_sent     (pair_sent),
        .update_done   (update_done),
        .credit        (channel_credit),
        .bus_valid     (channel_valid),
        .bus_first     (channel_first),
        .bus_data      (channel_data),
        .update_start  (update_start),
        .update_active (update_active),
        .framing_error (channel_framing_error)
    );

    cu_port u_cu_port (
        .core_clk       (core_clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .cu_in_valid    (cu_in_valid),
        .cu_in_data     (cu_in_data),
        .cu_in_ready    (cu_in_ready),
        .cu_out_valid   (cu_out_valid),
        .cu_out_data    (cu_out_data),
        .cu_out_ready   (cu_out_ready),
        .set_waiting    (set_waiting),
        .eta_valid      (eta_valid),
        .eta_set        (eta_set),
        .update_done    (update_done),
        .next_pair      (next_pair),
        .energies       (energies),
        .update_count   (update_count),
        .message_error  (message_error),
        .report_dropped (report_dropped)
    );

    reduce_invert u_reduce_invert (
        .core_clk     (core_clk),
        .reset_n      (core_reset_n),
        .gram_valid   (gram_valid),
        .gram_data    (gram_data),
        .update_start (update_start),
        .inv_valid    (inv_valid),
        .inv_data     (inv_data),
        .pair_sent    (pair_sent),
        .update_done  (update_done),
        .done_pair    (done_pair),
        .nu_busy      (nu_busy),
        .done_nu      (done_nu),
        .next_pair    (next_pair),
        .energies     (energies),
        .loop_max     (loop_max),
        .loop_clear   (loop_clear),
        .scan_en      (scan_en)
    );

    // -------------------------------------------------------------------------
    // Register ring, node 0
    // -------------------------------------------------------------------------

    wire [8:0]  ring_valid;
    wire [71:0] ring_data;
    wire        register_request;
    wire        register_write;
    wire [6:0]  register_address;
    wire [7:0]  register_write_data;
    wire [7:0]  register_read_data;
    wire        register_known;

    ring_node #(
        .NODE_ID      (8'h50),
        .READ_LATENCY (2)
    ) u_ring_node (
        .ring_clk        (ring_clk),
        .ring_reset_n    (ring_reset_n),
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_valid[0]),
        .ring_out_data   (ring_data[7:0]),
        .core_request    (register_request),
        .core_write      (register_write),
        .core_address    (register_address),
        .core_write_data (register_write_data),
        .core_read_data  (register_read_data),
        .core_known      (register_known)
    );

    control_registers u_control_registers (
        .core_clk          (core_clk),
        .reset_n           (core_reset_n),
        .access_request    (register_request),
        .access_write      (register_write),
        .access_address    (register_address),
        .access_write_data (register_write_data),
        .access_read_data  (register_read_data),
        .access_known      (register_known),
        .status_set        ({report_dropped, message_error, channel_framing_error,
                             symbol_framing_error, symbol_during_update}),
        .loop_max          (loop_max),
        .loop_clear        (loop_clear),
        .update_count      (update_count),
        .gain_state        (gain_state),
        .control_shift     (control_shift)
    );

    assign ring_out_valid = ring_valid[8];
    assign ring_out_data  = ring_data[71:64];

    // -------------------------------------------------------------------------
    // Bus stations
    // -------------------------------------------------------------------------

    // Symbol bus: {reset_n, valid, first, live, pair, shift, exponent, data}
    localparam [89:0] SYMBOL_CONTROL = {1'b0, 3'b111, 86'd0};

    wire [89:0] symbol_bus = {bus_reset_n, symbol_valid, symbol_first, symbol_live,
                              symbol_pair, symbol_shift, symbol_exponent, symbol_data};
    wire [89:0] symbol_west;
    wire [89:0] symbol_east;

    bus_station #(
        .WIDTH      (90),
        .RESET_MASK (SYMBOL_CONTROL)
    ) u_station_symbol_west (
        .core_clk (core_clk),
        .reset_n  (core_reset_n),
        .data_in  (symbol_bus),
        .data_out (symbol_west)
    );

    bus_station #(
        .WIDTH      (90),
        .RESET_MASK (SYMBOL_CONTROL)
    ) u_station_symbol_east (
        .core_clk (core_clk),
        .reset_n  (core_reset_n),
        .data_in  (symbol_bus),
        .data_out (symbol_east)
    );

    // Channel bus: {first, valid of four partitions, data}
    localparam [68:0] CHANNEL_CONTROL = {5'b11111, 64'd0};

    wire [68:0] channel_west;
    wire [68:0] channel_east;

    bus_station #(
        .WIDTH      (69),
        .RESET_MASK (CHANNEL_CONTROL)
    ) u_station_channel_west (
        .core_clk (core_clk),
        .reset_n  (core_reset_n),
        .data_in  ({channel_first, channel_valid[3:0], channel_data}),
        .data_out (channel_west)
    );

    bus_station #(
        .WIDTH      (69),
        .RESET_MASK (CHANNEL_CONTROL)
    ) u_station_channel_east (
        .core_clk (core_clk),
        .reset_n  (core_reset_n),
        .data_in  ({channel_first, channel_valid[7:4], channel_data}),
        .data_out (channel_east)
    );

    // Credit bus, back from the partitions
    wire [7:0] partition_credit;

    bus_station #(
        .WIDTH      (4),
        .RESET_MASK (4'b1111)
    ) u_station_credit_west (
        .core_clk (core_clk),
        .reset_n  (core_reset_n),
        .data_in  (partition_credit[3:0]),
        .data_out (channel_credit[3:0])
    );

    bus_station #(
        .WIDTH      (4),
        .RESET_MASK (4'b1111)
    ) u_station_credit_east (
        .core_clk (core_clk),
        .reset_n  (core_reset_n),
        .data_in  (partition_credit[7:4]),
        .data_out (channel_credit[7:4])
    );

    // -------------------------------------------------------------------------
    // Antenna partitions P0 to P7
    // -------------------------------------------------------------------------

    wire [7:0]   sample_valid;
    wire [255:0] sample_data;
    wire [44:0]  scan_chain;

    assign scan_chain[4:0] = scan_in[4:0];

    antenna_partition u_partition_0 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (symbol_west[89]),
        .ring_rst_n     (ring_reset_n),
        .sym_valid      (symbol_west[88]),
        .sym_first      (symbol_west[87]),
        .sym_live       (symbol_west[86]),
        .sym_pair       (symbol_west[85:77]),
        .sym_shift      (symbol_west[76:72]),
        .sym_exponent   (symbol_west[71:64]),
        .sym_data       (symbol_west[63:0]),
        .chan_valid     (channel_west[64]),
        .chan_first     (channel_west[68]),
        .chan_data      (channel_west[63:0]),
        .chan_credit    (partition_credit[0]),
        .gram_valid     (gram_valid[0]),
        .gram_data      (gram_data[63:0]),
        .inv_valid      (inv_valid),
        .inv_data       (inv_data),
        .sample_valid   (sample_valid[0]),
        .sample_data    (sample_data[31:0]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[7:0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[15:8]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[4:0]),
        .scan_out       (scan_chain[9:5])
    );

    antenna_partition u_partition_1 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (symbol_west[89]),
        .ring_rst_n     (ring_reset_n),
        .sym_valid      (symbol_west[88]),
        .sym_first      (symbol_west[87]),
        .sym_live       (symbol_west[86]),
        .sym_pair       (symbol_west[85:77]),
        .sym_shift      (symbol_west[76:72]),
        .sym_exponent   (symbol_west[71:64]),
        .sym_data       (symbol_west[63:0]),
        .chan_valid     (channel_west[65]),
        .chan_first     (channel_west[68]),
        .chan_data      (channel_west[63:0]),
        .chan_credit    (partition_credit[1]),
        .gram_valid     (gram_valid[1]),
        .gram_data      (gram_data[127:64]),
        .inv_valid      (inv_valid),
        .inv_data       (inv_data),
        .sample_valid   (sample_valid[1]),
        .sample_data    (sample_data[63:32]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[15:8]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[23:16]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[9:5]),
        .scan_out       (scan_chain[14:10])
    );

    antenna_partition u_partition_2 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (symbol_west[89]),
        .ring_rst_n     (ring_reset_n),
        .sym_valid      (symbol_west[88]),
        .sym_first      (symbol_west[87]),
        .sym_live       (symbol_west[86]),
        .sym_pair       (symbol_west[85:77]),
        .sym_shift      (symbol_west[76:72]),
        .sym_exponent   (symbol_west[71:64]),
        .sym_data       (symbol_west[63:0]),
        .chan_valid     (channel_west[66]),
        .chan_first     (channel_west[68]),
        .chan_data      (channel_west[63:0]),
        .chan_credit    (partition_credit[2]),
        .gram_valid     (gram_valid[2]),
        .gram_data      (gram_data[191:128]),
        .inv_valid      (inv_valid),
        .inv_data       (inv_data),
        .sample_valid   (sample_valid[2]),
        .sample_data    (sample_data[95:64]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_data   (ring_data[23:16]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_data  (ring_data[31:24]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[14:10]),
        .scan_out       (scan_chain[19:15])
    );

    antenna_partition u_partition_3 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (symbol_west[89]),
        .ring_rst_n     (ring_reset_n),
        .sym_valid      (symbol_west[88]),
        .sym_first      (symbol_west[87]),
        .sym_live       (symbol_west[86]),
        .sym_pair       (symbol_west[85:77]),
        .sym_shift      (symbol_west[76:72]),
        .sym_exponent   (symbol_west[71:64]),
        .sym_data       (symbol_west[63:0]),
        .chan_valid     (channel_west[67]),
        .chan_first     (channel_west[68]),
        .chan_data      (channel_west[63:0]),
        .chan_credit    (partition_credit[3]),
        .gram_valid     (gram_valid[3]),
        .gram_data      (gram_data[255:192]),
        .inv_valid      (inv_valid),
        .inv_data       (inv_data),
        .sample_valid   (sample_valid[3]),
        .sample_data    (sample_data[127:96]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[31:24]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[39:32]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[19:15]),
        .scan_out       (scan_chain[24:20])
    );

    antenna_partition u_partition_4 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (symbol_east[89]),
        .ring_rst_n     (ring_reset_n),
        .sym_valid      (symbol_east[88]),
        .sym_first      (symbol_east[87]),
        .sym_live       (symbol_east[86]),
        .sym_pair       (symbol_east[85:77]),
        .sym_shift      (symbol_east[76:72]),
        .sym_exponent   (symbol_east[71:64]),
        .sym_data       (symbol_east[63:0]),
        .chan_valid     (channel_east[64]),
        .chan_first     (channel_east[68]),
        .chan_data      (channel_east[63:0]),
        .chan_credit    (partition_credit[4]),
        .gram_valid     (gram_valid[4]),
        .gram_data      (gram_data[319:256]),
        .inv_valid      (inv_valid),
        .inv_data       (inv_data),
        .sample_valid   (sample_valid[4]),
        .sample_data    (sample_data[159:128]),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_data   (ring_data[39:32]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_data  (ring_data[47:40]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[24:20]),
        .scan_out       (scan_chain[29:25])
    );

    antenna_partition u_partition_5 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (symbol_east[89]),
        .ring_rst_n     (ring_reset_n),
        .sym_valid      (symbol_east[88]),
        .sym_first      (symbol_east[87]),
        .sym_live       (symbol_east[86]),
        .sym_pair       (symbol_east[85:77]),
        .sym_shift      (symbol_east[76:72]),
        .sym_exponent   (symbol_east[71:64]),
        .sym_data       (symbol_east[63:0]),
        .chan_valid     (channel_east[65]),
        .chan_first     (channel_east[68]),
        .chan_data      (channel_east[63:0]),
        .chan_credit    (partition_credit[5]),
        .gram_valid     (gram_valid[5]),
        .gram_data      (gram_data[383:320]),
        .inv_valid      (inv_valid),
        .inv_data       (inv_data),
        .sample_valid   (sample_valid[5]),
        .sample_data    (sample_data[191:160]),
        .ring_in_valid  (ring_valid[5]),
        .ring_in_data   (ring_data[47:40]),
        .ring_out_valid (ring_valid[6]),
        .ring_out_data  (ring_data[55:48]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[29:25]),
        .scan_out       (scan_chain[34:30])
    );

    antenna_partition u_partition_6 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (symbol_east[89]),
        .ring_rst_n     (ring_reset_n),
        .sym_valid      (symbol_east[88]),
        .sym_first      (symbol_east[87]),
        .sym_live       (symbol_east[86]),
        .sym_pair       (symbol_east[85:77]),
        .sym_shift      (symbol_east[76:72]),
        .sym_exponent   (symbol_east[71:64]),
        .sym_data       (symbol_east[63:0]),
        .chan_valid     (channel_east[66]),
        .chan_first     (channel_east[68]),
        .chan_data      (channel_east[63:0]),
        .chan_credit    (partition_credit[6]),
        .gram_valid     (gram_valid[6]),
        .gram_data      (gram_data[447:384]),
        .inv_valid      (inv_valid),
        .inv_data       (inv_data),
        .sample_valid   (sample_valid[6]),
        .sample_data    (sample_data[223:192]),
        .ring_in_valid  (ring_valid[6]),
        .ring_in_data   (ring_data[55:48]),
        .ring_out_valid (ring_valid[7]),
        .ring_out_data  (ring_data[63:56]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[34:30]),
        .scan_out       (scan_chain[39:35])
    );

    antenna_partition u_partition_7 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (symbol_east[89]),
        .ring_rst_n     (ring_reset_n),
        .sym_valid      (symbol_east[88]),
        .sym_first      (symbol_east[87]),
        .sym_live       (symbol_east[86]),
        .sym_pair       (symbol_east[85:77]),
        .sym_shift      (symbol_east[76:72]),
        .sym_exponent   (symbol_east[71:64]),
        .sym_data       (symbol_east[63:0]),
        .chan_valid     (channel_east[67]),
        .chan_first     (channel_east[68]),
        .chan_data      (channel_east[63:0]),
        .chan_credit    (partition_credit[7]),
        .gram_valid     (gram_valid[7]),
        .gram_data      (gram_data[511:448]),
        .inv_valid      (inv_valid),
        .inv_data       (inv_data),
        .sample_valid   (sample_valid[7]),
        .sample_data    (sample_data[255:224]),
        .ring_in_valid  (ring_valid[7]),
        .ring_in_data   (ring_data[63:56]),
        .ring_out_valid (ring_valid[8]),
        .ring_out_data  (ring_data[71:64]),
        .scan_en        (scan_en),
        .scan_in        (scan_chain[39:35]),
        .scan_out       (scan_chain[44:40])
    );

    // -------------------------------------------------------------------------
    // Sample and scan ports
    // -------------------------------------------------------------------------

    assign sample0_valid = sample_valid[0];
    assign sample1_valid = sample_valid[1];
    assign sample2_valid = sample_valid[2];
    assign sample3_valid = sample_valid[3];
    assign sample4_valid = sample_valid[4];
    assign sample5_valid = sample_valid[5];
    assign sample6_valid = sample_valid[6];
    assign sample7_valid = sample_valid[7];

    assign sample0_data = sample_data[31:0];
    assign sample1_data = sample_data[63:32];
    assign sample2_data = sample_data[95:64];
    assign sample3_data = sample_data[127:96];
    assign sample4_data = sample_data[159:128];
    assign sample5_data = sample_data[191:160];
    assign sample6_data = sample_data[223:192];
    assign sample7_data = sample_data[255:224];

    // Top chains 5 and 6 are stitched in layout.
    assign scan_out = {2'b00, scan_chain[44:40]};

endmodule
