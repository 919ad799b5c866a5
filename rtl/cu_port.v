// =============================================================================
// cu_port.v: central-unit coefficient messages and energy reports
// =============================================================================

module cu_port (
    input              core_clk,
    input              reset_n,
    input              scan_en,

    input              cu_in_valid,
    input      [31:0]  cu_in_data,
    output reg         cu_in_ready,

    output reg         cu_out_valid,
    output reg [31:0]  cu_out_data,
    input              cu_out_ready,

    input              set_waiting,
    output reg         eta_valid,
    output reg [255:0] eta_set,

    input              update_done,
    input      [8:0]   next_pair,
    input      [559:0] energies,
    output reg [7:0]   update_count,

    output reg         message_error,
    output reg         report_dropped
);

    localparam [7:0] COEFFICIENT_HEADER = 8'hC1;
    localparam [7:0] REPORT_HEADER      = 8'hE1;

    // -------------------------------------------------------------------------
    // Coefficient messages in
    // -------------------------------------------------------------------------

    reg        port_cu_valid;
    reg [31:0] port_cu_data;
    reg        in_ready;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            port_cu_valid <= 1'b0;
            in_ready <= 1'b0;
            cu_in_ready <= 1'b0;
        end else begin
            port_cu_valid <= cu_in_valid;
            in_ready <= cu_in_ready;
            cu_in_ready <= !set_waiting;
        end
    end

    always @(posedge core_clk) begin
        port_cu_data <= cu_in_data;
    end

    wire in_take = port_cu_valid && in_ready;

    // message framing
    reg        in_message;
    reg  [2:0] word_count;
    reg [223:0] assembly;
    wire        assembly_clock;
    wire        word_take  = in_take && in_message;
    wire        set_done   = word_take && word_count == 3'd7;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            in_message <= 1'b0;
            word_count <= 3'd0;
            message_error <= 1'b0;
            eta_valid <= 1'b0;
        end else begin
            message_error <= in_take && !in_message && port_cu_data[31:24] != COEFFICIENT_HEADER;
            eta_valid <= set_done;

            if (in_take && !in_message && port_cu_data[31:24] == COEFFICIENT_HEADER) begin
                in_message <= 1'b1;
                word_count <= 3'd0;
            end else if (word_take) begin
                word_count <= word_count + 3'd1;
                if (word_count == 3'd7)
                    in_message <= 1'b0;
            end
        end
    end

    // Words shift in from the top. The eighth word goes straight into the
    // complete set, so the assembly holds seven.
    clock_gate u_gate_assembly (
        .clock       (core_clk),
        .enable      (word_take),
        .scan_en     (scan_en),
        .gated_clock (assembly_clock)
    );

    always @(posedge assembly_clock) begin
        assembly <= {port_cu_data, assembly[223:32]};
    end

    // newest complete set
    wire eta_clock;

    clock_gate u_gate_eta (
        .clock       (core_clk),
        .enable      (set_done),
        .scan_en     (scan_en),
        .gated_clock (eta_clock)
    );

    always @(posedge eta_clock) begin
        eta_set <= {port_cu_data, assembly};
    end

    // -------------------------------------------------------------------------
    // Energy reports out
    // -------------------------------------------------------------------------

    reg  [4:0]   report_words;
    reg  [511:0] report;
    reg  [31:0]  next_word;
    reg          next_valid;
    wire         report_busy  = report_words != 5'd0 || next_valid || cu_out_valid;
    wire         report_load  = update_done && !report_busy;
    wire         report_shift = !next_valid && report_words != 5'd0;
    wire [7:0]   report_count = update_count + 8'd1;
    wire [31:0]  header       = {REPORT_HEADER, report_count, 7'd0, next_pair};
    wire [511:0] energy_words;
    wire         report_clock;

    genvar user;

    generate
        for (user = 0; user < 16; user = user + 1) begin : g_energy
            assign energy_words[32*user +: 32] = energies[35*user + 3 +: 32];
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!reset_n) begin
            update_count <= 8'd0;
            report_dropped <= 1'b0;
        end else begin
            report_dropped <= update_done && report_busy;
            if (update_done)
                update_count <= report_count;
        end
    end

    // The energies are copied whole, because a later update can complete
    // while this report waits for cu_out_ready.
    clock_gate u_gate_report (
        .clock       (core_clk),
        .enable      (report_load || report_shift),
        .scan_en     (scan_en),
        .gated_clock (report_clock)
    );

    always @(posedge report_clock) begin
        if (report_load)
            report <= energy_words;
        else
            report <= {32'd0, report[511:32]};
    end

    // staging word
    always @(posedge core_clk) begin
        if (!reset_n)
            report_words <= 5'd0;
        else if (report_load)
            report_words <= 5'd16;
        else if (report_shift)
            report_words <= report_words - 5'd1;
    end

    always @(posedge core_clk) begin
        if (report_load)
            next_word <= header;
        else if (report_shift)
            next_word <= report[31:0];
    end

    // cu_out_ready enables the clock gate of the output register. A
    // registered copy would arrive one cycle after the beat it acknowledges,
    // and the gate keeps the port's load to one cell.
    wire out_load = !cu_out_valid || cu_out_ready;
    wire out_clock;

    clock_gate u_gate_out (
        .clock       (core_clk),
        .enable      (out_load || !reset_n),
        .scan_en     (scan_en),
        .gated_clock (out_clock)
    );

    always @(posedge out_clock) begin
        if (!reset_n) begin
            cu_out_valid <= 1'b0;
            cu_out_data <= 32'd0;
        end else begin
            cu_out_valid <= next_valid;
            cu_out_data <= next_word;
        end
    end

    always @(posedge core_clk) begin
        if (!reset_n)
            next_valid <= 1'b0;
        else if (report_load || report_shift)
            next_valid <= 1'b1;
        else if (out_load)
            next_valid <= 1'b0;
    end

endmodule
