// Radius reciprocal, sine and cosine and circle centre products of one track.
module cpf_lane_circle (
    input  logic [3:0]         stage_clk,  // stages 1 to 4
    input  logic [63:0]        track,
    output logic [14:0]        r1,         // stage 4
    output logic [3:0]         shift,      // s, stage 4
    output logic               negative,   // stage 4
    output logic signed [24:0] r_sin,      // (r1 sinq) >> 4, stage 4
    output logic [25:0]        r_cos,      // (r1 cosq) >> 4, stage 4
    output logic signed [10:0] d_sin,      // Ds, stage 4
    output logic signed [12:0] d_cos       // Dc, stage 4
);

    // SEED TABLES
    function automatic logic [32*15-1:0] r0_table();
        logic [32*15-1:0] table_bits;
        for (int i = 0; i < 32; i++) table_bits[i*15 +: 15] = 15'((1 << 21) / (65 + 2 * i));
        return table_bits;
    endfunction

    // low bits of r0 times the top six mantissa bits, which the index fixes
    function automatic logic [32*15-1:0] r0_top_table();
        logic [32*15-1:0] table_bits;
        for (int i = 0; i < 32; i++) table_bits[i*15 +: 15] = 15'(((1 << 21) / (65 + 2 * i)) * (32 + i));
        return table_bits;
    endfunction

    localparam logic [32*15-1:0] R0_TABLE     = r0_table();
    localparam logic [32*15-1:0] R0_TOP_TABLE = r0_top_table();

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

    // STAGE 1: NORMALIZED MANTISSA AND SEED
    logic [14:0] magnitude;
    logic [14:0] a_value;
    logic [3:0]  a_shift;
    logic [14:0] mantissa;
    logic [4:0]  seed_index;

    assign magnitude = curv[14] ? 15'(-curv) : curv;
    assign a_value   = (magnitude == '0) ? 15'd1 : magnitude;

    always_comb begin
        a_shift = 4'd14;
        for (int k = 1; k < 15; k++)
            if (a_value[k]) a_shift = 4'(14 - k);
    end

    assign mantissa   = a_value << a_shift;
    assign seed_index = mantissa[13:9];

    logic [14:0]        r0_1, r0_2, r0_top_1;
    logic [8:0]         mantissa_low_1;
    logic [3:0]         s_1, s_2, s_3;
    logic               neg_1, neg_2, neg_3;
    logic signed [12:0] d0_1, d0_2, d0_3;

    always_ff @(posedge stage_clk[0]) begin
        r0_1           <= R0_TABLE[seed_index*15 +: 15];
        r0_top_1       <= R0_TOP_TABLE[seed_index*15 +: 15];
        mantissa_low_1 <= mantissa[8:0];
        s_1            <= a_shift;
        neg_1          <= curv[14];
        d0_1           <= d0;
    end

    // STAGE 2: NEWTON CORRECTION
    // g = 2^15 - ((m * r0) >> 14), from the low 24 bits of 2^14 - 1 - m * r0
    logic [23:0]       correction_sum;
    logic signed [9:0] g_2;

    assign correction_sum = 24'h003fff - {r0_top_1, 9'b0} - r0_1 * mantissa_low_1;

    always_ff @(posedge stage_clk[1]) begin
        g_2   <= correction_sum[23:14];
        r0_2  <= r0_1;
        s_2   <= s_1;
        neg_2 <= neg_1;
        d0_2  <= d0_1;
    end

    // STAGE 3: RECIPROCAL
    logic signed [25:0] r0_g;
    logic signed [15:0] r1_sum;
    logic [14:0]        r1_3;

    assign r0_g   = $signed({1'b0, r0_2}) * g_2;
    assign r1_sum = $signed({1'b0, r0_2}) + $signed(r0_g[25:15]);

    always_ff @(posedge stage_clk[2]) begin
        r1_3  <= r1_sum[14:0];
        s_3   <= s_2;
        neg_3 <= neg_2;
        d0_3  <= d0_2;
    end

    // STAGE 4: CENTRE PRODUCTS
    // The scale shift 18 - s is at least 4, so the four low bits of the radius products are never used.
    logic signed [28:0] r_sin_product;
    logic [29:0]        r_cos_product;
    logic signed [26:0] d_sin_product;
    logic signed [22:0] d_cos_defect;
    logic signed [27:0] d_cos_product;

    assign r_sin_product = $signed({1'b0, r1_3}) * sinq_3;
    assign r_cos_product = {r1_3, 15'b0} - r1_3 * cos_defect_3;
    assign d_sin_product = d0_3 * sinq_3;
    assign d_cos_defect  = d0_3 * $signed({1'b0, cos_defect_3});
    assign d_cos_product = $signed({d0_3, 15'b0}) - d_cos_defect;

    always_ff @(posedge stage_clk[3]) begin
        r_sin    <= r_sin_product[28:4];
        r_cos    <= r_cos_product[29:4];
        d_sin    <= d_sin_product[25:15];
        d_cos    <= d_cos_product[27:15];
        r1       <= r1_3;
        shift    <= s_3;
        negative <= neg_3;
    end

endmodule
