// Circle centres, separation, its square and the tangency test.
module cpf_lane_tangency (
    input  logic [2:0]         stage_clk,   // stages 5 to 7
    input  logic [14:0]        r1_a,        // stage 4
    input  logic [3:0]         shift_a,
    input  logic               negative_a,
    input  logic signed [24:0] r_sin_a,
    input  logic [25:0]        r_cos_a,
    input  logic signed [10:0] d_sin_a,
    input  logic signed [12:0] d_cos_a,
    input  logic [14:0]        r1_b,
    input  logic [3:0]         shift_b,
    input  logic               negative_b,
    input  logic signed [24:0] r_sin_b,
    input  logic [25:0]        r_cos_b,
    input  logic signed [10:0] d_sin_b,
    input  logic signed [12:0] d_cos_b,
    input  logic [15:0]        tol,         // for the pair at stage 5
    input  logic               accept_all,  // for the pair at stage 7
    output logic signed [24:0] xa,          // stage 5
    output logic signed [26:0] ya,
    output logic               pass,        // into stage 8
    output logic [54:0]        d2,          // stage 7
    output logic signed [25:0] dx,          // stage 7
    output logic signed [27:0] dy
);

    // STAGE 5: SCALE BY 2^(s - 18)
    logic signed [24:0] rs_a_scaled, rs_b_scaled;
    logic [25:0]        rc_a_scaled, rc_b_scaled;

    assign rs_a_scaled = r_sin_a >>> (4'd14 - shift_a);
    assign rs_b_scaled = r_sin_b >>> (4'd14 - shift_b);
    assign rc_a_scaled = r_cos_a >> (4'd14 - shift_a);
    assign rc_b_scaled = r_cos_b >> (4'd14 - shift_b);

    // STAGE 5: CENTRE OF A, SEPARATION AND RADIUS SUM
    // A signed radius term is (v ^ {n}) + n, so each sum stays one carry-propagate add.
    logic signed [27:0] rs_a, rs_b, rc_a, rc_b;
    logic               flip_a, flip_b, keep_a, keep_b;

    assign flip_a = negative_a;
    assign flip_b = negative_b;
    assign keep_a = !negative_a;
    assign keep_b = !negative_b;
    assign rs_a   = 28'(rs_a_scaled);
    assign rs_b   = 28'(rs_b_scaled);
    assign rc_a   = {2'b00, rc_a_scaled};
    assign rc_b   = {2'b00, rc_b_scaled};

    logic signed [27:0] xa_sum, ya_sum, dx_sum, dy_sum;

    assign xa_sum = (rs_a ^ {28{keep_a}}) + 28'(keep_a) + ~28'(d_sin_a) + 28'sd1;
    assign ya_sum = (rc_a ^ {28{flip_a}}) + 28'(flip_a) + 28'(d_cos_a);
    assign dx_sum = (rs_a ^ {28{flip_a}}) + 28'(flip_a) + 28'(d_sin_a)
                  + (rs_b ^ {28{keep_b}}) + 28'(keep_b) + ~28'(d_sin_b) + 28'sd1;
    assign dy_sum = (rc_b ^ {28{flip_b}}) + 28'(flip_b) + 28'(d_cos_b)
                  + (rc_a ^ {28{keep_a}}) + 28'(keep_a) + ~28'(d_cos_a) + 28'sd1;

    logic [28:0] radius_a_wide, radius_b_wide;

    assign radius_a_wide = r1_a << shift_a;
    assign radius_b_wide = r1_b << shift_b;

    logic signed [25:0] dx_5, dx_6;
    logic signed [27:0] dy_5, dy_6;
    logic [26:0]        radius_sum_5;

    always_ff @(posedge stage_clk[0]) begin
        xa           <= xa_sum[24:0];
        ya           <= ya_sum[26:0];
        dx_5         <= dx_sum[25:0];
        dy_5         <= dy_sum;
        radius_sum_5 <= radius_a_wide[28:3] + radius_b_wide[28:3];
    end

    // STAGE 6: SQUARE AND THRESHOLD PARTS
    // Each square is split at a middle bit, and the two outer parts never overlap, so they share a register.
    logic signed [12:0] dx_high;
    logic [12:0]        dx_low;
    logic signed [13:0] dy_high;
    logic [13:0]        dy_low;
    logic [12:0]        s_high;
    logic [13:0]        s_low;

    assign dx_high = dx_5[25:13];
    assign dx_low  = dx_5[12:0];
    assign dy_high = dy_5[27:14];
    assign dy_low  = dy_5[13:0];
    assign s_high  = radius_sum_5[26:14];
    assign s_low   = radius_sum_5[13:0];

    logic signed [25:0] dx_hh;
    logic [25:0]        dx_ll;
    logic signed [25:0] dx_hl;
    logic signed [27:0] dy_hh;
    logic [27:0]        dy_ll;
    logic signed [27:0] dy_hl;
    logic [25:0]        s_hh;
    logic [27:0]        s_ll;

    assign dx_hh = dx_high * dx_high;
    assign dx_ll = dx_low * dx_low;
    assign dx_hl = dx_high * $signed({1'b0, dx_low});
    assign dy_hh = dy_high * dy_high;
    assign dy_ll = dy_low * dy_low;
    assign dy_hl = dy_high * $signed({1'b0, dy_low});
    assign s_hh  = s_high * s_high;
    assign s_ll  = s_low * s_low;

    logic [50:0]        dx_outer_6;
    logic signed [25:0] dx_cross_6;
    logic [54:0]        dy_outer_6;
    logic signed [27:0] dy_cross_6;
    logic [53:0]        s_outer_6;
    logic [26:0]        s_cross_6;
    logic [28:0]        tol_high_6;
    logic [29:0]        tol_low_6;

    always_ff @(posedge stage_clk[1]) begin
        dx_outer_6 <= {dx_hh[24:0], dx_ll};
        dx_cross_6 <= dx_hl;
        dy_outer_6 <= {dy_hh[26:0], dy_ll};
        dy_cross_6 <= dy_hl;
        s_outer_6  <= {s_hh, s_ll};
        s_cross_6  <= s_high * s_low;
        tol_high_6 <= tol * s_high;
        tol_low_6  <= tol * s_low;
        dx_6       <= dx_5;
        dy_6       <= dy_5;
    end

    // STAGE 7: D2, ITS DISTANCE FROM S^2 AND THE WINDOW
    logic signed [56:0] d2_sum, excess_sum;
    logic [43:0]        window_sum;

    assign d2_sum     = 57'(dx_outer_6) + (57'(dx_cross_6) <<< 14) + 57'(dy_outer_6) + (57'(dy_cross_6) <<< 15);
    assign excess_sum = d2_sum - 57'(s_outer_6) - (57'(s_cross_6) << 15);
    assign window_sum = {tol_high_6, 15'b0} + {13'b0, tol_low_6, 1'b0};

    logic signed [55:0] excess_7;
    logic [43:0]        window_7;

    always_ff @(posedge stage_clk[2]) begin
        d2       <= d2_sum[54:0];
        excess_7 <= excess_sum[55:0];
        window_7 <= window_sum;
        dx       <= dx_6;
        dy       <= dy_6;
    end

    // STAGE 8: TANGENCY TEST
    logic in_window;

    assign in_window = (excess_7 <= $signed({12'b0, window_7})) && (excess_7 >= -$signed({12'b0, window_7}));
    assign pass      = (d2 != '0) && (accept_all || in_window);

endmodule
