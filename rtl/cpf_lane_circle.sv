// Radius reciprocal, sine and cosine and circle centre terms of one track.
module cpf_lane_circle (
    input  logic [6:0]         stage_clk,  // stages 1 to 7
    input  logic [63:0]        track,
    output logic [14:0]        r1,         // stage 5
    output logic [25:0]        radius,     // stage 5
    output logic [3:0]         shift,      // s, stage 6
    output logic               negative,   // stage 7
    output logic signed [24:0] r_sin,      // Rs before the charge sign, stage 7
    output logic [25:0]        r_cos,      // Rc before the charge sign, stage 7
    output logic signed [10:0] d_sin,      // Ds, stage 7
    output logic signed [12:0] d_cos       // Dc, stage 7
);

    // SEED TABLES
    function automatic logic [32*15-1:0] r0_table();
        logic [32*15-1:0] table_bits;
        for (int i = 0; i < 32; i++) table_bits[i*15 +: 15] = 15'((1 << 21) / (65 + 2 * i));
        return table_bits;
    endfunction

    // r0 times the top six mantissa bits, which the index fixes
    function automatic logic [32*20-1:0] r0_top_table();
        logic [32*20-1:0] table_bits;
        for (int i = 0; i < 32; i++) table_bits[i*20 +: 20] = 20'(((1 << 21) / (65 + 2 * i)) * (32 + i));
        return table_bits;
    endfunction

    localparam logic [32*15-1:0] R0_TABLE     = r0_table();
    localparam logic [32*20-1:0] R0_TOP_TABLE = r0_top_table();

    logic signed [14:0] curv;
    logic signed [11:0] phi0;
    logic signed [12:0] d0;

    assign curv = track[63:49];
    assign phi0 = track[48:37];
    assign d0   = track[36:24];

    logic signed [13:0] sinq_3;
    logic [9:0]         cos_defect_3;

    cpf_sincos u_sincos (
        .stage_clk  (stage_clk[2:0]),
        .phi        (phi0),
        .sinq       (sinq_3),
        .cos_defect (cos_defect_3)
    );

    // STAGE 1: MAGNITUDE AND NORMALIZING SHIFT
    logic [14:0] magnitude;
    logic [14:0] a_value;
    logic [3:0]  a_shift;

    assign magnitude = curv[14] ? 15'(-curv) : curv;
    assign a_value   = (magnitude == '0) ? 15'd1 : magnitude;

    always_comb begin
        a_shift = 4'd14;
        for (int k = 1; k < 15; k++)
            if (a_value[k]) a_shift = 4'(14 - k);
    end

    logic [14:0]        a_1;
    logic [3:0]         s_1, s_2, s_3, s_4, s_5;
    logic               neg_1, neg_2, neg_3, neg_4, neg_5, neg_6;
    logic signed [12:0] d0_1, d0_2, d0_3, d0_4;

    always_ff @(posedge stage_clk[0]) begin
        a_1   <= a_value;
        s_1   <= a_shift;
        neg_1 <= curv[14];
        d0_1  <= d0;
    end

    // STAGE 2: MANTISSA AND SEED
    logic [14:0] mantissa;
    logic [4:0]  seed_index;

    assign mantissa   = a_1 << s_1;
    assign seed_index = mantissa[13:9];

    logic [14:0] r0_2, r0_3;
    logic [19:0] r0_top_2;
    logic [8:0]  mantissa_low_2;

    always_ff @(posedge stage_clk[1]) begin
        r0_2           <= R0_TABLE[seed_index*15 +: 15];
        r0_top_2       <= R0_TOP_TABLE[seed_index*20 +: 20];
        mantissa_low_2 <= mantissa[8:0];
        s_2            <= s_1;
        neg_2          <= neg_1;
        d0_2           <= d0_1;
    end

    // STAGE 3: NEWTON CORRECTION
    // g = 2^15 - ((m * r0) >> 14), from the low 24 bits of 2^14 - 1 - m * r0
    logic [23:0]       correction_sum;
    logic signed [9:0] g_3;

    assign correction_sum = 24'h003fff - {r0_top_2[14:0], 9'b0} - r0_2 * mantissa_low_2;

    always_ff @(posedge stage_clk[2]) begin
        g_3   <= correction_sum[23:14];
        r0_3  <= r0_2;
        s_3   <= s_2;
        neg_3 <= neg_2;
        d0_3  <= d0_2;
    end

    // STAGE 4: RECIPROCAL, D0 PRODUCTS
    logic signed [25:0] r0_g;
    logic signed [15:0] r1_sum;

    assign r0_g   = $signed({1'b0, r0_3}) * g_3;
    assign r1_sum = $signed({1'b0, r0_3}) + $signed(r0_g[25:15]);

    logic [14:0]        r1_4;
    logic signed [13:0] sinq_4;
    logic [9:0]         cos_defect_4;
    logic [26:0]        d_sin_low_4;
    logic [19:0]        d_sin_high_4;
    logic signed [22:0] d_cos_product_4;

    cpf_mul_split #(
        .A_WIDTH(13), .B_WIDTH(14), .SPLIT(7), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(27)
    ) u_d_sin (
        .clk  (stage_clk[3]),
        .a    (d0_3),
        .b    (sinq_3),
        .low  (d_sin_low_4),
        .high (d_sin_high_4)
    );

    always_ff @(posedge stage_clk[3]) begin
        r1_4            <= r1_sum[14:0];
        d_cos_product_4 <= d0_3 * $signed({1'b0, cos_defect_3});
        sinq_4          <= sinq_3;
        cos_defect_4    <= cos_defect_3;
        s_4             <= s_3;
        neg_4           <= neg_3;
        d0_4            <= d0_3;
    end

    // STAGE 5: RADIUS, RADIUS PRODUCTS, D0 TERMS
    logic [28:0]        r1_shifted;
    logic [26:0]        d_sin_full;
    logic [27:0]        d_cos_full;

    assign r1_shifted = r1_4 << s_4;
    assign d_sin_full = {d_sin_high_4, 7'b0} + d_sin_low_4;
    assign d_cos_full = {d0_4, 15'b0} - {{5{d_cos_product_4[22]}}, d_cos_product_4};

    logic [28:0]        r_sin_low_5;
    logic [21:0]        r_sin_high_5;
    logic [24:0]        r_cos_product_5;
    logic signed [10:0] d_sin_5, d_sin_6;
    logic signed [12:0] d_cos_5, d_cos_6;

    cpf_mul_split #(
        .A_WIDTH(15), .B_WIDTH(14), .SPLIT(7), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .OUT_WIDTH(29)
    ) u_r_sin (
        .clk  (stage_clk[4]),
        .a    (r1_4),
        .b    (sinq_4),
        .low  (r_sin_low_5),
        .high (r_sin_high_5)
    );

    always_ff @(posedge stage_clk[4]) begin
        r1              <= r1_4;
        radius          <= r1_shifted[28:3];
        r_cos_product_5 <= r1_4 * cos_defect_4;
        d_sin_5         <= d_sin_full[25:15];
        d_cos_5         <= d_cos_full[27:15];
        s_5             <= s_4;
        neg_5           <= neg_4;
    end

    // STAGE 6: FULL RADIUS PRODUCTS
    logic signed [28:0] r_sin_product_6;
    logic [29:0]        r_cos_product_6;

    always_ff @(posedge stage_clk[5]) begin
        r_sin_product_6 <= {r_sin_high_5, 7'b0} + r_sin_low_5;
        r_cos_product_6 <= {r1, 15'b0} - r_cos_product_5;
        shift           <= s_5;
        neg_6           <= neg_5;
        d_sin_6         <= d_sin_5;
        d_cos_6         <= d_cos_5;
    end

    // STAGE 7: SCALE BY 2^(s - 18)
    logic [4:0]         scale_shift;
    logic signed [28:0] r_sin_scaled;
    logic [29:0]        r_cos_scaled;

    assign scale_shift  = 5'd18 - 5'(shift);
    assign r_sin_scaled = r_sin_product_6 >>> scale_shift;
    assign r_cos_scaled = r_cos_product_6 >> scale_shift;

    always_ff @(posedge stage_clk[6]) begin
        r_sin    <= r_sin_scaled[24:0];
        r_cos    <= r_cos_scaled[25:0];
        d_sin    <= d_sin_6;
        d_cos    <= d_cos_6;
        negative <= neg_6;
    end

endmodule
