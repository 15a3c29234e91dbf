// Per-cavity filters, cavity equation, interlock decision inputs and normalized bandwidth and detuning.
module estimator #(
    parameter int WIDTH     = 16,
    parameter int TAG_WIDTH = 8
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_enable,

    input  logic                         sample_valid,
    input  logic [2:0]                   sample_cavity,
    input  logic [7:0]                   sample_select,      // one-hot of sample_cavity
    input  logic [15:0]                  probe_i,
    input  logic [15:0]                  probe_q,
    input  logic [15:0]                  forward_i,
    input  logic [15:0]                  forward_q,
    input  logic [TAG_WIDTH-1:0]         sample_tag,

    input  logic [7:0][15:0]             fwd_cal_i,
    input  logic [7:0][15:0]             fwd_cal_q,
    input  logic [7:0][15:0]             deriv_gain,
    input  logic [7:0][15:0]             bw_limit,
    input  logic [7:0][15:0]             min_power,
    input  logic [7:0][2:0]              probe_shift,
    input  logic [7:0][2:0]              forward_shift,

    output logic                         invalid_strobe,
    output logic [7:0]                   sample_evaluated,   // valid derivative in the link stage

    output logic                         decision_valid,
    output logic [2:0]                   decision_cavity,
    output logic                         decision_usable,
    output logic                         decision_over,

    output logic                         estimate_valid,
    output logic [2:0]                   estimate_cavity,
    output logic                         estimate_derivative_valid,
    output logic                         estimate_power_ok,
    output logic [15:0]                  estimate_bandwidth,
    output logic [15:0]                  estimate_detuning,
    output logic [15:0]                  estimate_power,
    output logic [TAG_WIDTH-1:0]         estimate_tag
);

    localparam int STATE_WIDTH    = WIDTH + 8;        // filter state s
    localparam int PRODUCT_WIDTH  = WIDTH + 16;       // K F and D dV products
    localparam int POWER_WIDTH    = 2 * WIDTH;        // P
    localparam int CROSS_WIDTH    = 2 * WIDTH + 1;    // Re, Im
    localparam int LIMIT_WIDTH    = 2 * WIDTH + 16;   // L P
    localparam int COUNT_WIDTH    = $clog2(POWER_WIDTH);
    localparam int SHIFTED_WIDTH  = CROSS_WIDTH + POWER_WIDTH - 1;
    localparam int SCALE_SHIFT    = POWER_WIDTH - 16;
    localparam int SCALED_WIDTH   = 19;               // Re_t, Im_t
    localparam int SEED_WIDTH     = 16;
    localparam int ERROR_WIDTH    = 25;               // t - 2^31
    localparam int CORRECTION     = ERROR_WIDTH + SEED_WIDTH;
    localparam int WORD_PRODUCT   = SCALED_WIDTH + 16;

    // RECIPROCAL SEED TABLE

    function automatic logic [64*SEED_WIDTH-1:0] seed_table();
        logic [64*SEED_WIDTH-1:0] table_bits;
        table_bits = '0;
        for (int index = 0; index < 64; index++) begin
            table_bits[index*SEED_WIDTH +: SEED_WIDTH] = SEED_WIDTH'((32'd1 << 23) / (32'd129 + 32'(2 * index)));
        end
        seed_table = table_bits;
    endfunction

    // The seed is also stored negated, so that m * (-r0) gives t - 2^31 in its low bits without a negation.
    function automatic logic [64*(SEED_WIDTH+1)-1:0] negated_seed_table();
        logic [64*(SEED_WIDTH+1)-1:0] table_bits;
        table_bits = '0;
        for (int index = 0; index < 64; index++) begin
            table_bits[index*(SEED_WIDTH+1) +: SEED_WIDTH+1] =
                (SEED_WIDTH+1)'(33'd0 - ((33'd1 << 23) / (33'd129 + 33'(2 * index))));
        end
        negated_seed_table = table_bits;
    endfunction

    localparam logic [64*SEED_WIDTH-1:0]     SEED         = seed_table();
    localparam logic [64*(SEED_WIDTH+1)-1:0] NEGATED_SEED = negated_seed_table();

    // LEADING ZEROS OF P

    function automatic logic [COUNT_WIDTH-1:0] leading_zeros(input logic [POWER_WIDTH-1:0] value);
        logic [COUNT_WIDTH-1:0] count;
        logic                   first;
        count = '0;
        for (int position = 0; position < POWER_WIDTH; position++) begin
            first = value[position] & ~|(value >> (position + 1));
            count = count | ({COUNT_WIDTH{first}} & COUNT_WIDTH'(POWER_WIDTH - 1 - position));
        end
        leading_zeros = count;
    endfunction

    // PIPELINE CONTROL

    logic [15:2]                valid_pipe;
    logic [15:2][2:0]           cavity_pipe;
    logic [15:2]                derivative_pipe;
    logic [15:2][TAG_WIDTH-1:0] tag_pipe;
    logic [15:8]                power_ok_pipe;
    logic [15:6][15:0]          power_word_pipe;  // P16
    logic                       derivative_ok;
    logic                       power_ok;
    logic [POWER_WIDTH-1:0]     power;            // P

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[14:2], sample_valid};
        end
    end

    always_ff @(posedge clk) begin
        cavity_pipe     <= {cavity_pipe[14:2], sample_cavity};
        derivative_pipe <= {derivative_pipe[14:2], derivative_ok};
        tag_pipe        <= {tag_pipe[14:2], sample_tag};
        power_word_pipe <= {power_word_pipe[14:6], power[POWER_WIDTH-1 -: 16]};
        power_ok_pipe   <= {power_ok_pipe[14:8], power_ok};
    end

    // AGE CHECK

    // Each age counts the cycles since its cavity's last sample, so 8 marks strict rotation.
    logic [7:0][3:0] age;

    assign derivative_ok = age[sample_cavity] == 4'd8;

    always_comb begin
        for (int cavity = 0; cavity < 8; cavity++) begin
            sample_evaluated[cavity] = sample_valid && sample_cavity == 3'(cavity) && age[cavity] == 4'd8;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age            <= {8{4'd15}};
            invalid_strobe <= 1'b0;
        end else begin
            for (int cavity = 0; cavity < 8; cavity++) begin
                if (sample_valid && sample_cavity == 3'(cavity)) begin
                    age[cavity] <= 4'd1;
                end else if (age[cavity] != 4'd15) begin
                    age[cavity] <= age[cavity] + 4'd1;
                end
            end
            invalid_strobe <= sample_valid && !derivative_ok;
        end
    end

    // FILTER UPDATE (EDGE 2)

    // Channels 0 to 3 are probe I, probe Q, forward I and forward Q.
    logic [3:0][15:0]                 channel_input;
    logic [3:0][2:0]                  channel_shift;
    logic [3:0][STATE_WIDTH-1:0]      state_new;
    logic [1:0][WIDTH-1:0]            slope_next;
    wire  [7:0][3:0][STATE_WIDTH-1:0] state_bank;
    logic [3:0][STATE_WIDTH-1:0]      state_selected;
    logic [7:0]                       state_enable;
    logic [7:0]                       state_clk;

    logic [2:0]                       forward_selected;
    logic [2:0]                       probe_selected;

    assign channel_input = {forward_q, forward_i, probe_q, probe_i};
    assign channel_shift = {forward_selected, forward_selected, probe_selected, probe_selected};

    // The cavity's state and shifts are picked by the one-hot link register rather than by decoding
    // sample_cavity, since this select starts the filter loop, the longest path at the slow corner.
    always_comb begin
        state_selected   = '0;
        forward_selected = '0;
        probe_selected   = '0;
        for (int cavity = 0; cavity < 8; cavity++) begin
            state_selected   = state_selected | ({(4*STATE_WIDTH){sample_select[cavity]}} & state_bank[cavity]);
            forward_selected = forward_selected | ({3{sample_select[cavity]}} & forward_shift[cavity]);
            probe_selected   = probe_selected | ({3{sample_select[cavity]}} & probe_shift[cavity]);
        end
    end

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        logic signed [WIDTH-1:0]       scaled;
        logic signed [STATE_WIDTH-1:0] state_old;
        logic signed [STATE_WIDTH:0]   difference;
        // verilator lint_off UNUSEDSIGNAL
        logic signed [STATE_WIDTH:0]   step;      // its top bit only feeds the probe saturation
        // verilator lint_on UNUSEDSIGNAL

        assign scaled     = WIDTH'({channel_input[channel], WIDTH'(0)} >> 16);
        assign state_old  = state_selected[channel];
        assign difference = {scaled[WIDTH-1], scaled, 8'd0} - {state_old[STATE_WIDTH-1], state_old};
        assign step       = difference >>> channel_shift[channel];

        assign state_new[channel] = state_old + step[STATE_WIDTH-1:0];

        // Probe derivative, saturated to W bits
        if (channel < 2) begin : g_slope
            logic fits;

            assign fits = &step[STATE_WIDTH:WIDTH-1] | ~|step[STATE_WIDTH:WIDTH-1];
            assign slope_next[channel] = fits ? step[WIDTH-1:0]
                                              : {step[STATE_WIDTH], {(WIDTH-1){~step[STATE_WIDTH]}}};
        end
    end

    // Each cavity's state is written only on its own samples, so its clock is gated by them.
    for (genvar cavity = 0; cavity < 8; cavity++) begin : g_state
        logic [4*STATE_WIDTH-1:0] state;

        assign state_enable[cavity] = sample_valid && sample_select[cavity];
        assign state_bank[cavity]   = state;

        clock_gate u_state_gate (
            .clk         (clk),
            .enable      (state_enable[cavity]),
            .test_enable (test_enable),
            .gated_clk   (state_clk[cavity])
        );

        always_ff @(posedge state_clk[cavity] or negedge rst_n) begin
            if (!rst_n) begin
                state <= '0;
            end else begin
                state <= state_new;
            end
        end
    end

    logic [5:2][WIDTH-1:0] probe_i_value;             // V_W
    logic [5:2][WIDTH-1:0] probe_q_value;
    logic [WIDTH-1:0]      forward_i_value;           // F_W
    logic [WIDTH-1:0]      forward_q_value;
    logic [WIDTH-1:0]      slope_i;                   // dV
    logic [WIDTH-1:0]      slope_q;
    logic [15:0]           calibration_i;             // K
    logic [15:0]           calibration_q;
    logic [15:0]           derivative_gain;           // D

    always_ff @(posedge clk) begin
        probe_i_value   <= {probe_i_value[4:2], state_new[0][STATE_WIDTH-1:8]};
        probe_q_value   <= {probe_q_value[4:2], state_new[1][STATE_WIDTH-1:8]};
        forward_i_value <= state_new[2][STATE_WIDTH-1:8];
        forward_q_value <= state_new[3][STATE_WIDTH-1:8];
        slope_i         <= slope_next[0];
        slope_q         <= slope_next[1];
        calibration_i   <= fwd_cal_i[sample_cavity];
        calibration_q   <= fwd_cal_q[sample_cavity];
        derivative_gain <= deriv_gain[sample_cavity];
    end

    // FORWARD, DERIVATIVE AND POWER PRODUCTS (EDGES 3-4)

    logic signed [PRODUCT_WIDTH-1:0] forward_ii;
    logic signed [PRODUCT_WIDTH-1:0] forward_qq;
    logic signed [PRODUCT_WIDTH-1:0] forward_iq;
    logic signed [PRODUCT_WIDTH-1:0] forward_qi;
    logic signed [PRODUCT_WIDTH-1:0] slope_product_i;
    logic signed [PRODUCT_WIDTH-1:0] slope_product_q;
    logic [POWER_WIDTH-1:0]          square_i;
    logic [POWER_WIDTH-1:0]          square_q;

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_forward_ii (
        .clk(clk), .a(calibration_i), .b(forward_i_value), .product(forward_ii)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_forward_qq (
        .clk(clk), .a(calibration_q), .b(forward_q_value), .product(forward_qq)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_forward_iq (
        .clk(clk), .a(calibration_i), .b(forward_q_value), .product(forward_iq)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_forward_qi (
        .clk(clk), .a(calibration_q), .b(forward_i_value), .product(forward_qi)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(WIDTH), .A_SIGNED(1'b0), .B_SIGNED(1'b1)) u_slope_i (
        .clk(clk), .a(derivative_gain), .b(slope_i), .product(slope_product_i)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(WIDTH), .A_SIGNED(1'b0), .B_SIGNED(1'b1)) u_slope_q (
        .clk(clk), .a(derivative_gain), .b(slope_q), .product(slope_product_q)
    );

    pipelined_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_square_i (
        .clk(clk), .a(probe_i_value[2]), .b(probe_i_value[2]), .product(square_i)
    );

    pipelined_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_square_q (
        .clk(clk), .a(probe_q_value[2]), .b(probe_q_value[2]), .product(square_q)
    );

    // A AND P (EDGE 5)

    logic [1:0][WIDTH-1:0] drive_next;
    logic [WIDTH-1:0]      drive_i;                   // A
    logic [WIDTH-1:0]      drive_q;
    logic [15:0]           limit;                     // L

    for (genvar channel = 0; channel < 2; channel++) begin : g_drive
        logic signed [PRODUCT_WIDTH:0]   calibrated;
        logic signed [PRODUCT_WIDTH-1:0] slope_product;
        logic signed [WIDTH+3:0]         difference;
        logic                            fits;

        if (channel == 0) begin : g_real
            assign calibrated    = forward_ii - forward_qq;
            assign slope_product = slope_product_i;
        end else begin : g_imaginary
            assign calibrated    = forward_iq + forward_qi;
            assign slope_product = slope_product_q;
        end

        assign difference = (WIDTH+4)'(calibrated >>> 14) - (WIDTH+4)'(slope_product >>> 16);
        assign fits       = &difference[WIDTH+3:WIDTH-1] | ~|difference[WIDTH+3:WIDTH-1];
        assign drive_next[channel] = fits ? difference[WIDTH-1:0]
                                          : {difference[WIDTH+3], {(WIDTH-1){~difference[WIDTH+3]}}};
    end

    always_ff @(posedge clk) begin
        drive_i <= drive_next[0];
        drive_q <= drive_next[1];
        power   <= square_i + square_q;
        limit   <= bw_limit[cavity_pipe[4]];
    end

    // CROSS AND LIMIT PRODUCTS (EDGES 6-7)

    logic signed [POWER_WIDTH-1:0] cross_ii;
    logic signed [POWER_WIDTH-1:0] cross_qq;
    logic signed [POWER_WIDTH-1:0] cross_iq;
    logic signed [POWER_WIDTH-1:0] cross_qi;
    logic [WIDTH+15:0]             limit_low;
    logic [WIDTH+15:0]             limit_high;

    pipelined_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_cross_ii (
        .clk(clk), .a(drive_i), .b(probe_i_value[5]), .product(cross_ii)
    );

    pipelined_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_cross_qq (
        .clk(clk), .a(drive_q), .b(probe_q_value[5]), .product(cross_qq)
    );

    pipelined_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_cross_iq (
        .clk(clk), .a(drive_i), .b(probe_q_value[5]), .product(cross_iq)
    );

    pipelined_multiplier #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_cross_qi (
        .clk(clk), .a(drive_q), .b(probe_i_value[5]), .product(cross_qi)
    );

    // L P is split at bit W of P to keep each partial product array near 16 x 8.
    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(WIDTH), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_limit_low (
        .clk(clk), .a(limit), .b(power[WIDTH-1:0]), .product(limit_low)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(WIDTH), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_limit_high (
        .clk(clk), .a(limit), .b(power[POWER_WIDTH-1:WIDTH]), .product(limit_high)
    );

    // NORMALIZATION OF P (EDGES 6-7)

    logic [POWER_WIDTH-1:0]      power_delayed;
    logic [8:6][COUNT_WIDTH-1:0] zero_count;          // n
    logic [15:0]                 power_normalized;
    logic [8:7][15:0]            mantissa;            // m

    assign power_normalized = 16'((power_delayed << zero_count[6]) >> SCALE_SHIFT);

    always_ff @(posedge clk) begin
        power_delayed <= power;
        zero_count    <= {zero_count[7:6], leading_zeros(power)};
        mantissa      <= {mantissa[7], power_normalized};
    end

    // RE, IM, L P AND POWER CHECK; SEED (EDGE 8)

    logic signed [CROSS_WIDTH-1:0] cross_real;        // Re
    logic signed [CROSS_WIDTH-1:0] cross_imaginary;   // Im
    logic [LIMIT_WIDTH-14:0]       limit_power;       // floor(L P / 2^13)
    logic [12:8][SEED_WIDTH-1:0]   seed;              // r0
    logic [SEED_WIDTH:0]           seed_negated;      // -r0

    always_ff @(posedge clk) begin
        cross_real      <= cross_ii + cross_qq;
        cross_imaginary <= cross_iq - cross_qi;
        limit_power     <= (LIMIT_WIDTH-13)'((LIMIT_WIDTH'(limit_low) + (LIMIT_WIDTH'(limit_high) << WIDTH)) >> 13);
        seed            <= {seed[11:8], SEED[mantissa[7][14:9]*SEED_WIDTH +: SEED_WIDTH]};
        seed_negated    <= NEGATED_SEED[mantissa[7][14:9]*(SEED_WIDTH+1) +: SEED_WIDTH+1];
    end

    assign power_ok = power_word_pipe[7] >= min_power[cavity_pipe[7]];

    // DECISION (EDGE 9)

    // Re * 2^13 > L P is the same as Re > floor(L P / 2^13) on integers.
    logic over;

    assign over = $signed({{3{cross_real[CROSS_WIDTH-1]}}, cross_real}) > $signed({1'b0, limit_power});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
        end else begin
            decision_valid <= valid_pipe[8];
        end
    end

    always_ff @(posedge clk) begin
        decision_cavity <= cavity_pipe[8];
        decision_usable <= derivative_pipe[8] && power_ok_pipe[8];
        decision_over   <= derivative_pipe[8] && power_ok_pipe[8] && over;
    end

    // NORMALIZATION OF RE AND IM (EDGE 9)

    logic [1:0][SCALED_WIDTH-1:0]  scaled_next;
    logic [13:9][SCALED_WIDTH-1:0] scaled_real;        // Re_t
    logic [13:9][SCALED_WIDTH-1:0] scaled_imaginary;   // Im_t

    for (genvar channel = 0; channel < 2; channel++) begin : g_scale
        logic signed [SHIFTED_WIDTH-1:0] shifted;
        logic                            fits;

        assign shifted = SHIFTED_WIDTH'(channel == 0 ? cross_real : cross_imaginary) <<< zero_count[8];
        assign fits    = &shifted[SHIFTED_WIDTH-1:SCALE_SHIFT+SCALED_WIDTH-1]
                       | ~|shifted[SHIFTED_WIDTH-1:SCALE_SHIFT+SCALED_WIDTH-1];
        assign scaled_next[channel] = fits ? shifted[SCALE_SHIFT +: SCALED_WIDTH]
                                           : {shifted[SHIFTED_WIDTH-1], {(SCALED_WIDTH-1){~shifted[SHIFTED_WIDTH-1]}}};
    end

    always_ff @(posedge clk) begin
        scaled_real      <= {scaled_real[12:9], scaled_next[0]};
        scaled_imaginary <= {scaled_imaginary[12:9], scaled_next[1]};
    end

    // NEWTON STEP (EDGES 9-13)

    // Over every mantissa t = 2^32 - m r0 lies within 2^24 of 2^31, so the step is taken on
    // d = t - 2^31, the low 25 bits of -m r0, and r1 = r0 + floor(r0 d / 2^31) exactly.
    // verilator lint_off UNUSEDSIGNAL
    logic signed [SEED_WIDTH+16:0] seed_error;        // -m r0
    logic signed [CORRECTION-1:0]  correction;        // r0 d
    // verilator lint_on UNUSEDSIGNAL
    logic [SEED_WIDTH:0]           refined;
    logic [15:0]                   reciprocal;        // r1

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(SEED_WIDTH+1), .A_SIGNED(1'b0), .B_SIGNED(1'b1)) u_seed_error (
        .clk(clk), .a(mantissa[8]), .b(seed_negated), .product(seed_error)
    );

    pipelined_multiplier #(.A_WIDTH(ERROR_WIDTH), .B_WIDTH(SEED_WIDTH), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) u_refine (
        .clk(clk), .a(seed_error[ERROR_WIDTH-1:0]), .b(seed[10]), .product(correction)
    );

    assign refined = {1'b0, seed[12]} + (SEED_WIDTH+1)'(correction >>> 31);

    always_ff @(posedge clk) begin
        reciprocal <= refined[SEED_WIDTH] ? 16'hffff : refined[SEED_WIDTH-1:0];
    end

    // BANDWIDTH AND DETUNING (EDGES 14-16)

    logic signed [WORD_PRODUCT-1:0] bandwidth_product;
    logic signed [WORD_PRODUCT-1:0] detuning_product;

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(SCALED_WIDTH), .A_SIGNED(1'b0), .B_SIGNED(1'b1)) u_bandwidth (
        .clk(clk), .a(reciprocal), .b(scaled_real[13]), .product(bandwidth_product)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(SCALED_WIDTH), .A_SIGNED(1'b0), .B_SIGNED(1'b1)) u_detuning (
        .clk(clk), .a(reciprocal), .b(scaled_imaginary[13]), .product(detuning_product)
    );

    // OUTPUT WORDS (EDGE 16)

    logic [15:0] bandwidth_word;
    logic [15:0] detuning_word;

    assign bandwidth_word = bandwidth_product[WORD_PRODUCT-1] == bandwidth_product[WORD_PRODUCT-2]
                          ? bandwidth_product[WORD_PRODUCT-2 -: 16]
                          : {bandwidth_product[WORD_PRODUCT-1], {15{~bandwidth_product[WORD_PRODUCT-1]}}};
    assign detuning_word  = detuning_product[WORD_PRODUCT-1] == detuning_product[WORD_PRODUCT-2]
                          ? detuning_product[WORD_PRODUCT-2 -: 16]
                          : {detuning_product[WORD_PRODUCT-1], {15{~detuning_product[WORD_PRODUCT-1]}}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_valid <= 1'b0;
        end else begin
            estimate_valid <= valid_pipe[15];
        end
    end

    always_ff @(posedge clk) begin
        estimate_cavity           <= cavity_pipe[15];
        estimate_derivative_valid <= derivative_pipe[15];
        estimate_power_ok         <= power_ok_pipe[15];
        estimate_bandwidth        <= bandwidth_word;
        estimate_detuning         <= detuning_word;
        estimate_power            <= power_word_pipe[15];
        estimate_tag              <= tag_pipe[15];
    end

endmodule
