// =============================================================================
// symbol_scaler.v: symbol framing, gain sets and per-user scaling
// =============================================================================

module symbol_scaler (
    input              core_clk,
    input              reset_n,
    input              scan_en,

    input              sym_valid,
    input              sym_first,
    input      [63:0]  sym_data,

    input              eta_valid,
    input      [255:0] eta_set,
    input              update_done,
    input              nu_busy,
    input      [8:0]   done_pair,
    input      [351:0] done_nu,
    input      [4:0]   control_shift,
    input              update_active,

    output reg         bus_valid,
    output reg         bus_first,
    output reg         bus_live,
    output reg [8:0]   bus_pair,
    output reg [4:0]   bus_shift,
    output reg [7:0]   bus_exponent,
    output reg [63:0]  bus_data,

    output             symbol_start,
    output reg         symbol_active,
    output             set_waiting,
    output reg         framing_error,
    output reg         symbol_during_update,
    output     [3:0]   gain_state
);

    localparam [11:0] LAST_TONE  = 12'd3275;
    localparam [15:0] NU_SCALE   = 16'd47943;
    localparam [4:0]  RESET_SHIFT = 5'd15;

    // -------------------------------------------------------------------------
    // North port registers (edge 0)
    // -------------------------------------------------------------------------

    reg        port_sym_valid;
    reg        port_sym_first;
    reg [63:0] port_sym_data;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            port_sym_valid <= 1'b0;
            port_sym_first <= 1'b0;
        end else begin
            port_sym_valid <= sym_valid;
            port_sym_first <= sym_first;
        end
    end

    always @(posedge core_clk) begin
        port_sym_data <= sym_data;
    end

    // -------------------------------------------------------------------------
    // Symbol framing
    // -------------------------------------------------------------------------

    reg        symbol_finished;
    reg [2:0]  beat_count;
    reg [11:0] tone_count;

    wire take_first  = port_sym_valid && port_sym_first && (!symbol_active || beat_count == 3'd0);
    wire take_beat   = port_sym_valid && !port_sym_first && symbol_active;
    wire error_first = port_sym_valid && port_sym_first && symbol_active && beat_count != 3'd0;
    wire error_extra = port_sym_valid && !port_sym_first && symbol_finished;
    wire last_beat   = take_beat && tone_count == LAST_TONE && beat_count == 3'd7;

    reg  [2:0] next_beat_count;

    always @(*) begin
        if (take_first)
            next_beat_count = 3'd1;
        else if (take_beat)
            next_beat_count = beat_count + 3'd1;
        else
            next_beat_count = beat_count;
    end

    assign symbol_start = take_first;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            symbol_active <= 1'b0;
            symbol_finished <= 1'b0;
            beat_count <= 3'd0;
            tone_count <= 12'd0;
            framing_error <= 1'b0;
            symbol_during_update <= 1'b0;
        end else begin
            framing_error <= error_first || error_extra;
            symbol_during_update <= take_first && update_active;

            if (error_first || error_extra) begin
                symbol_active <= 1'b0;
                symbol_finished <= 1'b0;
                beat_count <= 3'd0;
            end else if (take_first) begin
                symbol_active <= 1'b1;
                symbol_finished <= 1'b0;
                beat_count <= 3'd1;
                tone_count <= 12'd0;
            end else if (take_beat) begin
                beat_count <= next_beat_count;
                if (beat_count == 3'd7)
                    tone_count <= tone_count + 12'd1;
                if (last_beat) begin
                    symbol_active <= 1'b0;
                    symbol_finished <= 1'b1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Gain forming
    // -------------------------------------------------------------------------

    // Gains of user k sit in [20*k+19 : 20*k] as {qe[3:0], qm[15:0]}.
    reg          have_eta;
    reg          have_update;
    reg          forming;
    reg  [3:0]   form_index;
    reg  [4:0]   result_count;
    reg          waiting_ready;
    reg  [8:0]   waiting_pair;
    reg  [319:0] forming_table;
    reg  [319:0] waiting_table;

    // An eta set that arrives while the nu bank is being rewritten is formed
    // at update_done instead, so that no set mixes two updates' nu values.
    wire form_start = (update_done || (eta_valid && !nu_busy))
                   && (have_eta || eta_valid)
                   && (have_update || update_done);
    wire form_stop  = nu_busy && !update_done;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            have_eta <= 1'b0;
            have_update <= 1'b0;
        end else begin
            if (eta_valid)
                have_eta <= 1'b1;
            if (update_done)
                have_update <= 1'b1;
        end
    end

    // user select
    wire [15:0] select_eta  = eta_set[16*form_index +: 16];
    wire [21:0] select_nu   = done_nu[22*form_index +: 22];
    wire        pair_member = done_pair[8]
                           && (done_pair[3:0] == form_index || done_pair[7:4] == form_index);

    reg         stage0_valid;
    reg  [15:0] stage0_eta;
    reg  [15:0] stage0_u;
    reg  [4:0]  stage0_j;
    reg         stage0_zero;
    reg         stage0_member;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            forming <= 1'b0;
            form_index <= 4'd0;
            stage0_valid <= 1'b0;
        end else if (form_start) begin
            forming <= 1'b1;
            form_index <= 4'd0;
            stage0_valid <= 1'b0;
        end else if (form_stop) begin
            forming <= 1'b0;
            form_index <= 4'd0;
            stage0_valid <= 1'b0;
        end else begin
            stage0_valid <= forming;
            if (forming) begin
                form_index <= form_index + 4'd1;
                if (form_index == 4'd15)
                    forming <= 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        stage0_eta <= select_eta;
        stage0_u <= select_nu[15:0];
        stage0_j <= select_nu[20:16];
        stage0_zero <= select_nu[21];
        stage0_member <= pair_member;
    end

    // eta times the constant
    reg         stage1_valid;
    reg  [31:0] stage1_scaled_eta;
    reg  [15:0] stage1_eta;
    reg  [15:0] stage1_u;
    reg  [4:0]  stage1_j;
    reg         stage1_zero;
    reg         stage1_member;

    always @(posedge core_clk) begin
        stage1_scaled_eta <= stage0_eta * NU_SCALE;
        stage1_eta <= stage0_eta;
        stage1_u <= stage0_u;
        stage1_j <= stage0_j;
        stage1_zero <= stage0_zero;
        stage1_member <= stage0_member;
    end

    // four partial products with u
    reg         stage2_valid;
    reg  [23:0] stage2_partial [0:3];
    reg  [15:0] stage2_eta;
    reg  [4:0]  stage2_j;
    reg         stage2_zero;
    reg         stage2_member;

    always @(posedge core_clk) begin
        stage2_partial[0] <= stage1_scaled_eta[15:0] * stage1_u[7:0];
        stage2_partial[1] <= stage1_scaled_eta[15:0] * stage1_u[15:8];
        stage2_partial[2] <= stage1_scaled_eta[31:16] * stage1_u[7:0];
        stage2_partial[3] <= stage1_scaled_eta[31:16] * stage1_u[15:8];
        stage2_eta <= stage1_eta;
        stage2_j <= stage1_j;
        stage2_zero <= stage1_zero;
        stage2_member <= stage1_member;
    end

    // full product V
    reg         stage3_valid;
    reg  [47:0] stage3_value;
    reg  [15:0] stage3_eta;
    reg  [4:0]  stage3_j;
    reg         stage3_zero;
    reg         stage3_member;

    always @(posedge core_clk) begin
        stage3_value <= {24'd0, stage2_partial[0]}
                      + {16'd0, stage2_partial[1], 8'd0}
                      + {8'd0, stage2_partial[2], 16'd0}
                      + {stage2_partial[3], 24'd0};
        stage3_eta <= stage2_eta;
        stage3_j <= stage2_j;
        stage3_zero <= stage2_zero;
        stage3_member <= stage2_member;
    end

    // exponent and shift from the length of V
    reg  [5:0]  value_length;
    integer     bit_index;

    always @(*) begin
        value_length = 6'd0;
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin
            if (stage3_value[bit_index])
                value_length = bit_index[5:0] + 6'd1;
        end
    end

    wire signed [7:0] length_excess = $signed({2'b00, value_length})
                                    - $signed({{3{stage3_j[4]}}, stage3_j})
                                    - 8'sd40;
    wire        [3:0] gain_exponent = length_excess < 8'sd0  ? 4'd0
                                    : length_excess > 8'sd15 ? 4'd15
                                    : length_excess[3:0];

    reg         stage4_valid;
    reg  [47:0] stage4_value;
    reg  [5:0]  stage4_shift;
    reg  [3:0]  stage4_exponent;
    reg  [15:0] stage4_eta;
    reg         stage4_zero;
    reg         stage4_member;

    always @(posedge core_clk) begin
        stage4_value <= stage3_value;
        stage4_shift <= 6'd24 + {stage3_j[4], stage3_j} + {2'b00, gain_exponent};
        stage4_exponent <= gain_exponent;
        stage4_eta <= stage3_eta;
        stage4_zero <= stage3_zero;
        stage4_member <= stage3_member;
    end

    // rounding half
    reg         stage5_valid;
    reg  [48:0] stage5_rounded;
    reg  [5:0]  stage5_shift;
    reg  [3:0]  stage5_exponent;
    reg  [15:0] stage5_eta;
    reg         stage5_zero;
    reg         stage5_member;

    always @(posedge core_clk) begin
        stage5_rounded <= {1'b0, stage4_value} + (49'd1 << (stage4_shift - 6'd1));
        stage5_shift <= stage4_shift;
        stage5_exponent <= stage4_exponent;
        stage5_eta <= stage4_eta;
        stage5_zero <= stage4_zero;
        stage5_member <= stage4_member;
    end

    // shift, saturate and select
    wire [48:0] shifted_value = stage5_rounded >> stage5_shift;
    wire [15:0] saturated     = |shifted_value[48:16] ? 16'hFFFF : shifted_value[15:0];

    reg  [19:0] user_gain;

    always @(*) begin
        if (stage5_member)
            user_gain = {4'd0, stage5_eta};
        else if (stage5_zero)
            user_gain = 20'd0;
        else
            user_gain = {stage5_exponent, saturated};
    end

    // pipeline valids
    always @(posedge core_clk) begin
        if (!reset_n || form_start || form_stop) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
        end else begin
            stage1_valid <= stage0_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
        end
    end

    // Sets being formed and waiting. The gains are shifted into the forming
    // table; the set is complete when its sixteenth gain is done, and only
    // then is it copied into the waiting table. A waiting set stays ready
    // until a swap takes it or a completed set replaces it.
    wire form_done = stage5_valid && result_count == 5'd15 && !form_start && !form_stop;
    wire forming_clock;
    wire waiting_clock;

    clock_gate u_gate_forming (
        .clock       (core_clk),
        .enable      (stage5_valid),
        .scan_en     (scan_en),
        .gated_clock (forming_clock)
    );

    clock_gate u_gate_waiting (
        .clock       (core_clk),
        .enable      (form_done),
        .scan_en     (scan_en),
        .gated_clock (waiting_clock)
    );

    wire [319:0] formed_table = {user_gain, forming_table[319:20]};

    always @(posedge forming_clock) begin
        forming_table <= formed_table;
    end

    always @(posedge waiting_clock) begin
        waiting_table <= formed_table;
    end

    wire swap = take_first && waiting_ready;

    reg waiting_ready_next;

    always @(*) begin
        if (form_done)
            waiting_ready_next = 1'b1;
        else if (swap)
            waiting_ready_next = 1'b0;
        else
            waiting_ready_next = waiting_ready;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            result_count <= 5'd0;
            waiting_ready <= 1'b0;
            waiting_pair <= 9'd0;
        end else begin
            waiting_ready <= waiting_ready_next;
            if (form_start || form_stop)
                result_count <= 5'd0;
            else if (stage5_valid)
                result_count <= result_count + 5'd1;
            if (form_done)
                waiting_pair <= done_pair;
        end
    end

    assign set_waiting = waiting_ready;

    // -------------------------------------------------------------------------
    // Active set, swapped at sym_first
    // -------------------------------------------------------------------------

    reg  [319:0] active_table;
    reg  [8:0]   active_pair;
    reg          active_live;
    reg  [4:0]   active_shift;
    wire         active_clock;

    clock_gate u_gate_active (
        .clock       (core_clk),
        .enable      (swap || !reset_n),
        .scan_en     (scan_en),
        .gated_clock (active_clock)
    );

    always @(posedge active_clock) begin
        if (!reset_n)
            active_table <= 320'd0;
        else
            active_table <= waiting_table;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            active_pair <= 9'd0;
            active_live <= 1'b0;
            active_shift <= RESET_SHIFT;
        end else if (take_first) begin
            active_shift <= control_shift;
            if (swap) begin
                active_pair <= waiting_pair;
                active_live <= 1'b1;
            end
        end
    end

    assign gain_state = {have_update, have_eta, waiting_ready, active_live};

    // -------------------------------------------------------------------------
    // Gain select for each beat
    // -------------------------------------------------------------------------

    // The gains of the next expected beat are read ahead into a register, so
    // that only a small mux stands between the port register and the multipliers.
    wire [319:0] next_table = swap ? waiting_table : active_table;
    reg  [39:0]  beat_gain;

    always @(posedge core_clk) begin
        beat_gain <= next_table[40*next_beat_count +: 40];
    end

    // The gains of user pair 0 in the set that a first beat would use are
    // also read a cycle ahead, from the next state of the two tables, and a
    // copy of the port's first bit selects them.
    wire [39:0] waiting_low_next = form_done ? forming_table[59:20] : waiting_table[39:0];
    wire [39:0] active_low_next  = swap ? waiting_table[39:0] : active_table[39:0];
    reg  [39:0] first_gain;
    reg         port_sym_first_select;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            first_gain <= 40'd0;
            port_sym_first_select <= 1'b0;
        end else begin
            first_gain <= waiting_ready_next ? waiting_low_next : active_low_next;
            port_sym_first_select <= sym_first;
        end
    end

    wire [39:0] gain = port_sym_first_select ? first_gain : beat_gain;

    // -------------------------------------------------------------------------
    // Scaler products (edge 1)
    // -------------------------------------------------------------------------

    // Each product is left in carry-save form, a sum and a carry vector of
    // 32 bits, with the rounding half already added in. Every sum is kept
    // modulo 2^32, which holds a 16 x 16 product and its rounding exactly.
    reg                stage_valid;
    reg                stage_first;
    reg         [7:0]  stage_exponent;
    reg         [31:0] stage_sum [0:3];
    reg         [31:0] stage_carry [0:3];

    wire        [15:0] symbol_part [0:3];
    wire        [15:0] mantissa [0:3];

    assign symbol_part[0] = port_sym_data[15:0];
    assign symbol_part[1] = port_sym_data[31:16];
    assign symbol_part[2] = port_sym_data[47:32];
    assign symbol_part[3] = port_sym_data[63:48];
    assign mantissa[0]    = gain[15:0];
    assign mantissa[1]    = gain[15:0];
    assign mantissa[2]    = gain[35:20];
    assign mantissa[3]    = gain[35:20];

    // full adder on each bit: {carry, sum}
    function [63:0] compress;
        input [31:0] first;
        input [31:0] second;
        input [31:0] third;
        begin
            compress[31:0] = first ^ second ^ third;
            compress[63:32] = {(first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]), 1'b0};
        end
    endfunction

    // The mantissa is recoded in radix 4 (digits -2 to 2), which gives nine
    // rows and four levels of full adders. The symbol arrives late from the
    // port register, so only a select and an inversion stand in front of the
    // adders. A negative row's +1 and the rounding half sit in free low bits
    // of the next row.
    function [63:0] scale_carry_save;
        input [15:0] symbol;
        input [15:0] gain_mantissa;
        reg   [18:0] digits;
        reg   [31:0] single;
        reg   [31:0] double;
        reg   [31:0] magnitude;
        reg   [8:0]  negative;
        reg   [287:0] rows;
        reg   [191:0] level_1;
        reg   [127:0] level_2;
        reg   [95:0]  level_3;
        integer       row;
        begin
            digits = {2'b00, gain_mantissa, 1'b0};
            single = {{16{symbol[15]}}, symbol};
            double = {{15{symbol[15]}}, symbol, 1'b0};
            for (row = 0; row < 9; row = row + 1) begin
                if (digits[2 * row +: 3] == 3'b001 || digits[2 * row +: 3] == 3'b010
                        || digits[2 * row +: 3] == 3'b101 || digits[2 * row +: 3] == 3'b110)
                    magnitude = single;
                else if (digits[2 * row +: 3] == 3'b011 || digits[2 * row +: 3] == 3'b100)
                    magnitude = double;
                else
                    magnitude = 32'd0;
                negative[row] = digits[2 * row + 2];
                rows[32 * row +: 32] = (magnitude ^ {32{negative[row]}}) << (2 * row);
            end
            for (row = 1; row < 8; row = row + 1)
                rows[32 * row + 2 * row - 2] = negative[row - 1];
            rows[256 + 14] = !negative[7];
            rows[256 + 15] = negative[7];

            for (row = 0; row < 3; row = row + 1)
                level_1[64 * row +: 64] = compress(rows[96 * row +: 32], rows[96 * row + 32 +: 32], rows[96 * row + 64 +: 32]);

            for (row = 0; row < 2; row = row + 1)
                level_2[64 * row +: 64] = compress(level_1[96 * row +: 32], level_1[96 * row + 32 +: 32], level_1[96 * row + 64 +: 32]);

            level_3[0 +: 64] = compress(level_2[0 +: 32], level_2[32 +: 32], level_2[64 +: 32]);
            level_3[64 +: 32] = level_2[96 +: 32];

            scale_carry_save = compress(level_3[0 +: 32], level_3[32 +: 32], level_3[64 +: 32]);
        end
    endfunction

    always @(posedge core_clk) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
            stage_first <= 1'b0;
        end else begin
            stage_valid <= take_first || take_beat;
            stage_first <= take_first;
        end
    end

    integer part;

    always @(posedge core_clk) begin
        stage_exponent <= {gain[39:36], gain[19:16]};
        for (part = 0; part < 4; part = part + 1)
            {stage_carry[part], stage_sum[part]} <= scale_carry_save(symbol_part[part], mantissa[part]);
    end

    // -------------------------------------------------------------------------
    // Round, saturate: bus source register (edge 2)
    // -------------------------------------------------------------------------

    // The rounded value is bits 31 to 15 of the total, and it lies outside
    // 16 bits exactly when bits 31 and 30 differ.
    function [15:0] round_saturate;
        input [31:0] sum;
        input [31:0] carry;
        reg   [31:0] total;
        begin
            total = sum + carry;
            if (total[31] == total[30])
                round_saturate = total[30:15];
            else
                round_saturate = total[31] ? 16'h8000 : 16'h7FFF;
        end
    endfunction

    always @(posedge core_clk) begin
        if (!reset_n) begin
            bus_valid <= 1'b0;
            bus_first <= 1'b0;
            bus_live <= 1'b0;
            bus_pair <= 9'd0;
            bus_shift <= RESET_SHIFT;
        end else begin
            bus_valid <= stage_valid;
            bus_first <= stage_first;
            bus_live <= active_live;
            bus_pair <= active_pair;
            bus_shift <= active_shift;
        end
    end

    always @(posedge core_clk) begin
        bus_exponent <= stage_exponent;
        bus_data[15:0] <= round_saturate(stage_sum[0], stage_carry[0]);
        bus_data[31:16] <= round_saturate(stage_sum[1], stage_carry[1]);
        bus_data[47:32] <= round_saturate(stage_sum[2], stage_carry[2]);
        bus_data[63:48] <= round_saturate(stage_sum[3], stage_carry[3]);
    end

endmodule
