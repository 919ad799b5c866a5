// ============================================================================
// reduce_invert.v: Gram reduction, 2x2 inversion, energies and nu
// ============================================================================

module reduce_invert (
    input              core_clk,
    input              reset_n,
    input      [7:0]   gram_valid,
    input      [511:0] gram_data,
    input              update_start,
    output reg         inv_valid,
    output reg [63:0]  inv_data,
    output reg         pair_sent,
    output reg         update_done,
    output reg [8:0]   done_pair,
    output             nu_busy,
    output     [351:0] done_nu,
    output reg [8:0]   next_pair,
    output     [559:0] energies,
    output reg [7:0]   loop_max,
    input              loop_clear,
    input              scan_en
);

    localparam [8:0] GRAM_BEATS = 9'd274;

    localparam [2:0] PHASE_IDLE    = 3'd0;
    localparam [2:0] PHASE_GRAM    = 3'd1;
    localparam [2:0] PHASE_REQUEST = 3'd2;
    localparam [2:0] PHASE_ENERGY  = 3'd3;
    localparam [2:0] PHASE_ROOTS   = 3'd4;
    localparam [2:0] PHASE_DRAIN   = 3'd5;
    localparam [2:0] PHASE_PAIR    = 3'd6;
    localparam [2:0] PHASE_DONE    = 3'd7;

    integer partition;
    integer position;

    // ========================================================================
    // Reset
    // ========================================================================

    // The unit stands at the centre of the strip, so the core reset is taken
    // through a register of its own there. It leaves reset one cycle after
    // the port units, well before its first input can arrive.
    reg unit_reset_n;

    always @(posedge core_clk) begin
        unit_reset_n <= reset_n;
    end

    // ========================================================================
    // Arithmetic functions
    // ========================================================================

    // value >> (2 index + 1), index 0 to 8
    function [34:0] scale_down;
        input signed [34:0] value;
        input        [3:0]  index;
        integer             step;
        begin
            scale_down = value >>> 1;
            for (step = 1; step < 9; step = step + 1)
                if (index == step[3:0])
                    scale_down = value >>> (2 * step + 1);
        end
    endfunction

    // Shift left until bit 63 is set: {shift, shifted value}
    function [69:0] normalize;
        input [63:0] value;
        reg   [63:0] shifted;
        reg   [5:0]  shift;
        begin
            shifted = value;
            shift = 6'd0;
            if (shifted[63:32] == 32'd0) begin
                shift[5] = 1'b1;
                shifted = {shifted[31:0], 32'd0};
            end
            if (shifted[63:48] == 16'd0) begin
                shift[4] = 1'b1;
                shifted = {shifted[47:0], 16'd0};
            end
            if (shifted[63:56] == 8'd0) begin
                shift[3] = 1'b1;
                shifted = {shifted[55:0], 8'd0};
            end
            if (shifted[63:60] == 4'd0) begin
                shift[2] = 1'b1;
                shifted = {shifted[59:0], 4'd0};
            end
            if (shifted[63:62] == 2'd0) begin
                shift[1] = 1'b1;
                shifted = {shifted[61:0], 2'd0};
            end
            if (!shifted[63]) begin
                shift[0] = 1'b1;
                shifted = {shifted[62:0], 1'b0};
            end
            normalize = {shift, shifted};
        end
    endfunction

    function [35:0] magnitude;
        input [35:0] value;
        begin
            if (value[35])
                magnitude = 36'd0 - value;
            else
                magnitude = value;
        end
    endfunction

    // max(0, len(value) - 15)
    function [4:0] excess_length;
        input [35:0] value;
        integer      bit_index;
        begin
            excess_length = 5'd0;
            for (bit_index = 15; bit_index < 36; bit_index = bit_index + 1)
                if (value[bit_index])
                    excess_length = bit_index[4:0] - 5'd14;
        end
    endfunction

    // sat(rnd(value, shift), 16), with the rounding done as ((2 value >> shift) + 1) >> 1.
    // Only 18 bits of the shifted value are added; above them it saturates.
    function [15:0] round_saturate;
        input signed [35:0] value;
        input        [4:0]  shift;
        reg   signed [36:0] shifted;
        reg          [18:0] rounded;
        begin
            shifted = $signed({value, 1'b0}) >>> shift;
            rounded = {shifted[17], shifted[17:0]} + 19'd1;
            if (shifted[36:17] != {20{shifted[36]}})
                round_saturate = shifted[36] ? 16'h8000 : 16'h7FFF;
            else if (rounded[18:16] == 3'b000 || rounded[18:16] == 3'b111)
                round_saturate = rounded[16:1];
            else
                round_saturate = rounded[18] ? 16'h8000 : 16'h7FFF;
        end
    endfunction

    // ========================================================================
    // Input registers
    // ========================================================================

    reg [7:0]   gram_valid_in;
    reg [511:0] gram_data_in;
    reg         start_in;

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            gram_valid_in <= 8'd0;
            start_in <= 1'b0;
        end else begin
            gram_valid_in <= gram_valid;
            start_in <= update_start;
        end
    end

    always @(posedge core_clk) begin
        gram_data_in <= gram_data;
    end

    // ========================================================================
    // Update sequence
    // ========================================================================

    reg [2:0] phase;
    reg [8:0] update_pair;
    reg [2:0] energy_count;
    reg [3:0] feed_index;
    reg [4:0] root_count;
    reg       round_valid;
    reg       energy_load;

    wire energy_accept = (phase == PHASE_ENERGY) && (&gram_valid_in);
    wire feeding = (phase == PHASE_ROOTS);
    wire send_request = (phase == PHASE_REQUEST) && !round_valid;
    wire send_pair = (phase == PHASE_PAIR) && !round_valid;

    // ------------------------------------------------------------------------
    // Beat kinds per partition
    // ------------------------------------------------------------------------

    reg [8:0] gram_count [0:7];
    reg [7:0] partition_done;
    reg [7:0] gram_beat;
    reg [7:0] second_beat;
    reg [7:0] done_beat;
    reg       live_beat;

    // Whether a partition still owes Gram beats is kept in a register, so
    // that no count compare stands in front of the group sums.
    reg [7:0] expecting;

    always @(*) begin
        for (partition = 0; partition < 8; partition = partition + 1) begin
            live_beat = gram_valid_in[partition] && !partition_done[partition] && (phase == PHASE_GRAM);
            gram_beat[partition] = live_beat && expecting[partition];
            second_beat[partition] = live_beat && expecting[partition] && gram_count[partition][0];
            done_beat[partition] = live_beat && !expecting[partition];
        end
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n || start_in) begin
            for (partition = 0; partition < 8; partition = partition + 1)
                gram_count[partition] <= 9'd0;
            partition_done <= 8'd0;
        end else begin
            for (partition = 0; partition < 8; partition = partition + 1)
                if (gram_beat[partition])
                    gram_count[partition] <= gram_count[partition] + 9'd1;
            partition_done <= partition_done | done_beat;
        end
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            expecting <= 8'd0;
        end else if (start_in) begin
            expecting <= {8{next_pair[8]}};
        end else begin
            for (partition = 0; partition < 8; partition = partition + 1)
                if (gram_beat[partition] && gram_count[partition] == GRAM_BEATS - 9'd1)
                    expecting[partition] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Phase
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            phase <= PHASE_IDLE;
            update_pair <= 9'd0;
            energy_count <= 3'd0;
            feed_index <= 4'd0;
        end else if (start_in) begin
            phase <= PHASE_GRAM;
            update_pair <= next_pair;
        end else begin
            case (phase)
                PHASE_GRAM: begin
                    if (&partition_done)
                        phase <= PHASE_REQUEST;
                end
                PHASE_REQUEST: begin
                    energy_count <= 3'd0;
                    if (send_request)
                        phase <= PHASE_ENERGY;
                end
                PHASE_ENERGY: begin
                    feed_index <= 4'd0;
                    if (energy_load) begin
                        energy_count <= energy_count + 3'd1;
                        if (energy_count == 3'd7)
                            phase <= PHASE_ROOTS;
                    end
                end
                PHASE_ROOTS: begin
                    feed_index <= feed_index + 4'd1;
                    if (feed_index == 4'd15)
                        phase <= PHASE_DRAIN;
                end
                PHASE_DRAIN: begin
                    if (root_count == 5'd16)
                        phase <= PHASE_PAIR;
                end
                PHASE_PAIR: begin
                    if (send_pair)
                        phase <= PHASE_DONE;
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // ========================================================================
    // Group sums
    // ========================================================================

    // Gram beats of different partitions never overlap, so the one live
    // beat is picked by an AND-OR and summed in one accumulator. The pick
    // uses registers alone. A done beat can come beside another partition's
    // Gram beat, so expecting masks it.
    reg [7:0]  gram_pick;
    reg [63:0] gram_word;

    always @(*) begin
        gram_pick = gram_valid_in & expecting;
        gram_word = 64'd0;
        for (partition = 0; partition < 8; partition = partition + 1)
            gram_word = gram_word | (gram_data_in[64 * partition +: 64] & {64{gram_pick[partition]}});
    end

    wire any_gram = |gram_beat;
    wire any_second = |second_beat;

    reg [2:0]  group_partitions;
    reg [33:0] sum_a;
    reg [33:0] sum_d;
    reg [34:0] sum_re;
    reg [34:0] sum_im;

    wire group_first = (group_partitions == 3'd0);
    wire group_last = any_second && (group_partitions == 3'd7);

    wire [34:0] last_re = (group_first ? 35'd0 : sum_re) + {{3{gram_word[31]}}, gram_word[31:0]};
    wire [34:0] last_im = (group_first ? 35'd0 : sum_im) + {{3{gram_word[63]}}, gram_word[63:32]};

    always @(posedge core_clk) begin
        if (!unit_reset_n || start_in)
            group_partitions <= 3'd0;
        else if (any_second)
            group_partitions <= group_partitions + 3'd1;
    end

    always @(posedge core_clk) begin
        if (any_gram && !any_second) begin
            sum_a <= (group_first ? 34'd0 : sum_a) + {2'd0, gram_word[31:0]};
            sum_d <= (group_first ? 34'd0 : sum_d) + {2'd0, gram_word[63:32]};
        end
        if (any_second) begin
            sum_re <= last_re;
            sum_im <= last_im;
        end
    end

    // ------------------------------------------------------------------------
    // Normalize
    // ------------------------------------------------------------------------

    // A and D are complete once the last partition's Gram 1 beat is in, so
    // the shift is found from the registered sums while B takes its last add.
    wire [33:0] peak = sum_a | sum_d;
    reg  [3:0]  scale_next;

    always @(*) begin
        scale_next = 4'd0;
        for (position = 1; position < 9; position = position + 1)
            if (|peak[2 * position + 16 +: 2])
                scale_next = position[3:0];
    end

    wire [34:0] scaled_a = scale_down({1'b0, sum_a}, scale_next);
    wire [34:0] scaled_d = scale_down({1'b0, sum_d}, scale_next);
    wire [34:0] scaled_re = scale_down(last_re, scale_next);
    wire [34:0] scaled_im = scale_down(last_im, scale_next);

    // Floors in the partials let |Bn| exceed 2^17 by up to 4, which wraps in
    // 18 bits. det then stays far below An Dn / 64, so the group falls back as
    // in the model and Bn is not used.
    wire [17:0] short_re = scaled_re[17:0];
    wire [17:0] short_im = scaled_im[17:0];

    // Held until the next group, which is at least 64 cycles behind, so
    // every later stage of both columns reads these registers directly.
    reg [16:0] norm_a;
    reg [16:0] norm_d;
    reg [17:0] norm_re;
    reg [17:0] norm_im;
    reg [17:0] norm_im_conj;
    reg [3:0]  norm_scale;
    reg        group_valid;

    always @(posedge core_clk) begin
        if (group_last) begin
            norm_a <= scaled_a[16:0];
            norm_d <= scaled_d[16:0];
            norm_re <= short_re;
            norm_im <= short_im;
            norm_scale <= scale_next;
        end
        if (group_valid)
            norm_im_conj <= 18'd0 - norm_im;
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n)
            group_valid <= 1'b0;
        else
            group_valid <= group_last;
    end

    // ========================================================================
    // Energies
    // ========================================================================

    // Partitions 0 to 3 and 4 to 7 are summed a cycle ahead of the total.
    reg [33:0] west_even;
    reg [33:0] west_odd;
    reg [33:0] east_even;
    reg [33:0] east_odd;

    always @(*) begin
        west_even = 34'd0;
        west_odd = 34'd0;
        east_even = 34'd0;
        east_odd = 34'd0;
        for (partition = 0; partition < 4; partition = partition + 1) begin
            west_even = west_even + {2'd0, gram_data_in[64 * partition +: 32]};
            west_odd = west_odd + {2'd0, gram_data_in[64 * partition + 32 +: 32]};
            east_even = east_even + {2'd0, gram_data_in[64 * partition + 256 +: 32]};
            east_odd = east_odd + {2'd0, gram_data_in[64 * partition + 288 +: 32]};
        end
    end

    reg [33:0] half_west_even;
    reg [33:0] half_west_odd;
    reg [33:0] half_east_even;
    reg [33:0] half_east_odd;

    always @(posedge core_clk) begin
        half_west_even <= west_even;
        half_west_odd <= west_odd;
        half_east_even <= east_even;
        half_east_odd <= east_odd;
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n)
            energy_load <= 1'b0;
        else
            energy_load <= energy_accept;
    end

    wire [34:0] energy_even = {1'b0, half_west_even} + {1'b0, half_east_even};
    wire [34:0] energy_odd = {1'b0, half_west_odd} + {1'b0, half_east_odd};

    wire        energy_clock;
    reg [559:0] energy_bank;

    clock_gate u_energy_gate (
        .clock       (core_clk),
        .enable      (energy_load),
        .scan_en     (scan_en),
        .gated_clock (energy_clock)
    );

    // Beat i shifts in at the top, so after eight beats user k sits at 35 k.
    always @(posedge energy_clock) begin
        energy_bank <= {energy_odd, energy_even, energy_bank[559:70]};
    end

    assign energies = energy_bank;

    wire [34:0] feed_energy = energy_bank[35 * feed_index +: 35];

    // ------------------------------------------------------------------------
    // Strong pair
    // ------------------------------------------------------------------------

    reg [34:0] best_value;
    reg [3:0]  best_user;
    reg [34:0] second_value;
    reg [3:0]  second_user;

    // Users are scanned in rising order with strict compares, so a tie keeps
    // the lower user and a zero energy is never taken.
    always @(posedge core_clk) begin
        if (phase == PHASE_ENERGY) begin
            best_value <= 35'd0;
            best_user <= 4'd0;
            second_value <= 35'd0;
            second_user <= 4'd0;
        end else if (feeding) begin
            if (feed_energy > best_value) begin
                best_value <= feed_energy;
                best_user <= feed_index;
                second_value <= best_value;
                second_user <= best_user;
            end else if (feed_energy > second_value) begin
                second_value <= feed_energy;
                second_user <= feed_index;
            end
        end
    end

    wire [8:0] chosen_pair = (second_value != 35'd0) ? {1'b1, second_user, best_user} : 9'd0;

    // ========================================================================
    // Multipliers
    // ========================================================================

    // Three multipliers serve the det products, the column inputs y and the
    // coefficient products, at least a cycle apart. Their operands are
    // registers, so no select sits in front of a product.
    reg        product_det;
    reg        det_valid;
    reg [33:0] det_value;
    reg        fallback;
    reg        newton_valid;
    reg        newton_column;
    reg        newton_b;
    reg        newton_zero;
    reg [5:0]  newton_j;
    reg [15:0] newton_seed;
    reg [32:0] newton_high;
    reg [8:0]  newton_carry;

    wire [37:0] det_full;

    wire        load_column_a = product_det;
    wire        load_column_b = det_valid;
    wire        load_coef = newton_valid && newton_column;

    // ------------------------------------------------------------------------
    // Newton result u
    // ------------------------------------------------------------------------

    wire [33:0] newton_total = {newton_high[32], newton_high} + {{25{newton_carry[8]}}, newton_carry};
    wire [17:0] newton_full = {2'd0, newton_seed} + {{7{newton_total[33]}}, newton_total[33:23]};
    wire [15:0] newton_u = newton_full[17] ? 16'd0 : (newton_full[16] ? 16'hFFFF : newton_full[15:0]);

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    wire [16:0] coef_x1 = fallback ? 17'd1 : (newton_b ? norm_a : norm_d);
    wire [17:0] coef_x2_re = fallback ? 18'd0 : norm_re;
    wire [17:0] coef_x2_im = fallback ? 18'd0 : (newton_b ? norm_im : norm_im_conj);
    wire [5:0]  coef_base_next = newton_j + 6'd9 + {2'd0, norm_scale};

    reg [17:0] operand_0_a;
    reg [17:0] operand_0_b;
    reg [17:0] operand_1_a;
    reg [17:0] operand_1_b;
    reg [17:0] operand_2_a;
    reg [17:0] operand_2_b;
    reg        operand_y;
    reg        operand_coef;
    reg        operand_b;
    reg        operand_zero;
    reg [5:0]  operand_base;

    // The det operands are the default load, taken straight from the
    // normalize stage on the cycle the group's sums become An, Dn and Bn.
    always @(posedge core_clk) begin
        if (load_column_a) begin
            operand_0_a <= {1'b0, norm_d};
            operand_0_b <= {1'b0, det_full[33:17]};
            operand_1_a <= {1'b0, norm_d};
            operand_1_b <= {1'b0, det_full[16:0]};
        end else if (load_column_b) begin
            operand_0_a <= {1'b0, norm_a};
            operand_0_b <= {1'b0, det_value[33:17]};
            operand_1_a <= {1'b0, norm_a};
            operand_1_b <= {1'b0, det_value[16:0]};
        end else if (load_coef) begin
            operand_0_a <= {2'd0, newton_u};
            operand_0_b <= coef_x2_re;
            operand_1_a <= {2'd0, newton_u};
            operand_1_b <= coef_x2_im;
        end else begin
            operand_0_a <= {1'b0, scaled_a[16:0]};
            operand_0_b <= {1'b0, scaled_d[16:0]};
            operand_1_a <= short_re;
            operand_1_b <= short_re;
        end
        if (load_coef) begin
            operand_2_a <= {2'd0, newton_u};
            operand_2_b <= {1'b0, coef_x1};
        end else begin
            operand_2_a <= short_im;
            operand_2_b <= short_im;
        end
        operand_zero <= newton_zero;
        operand_base <= coef_base_next;
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            operand_y <= 1'b0;
            operand_coef <= 1'b0;
            operand_b <= 1'b0;
        end else begin
            operand_y <= load_column_a || load_column_b;
            operand_coef <= load_coef;
            operand_b <= load_column_b || (load_coef && newton_b);
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each 18 x 18 product takes two cycles: the operand times the high and
    // the low half of the other operand, then their sum.
    reg [26:0] partial_high_0;
    reg [26:0] partial_high_1;
    reg [26:0] partial_high_2;
    reg [27:0] partial_low_0;
    reg [27:0] partial_low_1;
    reg [27:0] partial_low_2;
    reg        partial_det;
    reg        partial_y;
    reg        partial_coef;
    reg        partial_b;
    reg        partial_zero;
    reg [5:0]  partial_base;

    always @(posedge core_clk) begin
        partial_high_0 <= $signed(operand_0_a) * $signed(operand_0_b[17:9]);
        partial_high_1 <= $signed(operand_1_a) * $signed(operand_1_b[17:9]);
        partial_high_2 <= $signed(operand_2_a) * $signed(operand_2_b[17:9]);
        partial_low_0 <= $signed(operand_0_a) * $signed({1'b0, operand_0_b[8:0]});
        partial_low_1 <= $signed(operand_1_a) * $signed({1'b0, operand_1_b[8:0]});
        partial_low_2 <= $signed(operand_2_a) * $signed({1'b0, operand_2_b[8:0]});
        partial_zero <= operand_zero;
        partial_base <= operand_base;
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            partial_det <= 1'b0;
            partial_y <= 1'b0;
            partial_coef <= 1'b0;
            partial_b <= 1'b0;
        end else begin
            partial_det <= group_valid;
            partial_y <= operand_y;
            partial_coef <= operand_coef;
            partial_b <= operand_b;
        end
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    reg [35:0] product_0;
    reg [35:0] product_1;
    reg [35:0] product_2;
    reg        product_y;
    reg        product_coef;
    reg        product_b;
    reg        product_zero;
    reg [5:0]  product_base;

    always @(posedge core_clk) begin
        product_0 <= {partial_high_0, 9'd0} + {{8{partial_low_0[27]}}, partial_low_0};
        product_1 <= {partial_high_1, 9'd0} + {{8{partial_low_1[27]}}, partial_low_1};
        product_2 <= {partial_high_2, 9'd0} + {{8{partial_low_2[27]}}, partial_low_2};
        product_zero <= partial_zero;
        product_base <= partial_base;
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            product_det <= 1'b0;
            product_y <= 1'b0;
            product_coef <= 1'b0;
            product_b <= 1'b0;
        end else begin
            product_det <= partial_det;
            product_y <= partial_y;
            product_coef <= partial_coef;
            product_b <= partial_b;
        end
    end

    // ========================================================================
    // det and fall-back
    // ========================================================================

    wire [37:0] gram_ad = {2'd0, product_0};
    wire [37:0] gram_re2 = {2'd0, product_1};
    wire [37:0] gram_im2 = {2'd0, product_2};

    assign det_full = gram_ad - gram_re2 - gram_im2;

    // 64 det < A D is tested as 63 A D < 64 |B|^2, next to det rather than after it.
    wire [43:0] threshold = {gram_ad, 6'd0} - {6'd0, gram_ad} - {gram_re2, 6'd0} - {gram_im2, 6'd0};
    wire        det_low = threshold[43];

    always @(posedge core_clk) begin
        if (product_det) begin
            det_value <= det_full[33:0];
            fallback <= (norm_a == 17'd0) || (norm_d == 17'd0) || det_low;
        end
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n)
            det_valid <= 1'b0;
        else
            det_valid <= product_det;
    end

    // ========================================================================
    // Reciprocal square root
    // ========================================================================

    // ------------------------------------------------------------------------
    // Column input y, or an energy for nu
    // ------------------------------------------------------------------------

    wire [50:0] y_product = {product_0[33:0], 17'd0} + {17'd0, product_1[33:0]};
    wire [16:0] y_fallback = product_b ? norm_d : norm_a;
    wire [50:0] y_column = fallback ? {34'd0, y_fallback} : y_product;

    reg [50:0] root_input;
    reg        root_input_valid;
    reg        root_input_column;
    reg        root_input_b;

    always @(posedge core_clk) begin
        if (product_y)
            root_input <= y_column;
        else
            root_input <= {16'd0, feed_energy};
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            root_input_valid <= 1'b0;
            root_input_column <= 1'b0;
            root_input_b <= 1'b0;
        end else begin
            root_input_valid <= product_y || feeding;
            root_input_column <= product_y;
            root_input_b <= product_y && product_b;
        end
    end

    // ------------------------------------------------------------------------
    // Normalize to 2^14 <= z < 2^16
    // ------------------------------------------------------------------------

    // With y placed at the top of 64 bits, len(y) = 51 - shift, so an odd
    // shift means an even length and a 16-bit z.
    wire [69:0]       input_normal = normalize({root_input, 13'd0});
    wire [5:0]        input_shift = input_normal[69:64];
    wire [6:0]        input_excess = 7'd36 - {1'b0, input_shift};
    wire [5:0]        input_exponent = input_excess[6:1];
    wire [15:0]       input_z = input_shift[0] ? input_normal[63:48] : {1'b0, input_normal[63:49]};

    reg        root_norm_valid;
    reg        root_norm_column;
    reg        root_norm_b;
    reg        root_norm_zero;
    reg [15:0] root_norm_z;
    reg [5:0]  root_norm_j;

    always @(posedge core_clk) begin
        root_norm_z <= input_z;
        root_norm_j <= input_exponent;
        root_norm_zero <= !input_normal[63];
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            root_norm_valid <= 1'b0;
            root_norm_column <= 1'b0;
            root_norm_b <= 1'b0;
        end else begin
            root_norm_valid <= root_input_valid;
            root_norm_column <= root_input_column;
            root_norm_b <= root_input_b;
        end
    end

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------

    wire [15:0] table_seed;
    wire [47:0] table_cube;
    wire [47:0] table_offset;

    rsqrt_table u_table (
        .index       (root_norm_z[15:8]),
        .seed        (table_seed),
        .seed_cube   (table_cube),
        .seed_offset (table_offset)
    );

    reg        root_seed_valid;
    reg        root_seed_column;
    reg        root_seed_b;
    reg        root_seed_zero;
    reg [5:0]  root_seed_j;
    reg [15:0] root_seed;
    reg [47:0] root_cube;
    reg [47:0] root_offset;
    reg [7:0]  root_step;

    always @(posedge core_clk) begin
        root_seed <= table_seed;
        root_cube <= table_cube;
        root_offset <= table_offset;
        root_step <= {~root_norm_z[7], root_norm_z[6:0]};
        root_seed_j <= root_norm_j;
        root_seed_zero <= root_norm_zero;
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            root_seed_valid <= 1'b0;
            root_seed_column <= 1'b0;
            root_seed_b <= 1'b0;
        end else begin
            root_seed_valid <= root_norm_valid;
            root_seed_column <= root_norm_column;
            root_seed_b <= root_norm_b;
        end
    end

    // ------------------------------------------------------------------------
    // Newton step
    // ------------------------------------------------------------------------

    // With z = 256 i + 128 + g, u0 (3 2^46 - z u0^2) >> 47 is u0 plus the
    // floor of (offset[i] - g cube[i]) / 2^47, so one 8 by 48 product does.
    // It is split at bit 24 into two 8 by 24 products, joined next cycle.
    wire signed [32:0] offset_high = $signed({{9{root_offset[47]}}, root_offset[47:24]});
    wire signed [32:0] offset_low = $signed({9'd0, root_offset[23:0]});
    wire signed [32:0] newton_high_next = offset_high - $signed(root_step) * $signed({1'b0, root_cube[47:24]});
    wire signed [32:0] newton_low_next = offset_low - $signed(root_step) * $signed({1'b0, root_cube[23:0]});

    always @(posedge core_clk) begin
        newton_seed <= root_seed;
        newton_high <= newton_high_next;
        newton_carry <= newton_low_next[32:24];
        newton_j <= root_seed_j;
        newton_zero <= root_seed_zero;
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            newton_valid <= 1'b0;
            newton_column <= 1'b0;
            newton_b <= 1'b0;
        end else begin
            newton_valid <= root_seed_valid;
            newton_column <= root_seed_column;
            newton_b <= root_seed_b;
        end
    end

    // ------------------------------------------------------------------------
    // nu bank
    // ------------------------------------------------------------------------

    wire        nu_write = newton_valid && !newton_column;
    wire        nu_clock;
    reg [351:0] nu_bank;
    wire [21:0] nu_entry = newton_zero ? {1'b1, 21'd0} : {1'b0, newton_j[4:0], newton_u};

    clock_gate u_nu_gate (
        .clock       (core_clk),
        .enable      (nu_write),
        .scan_en     (scan_en),
        .gated_clock (nu_clock)
    );

    // Users arrive in order, so after 16 shifts user k sits at 22 k.
    always @(posedge nu_clock) begin
        nu_bank <= {nu_entry, nu_bank[351:22]};
    end

    assign done_nu = nu_bank;

    // The bank shifts in the next update's values from the energy phase on,
    // so gains must not be formed from it until update_done.
    assign nu_busy = (phase == PHASE_ENERGY) || (phase == PHASE_ROOTS) || (phase == PHASE_DRAIN)
                  || (phase == PHASE_PAIR) || (phase == PHASE_DONE);

    always @(posedge core_clk) begin
        if (!unit_reset_n || phase == PHASE_ENERGY)
            root_count <= 5'd0;
        else if (nu_write)
            root_count <= root_count + 5'd1;
    end

    // ========================================================================
    // Coefficients
    // ========================================================================

    // ------------------------------------------------------------------------
    // Output exponent t and rounding shift
    // ------------------------------------------------------------------------

    wire [35:0] coef_peak = magnitude(product_2) | magnitude(product_0) | magnitude(product_1);
    wire [4:0]  coef_excess = excess_length(coef_peak);
    wire [6:0]  coef_spare = {1'b0, product_base} - {2'd0, coef_excess};
    wire [4:0]  coef_t = coef_spare[6] ? 5'd0 : ((coef_spare > 7'd31) ? 5'd31 : coef_spare[4:0]);
    wire [5:0]  coef_shift = product_base - {1'b0, coef_t};

    reg [35:0] round_p1;
    reg [35:0] round_re;
    reg [35:0] round_im;
    reg [4:0]  round_t;
    reg [4:0]  round_shift;
    reg        round_zero;
    reg        round_b;

    always @(posedge core_clk) begin
        round_p1 <= product_2;
        round_re <= product_0;
        round_im <= product_1;
        round_t <= coef_t;
        round_shift <= coef_shift[4:0];
        round_zero <= product_zero;
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            round_valid <= 1'b0;
            round_b <= 1'b0;
        end else begin
            round_valid <= product_coef;
            round_b <= product_coef && product_b;
        end
    end

    // ------------------------------------------------------------------------
    // Round, saturate and format
    // ------------------------------------------------------------------------

    wire [15:0] column_c1 = round_saturate(round_p1, round_shift);
    wire [15:0] column_re = round_saturate(round_re, round_shift);
    wire [15:0] column_im = round_saturate(round_im, round_shift);
    wire [1:0]  column_kind = round_b ? 2'b10 : 2'b01;

    wire [63:0] column_word = round_zero ? {column_kind, 62'd0}
                                         : {column_kind, 9'd0, round_t, column_im, column_re, column_c1};

    // ========================================================================
    // Return register
    // ========================================================================

    always @(posedge core_clk) begin
        if (!unit_reset_n)
            inv_valid <= 1'b0;
        else
            inv_valid <= round_valid || send_request || send_pair;
    end

    always @(posedge core_clk) begin
        if (round_valid)
            inv_data <= column_word;
        else if (send_request)
            inv_data <= 64'd0;
        else if (send_pair)
            inv_data <= {2'b11, 53'd0, chosen_pair};
    end

    // ------------------------------------------------------------------------
    // Pair and completion
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            pair_sent <= 1'b0;
            update_done <= 1'b0;
            next_pair <= 9'd0;
            done_pair <= 9'd0;
        end else begin
            pair_sent <= send_pair && !start_in;
            update_done <= (phase == PHASE_DONE) && !start_in;
            if (send_pair && !start_in)
                next_pair <= chosen_pair;
            if (phase == PHASE_DONE && !start_in)
                done_pair <= update_pair;
        end
    end

    // ========================================================================
    // Loop monitor
    // ========================================================================

    reg       loop_running;
    reg [7:0] loop_count;

    // The two wire cycles, gather and return, are added to the count.
    wire [8:0] loop_cycles = {1'b0, loop_count} + 9'd3;
    wire [7:0] loop_measure = loop_cycles[8] ? 8'hFF : loop_cycles[7:0];
    wire       loop_end = loop_running && round_valid && round_b;

    always @(posedge core_clk) begin
        if (!unit_reset_n) begin
            loop_running <= 1'b0;
            loop_count <= 8'd0;
        end else if (group_last) begin
            loop_running <= 1'b1;
            loop_count <= 8'd1;
        end else if (loop_running) begin
            if (loop_end)
                loop_running <= 1'b0;
            if (loop_count != 8'hFF)
                loop_count <= loop_count + 8'd1;
        end
    end

    always @(posedge core_clk) begin
        if (!unit_reset_n || loop_clear)
            loop_max <= 8'd0;
        else if (loop_end && loop_measure > loop_max)
            loop_max <= loop_measure;
    end

endmodule
