// Circle separation, its square, the tangency test and the normalizing shift of D2.
module cpf_lane_tangency (
    input  logic [6:0]         stage_clk,   // stages 6 to 12
    input  logic [25:0]        radius_a,    // stage 5
    input  logic [25:0]        radius_b,
    input  logic               negative_a,  // stage 7
    input  logic signed [24:0] r_sin_a,
    input  logic [25:0]        r_cos_a,
    input  logic signed [10:0] d_sin_a,
    input  logic signed [12:0] d_cos_a,
    input  logic               negative_b,
    input  logic signed [24:0] r_sin_b,
    input  logic [25:0]        r_cos_b,
    input  logic signed [10:0] d_sin_b,
    input  logic signed [12:0] d_cos_b,
    input  logic [15:0]        tol,         // for the pair at stage 8
    input  logic               accept_all,  // for the pair at stage 11
    output logic signed [24:0] xa,          // stage 8
    output logic signed [26:0] ya,
    output logic               pass,        // into stage 12
    output logic [54:0]        d2,          // stage 12
    output logic [4:0]         norm,        // (bitlen(D2) - 1) / 2, stage 12
    output logic signed [25:0] dx,          // stage 12
    output logic signed [27:0] dy
);

    // STAGE 6 TO 8: RADIUS SUM
    logic [26:0] radius_sum_6, radius_sum_7, radius_sum_8;

    always_ff @(posedge stage_clk[0]) radius_sum_6 <= radius_a + radius_b;
    always_ff @(posedge stage_clk[1]) radius_sum_7 <= radius_sum_6;
    always_ff @(posedge stage_clk[2]) radius_sum_8 <= radius_sum_7;

    // STAGE 8: CENTRE OF A AND SEPARATION
    // A signed radius term is (v ^ {n}) + n, so each sum stays one carry-propagate add.
    logic signed [27:0] rs_a, rs_b, rc_a, rc_b;
    logic               flip_a, flip_b, keep_a, keep_b;

    assign flip_a = negative_a;
    assign flip_b = negative_b;
    assign keep_a = !negative_a;
    assign keep_b = !negative_b;
    assign rs_a   = 28'(r_sin_a);
    assign rs_b   = 28'(r_sin_b);
    assign rc_a   = {2'b00, r_cos_a};
    assign rc_b   = {2'b00, r_cos_b};

    logic signed [27:0] xa_sum, ya_sum, dx_sum, dy_sum;

    assign xa_sum = (rs_a ^ {28{keep_a}}) + 28'(keep_a) + ~28'(d_sin_a) + 28'sd1;
    assign ya_sum = (rc_a ^ {28{flip_a}}) + 28'(flip_a) + 28'(d_cos_a);
    assign dx_sum = (rs_a ^ {28{flip_a}}) + 28'(flip_a) + 28'(d_sin_a)
                  + (rs_b ^ {28{keep_b}}) + 28'(keep_b) + ~28'(d_sin_b) + 28'sd1;
    assign dy_sum = (rc_b ^ {28{flip_b}}) + 28'(flip_b) + 28'(d_cos_b)
                  + (rc_a ^ {28{keep_a}}) + 28'(keep_a) + ~28'(d_cos_a) + 28'sd1;

    logic signed [25:0] dx_8, dx_9, dx_10, dx_11;
    logic signed [27:0] dy_8, dy_9, dy_10, dy_11;

    always_ff @(posedge stage_clk[2]) begin
        xa   <= xa_sum[24:0];
        ya   <= ya_sum[26:0];
        dx_8 <= dx_sum[25:0];
        dy_8 <= dy_sum;
    end

    // STAGE 9: SQUARE CHUNKS
    // dx^2 = c^2 + n (2c + 1) with c = dx ^ {n}, and c is split into 10-bit chunks.
    logic [24:0] cx;
    logic [26:0] cy;
    logic        nx, ny;

    assign nx = dx_8[25];
    assign ny = dy_8[27];
    assign cx = dx_8[24:0] ^ {25{nx}};
    assign cy = dy_8[26:0] ^ {27{ny}};

    logic [19:0] x00_9, x01_9, x11_9, y00_9, y01_9, y11_9;
    logic [14:0] x02_9, x12_9;
    logic [9:0]  x22_9;
    logic [16:0] y02_9, y12_9;
    logic [13:0] y22_9;
    logic [24:0] cx_9;
    logic [26:0] cy_9;
    logic        nx_9, ny_9;

    always_ff @(posedge stage_clk[3]) begin
        x00_9 <= cx[9:0] * cx[9:0];
        x01_9 <= cx[9:0] * cx[19:10];
        x11_9 <= cx[19:10] * cx[19:10];
        x02_9 <= cx[9:0] * cx[24:20];
        x12_9 <= cx[19:10] * cx[24:20];
        x22_9 <= cx[24:20] * cx[24:20];
        y00_9 <= cy[9:0] * cy[9:0];
        y01_9 <= cy[9:0] * cy[19:10];
        y11_9 <= cy[19:10] * cy[19:10];
        y02_9 <= cy[9:0] * cy[26:20];
        y12_9 <= cy[19:10] * cy[26:20];
        y22_9 <= cy[26:20] * cy[26:20];
        cx_9  <= cx;
        cy_9  <= cy;
        nx_9  <= nx;
        ny_9  <= ny;
        dx_9  <= dx_8;
        dy_9  <= dy_8;
    end

    // STAGE 9: THRESHOLD CHUNKS
    // S^2 from 9-bit chunks of S, and 2 S tol from tol times each chunk.
    logic [8:0] s0, s1, s2;

    assign s0 = radius_sum_8[8:0];
    assign s1 = radius_sum_8[17:9];
    assign s2 = radius_sum_8[26:18];

    logic [17:0] q00_9, q01_9, q11_9, q02_9, q12_9, q22_9;
    logic [24:0] k0_9, k1_9, k2_9;

    always_ff @(posedge stage_clk[3]) begin
        q00_9 <= s0 * s0;
        q01_9 <= s0 * s1;
        q11_9 <= s1 * s1;
        q02_9 <= s0 * s2;
        q12_9 <= s1 * s2;
        q22_9 <= s2 * s2;
        k0_9  <= tol * s0;
        k1_9  <= tol * s1;
        k2_9  <= tol * s2;
    end

    // STAGE 10: SUMS SPLIT AT BIT 28
    logic [55:0] dx_terms [7];
    logic [55:0] dy_terms [7];
    logic [55:0] sq_terms [6];
    logic [55:0] tol_terms [3];

    assign dx_terms[0] = 56'(x00_9);
    assign dx_terms[1] = 56'(x01_9) << 11;
    assign dx_terms[2] = 56'(x11_9) << 20;
    assign dx_terms[3] = 56'(x02_9) << 21;
    assign dx_terms[4] = 56'(x12_9) << 31;
    assign dx_terms[5] = 56'(x22_9) << 40;
    assign dx_terms[6] = nx_9 ? {30'b0, cx_9, 1'b1} : '0;

    assign dy_terms[0] = 56'(y00_9);
    assign dy_terms[1] = 56'(y01_9) << 11;
    assign dy_terms[2] = 56'(y11_9) << 20;
    assign dy_terms[3] = 56'(y02_9) << 21;
    assign dy_terms[4] = 56'(y12_9) << 31;
    assign dy_terms[5] = 56'(y22_9) << 40;
    assign dy_terms[6] = ny_9 ? {28'b0, cy_9, 1'b1} : '0;

    assign sq_terms[0] = 56'(q00_9);
    assign sq_terms[1] = 56'(q01_9) << 10;
    assign sq_terms[2] = 56'(q11_9) << 18;
    assign sq_terms[3] = 56'(q02_9) << 19;
    assign sq_terms[4] = 56'(q12_9) << 28;
    assign sq_terms[5] = 56'(q22_9) << 36;

    assign tol_terms[0] = 56'(k0_9) << 1;
    assign tol_terms[1] = 56'(k1_9) << 10;
    assign tol_terms[2] = 56'(k2_9) << 19;

    logic [31:0]        d2_low_sum, sq_low_sum, tol_low_sum;
    logic [26:0]        d2_high_sum, sq_high_sum, tol_high_sum;

    always_comb begin
        d2_low_sum   = '0;
        d2_high_sum  = '0;
        sq_low_sum   = '0;
        sq_high_sum  = '0;
        tol_low_sum  = '0;
        tol_high_sum = '0;
        for (int k = 0; k < 7; k++) begin
            d2_low_sum  = d2_low_sum + 32'(dx_terms[k][27:0]) + 32'(dy_terms[k][27:0]);
            d2_high_sum = d2_high_sum + dx_terms[k][54:28] + dy_terms[k][54:28];
        end
        for (int k = 0; k < 6; k++) begin
            sq_low_sum  = sq_low_sum + 32'(sq_terms[k][27:0]);
            sq_high_sum = sq_high_sum + sq_terms[k][54:28];
        end
        for (int k = 0; k < 3; k++) begin
            tol_low_sum  = tol_low_sum + 32'(tol_terms[k][27:0]);
            tol_high_sum = tol_high_sum + tol_terms[k][54:28];
        end
    end

    logic [31:0]        d2_low_10, upper_low_10;
    logic [26:0]        d2_high_10, upper_high_10;
    logic signed [32:0] lower_low_10;
    logic [27:0]        lower_high_10;

    always_ff @(posedge stage_clk[4]) begin
        d2_low_10     <= d2_low_sum;
        d2_high_10    <= d2_high_sum;
        upper_low_10  <= sq_low_sum + tol_low_sum;
        upper_high_10 <= sq_high_sum + tol_high_sum;
        lower_low_10  <= $signed({1'b0, sq_low_sum}) - $signed({1'b0, tol_low_sum});
        lower_high_10 <= 28'(sq_high_sum) - 28'(tol_high_sum);
        dx_10         <= dx_9;
        dy_10         <= dy_9;
    end

    // STAGE 11: CARRY INTO THE HIGH PARTS
    // Each low sum carries at most four bits into its high part.
    logic [54:0]        d2_11, upper_11;
    logic signed [55:0] lower_11;
    logic [27:0]        lower_high_carry;

    assign lower_high_carry = lower_high_10 + 28'($signed(lower_low_10[32:28]));

    always_ff @(posedge stage_clk[5]) begin
        d2_11    <= {d2_high_10 + 27'(d2_low_10[31:28]), d2_low_10[27:0]};
        upper_11 <= {upper_high_10 + 27'(upper_low_10[31:28]), upper_low_10[27:0]};
        lower_11 <= {lower_high_carry, lower_low_10[27:0]};
        dx_11    <= dx_10;
        dy_11    <= dy_10;
    end

    // STAGE 12: TANGENCY TEST AND NORMALIZATION
    logic in_window;
    logic [5:0] top_bit;

    assign in_window = (d2_11 <= upper_11) && (lower_11[55] || (56'(d2_11) >= lower_11));
    assign pass   = (d2_11 != '0) && (accept_all || in_window);

    always_comb begin
        top_bit = '0;
        for (int k = 1; k < 55; k++)
            if (d2_11[k]) top_bit = 6'(k);
    end

    always_ff @(posedge stage_clk[6]) begin
        d2   <= d2_11;
        norm <= top_bit[5:1];
        dx   <= dx_11;
        dy   <= dy_11;
    end

endmodule
