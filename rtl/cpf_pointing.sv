// Pointing unit: extrapolates each candidate photon to the beamline, matches the vertices and builds its word.
module cpf_pointing (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               in_valid,
    input  logic               in_trailer,
    input  logic               in_event,
    input  logic [2:0]         in_sector,
    input  logic [3:0]         in_pos_rank,
    input  logic [3:0]         in_neg_rank,
    input  logic signed [17:0] in_xs,
    input  logic signed [17:0] in_ys,
    input  logic signed [17:0] in_wx,
    input  logic signed [17:0] in_wy,
    input  logic [16:0]        in_pt,
    input  logic signed [27:0] in_pz,
    input  logic signed [11:0] in_z0_a,
    input  logic signed [11:0] in_z0_b,
    input  logic signed [11:0] in_tanl_a,
    input  logic signed [11:0] in_tanl_b,
    input  logic signed [11:0] in_phi_a,
    input  logic signed [11:0] in_phi_b,
    input  logic [7:0][11:0]   vtx_z_slot0,
    input  logic [7:0][11:0]   vtx_z_slot1,
    input  logic [3:0]         vtx_count_slot0,
    input  logic [3:0]         vtx_count_slot1,
    input  logic [11:0]        z_window_slot0,
    input  logic [11:0]        z_window_slot1,
    input  logic [15:0]        miss_max_slot0,
    input  logic [15:0]        miss_max_slot1,
    output logic               out_valid,
    output logic               out_trailer,
    output logic               out_event,
    output logic [45:0]        out_word
);

    localparam int LATENCY = cpf_pkg::POINT_LATENCY;

    // The unit never stalls, so its stages run on the free clock.
    logic [LATENCY-1:0] stage_clk;

    assign stage_clk = {LATENCY{clk}};

    // VALID AND TRAILER
    logic [LATENCY-1:1] valid_q, trailer_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q     <= '0;
            trailer_q   <= '0;
            out_valid   <= 1'b0;
            out_trailer <= 1'b0;
        end else begin
            valid_q     <= {valid_q[LATENCY-2:1], in_valid};
            trailer_q   <= {trailer_q[LATENCY-2:1], in_trailer};
            out_valid   <= valid_q[LATENCY-1];
            out_trailer <= trailer_q[LATENCY-1];
        end
    end

    // CARRIED FIELDS
    logic [LATENCY-1:0][11:0] labels;   // event, sector, ranks

    cpf_stage_delay #(.WIDTH(12), .DEPTH(LATENCY)) u_labels (
        .stage_clk (stage_clk),
        .d         ({in_event, in_sector, in_pos_rank, in_neg_rank}),
        .taps      (labels)
    );

    logic event_2, event_8, event_11;

    assign event_2   = labels[1][11];
    assign event_8   = labels[7][11];
    assign event_11  = labels[10][11];
    assign out_event = labels[LATENCY-1][11];

    logic [3:0][35:0] position;         // xs, ys
    logic [7:0][16:0] pt_ride;
    logic [6:0][23:0] z0_ride;
    logic [4:0][23:0] tanl_ride;
    logic [1:0][17:0] pz_ride;

    cpf_stage_delay #(.WIDTH(36), .DEPTH(4)) u_position (
        .stage_clk (stage_clk[3:0]),
        .d         ({in_xs, in_ys}),
        .taps      (position)
    );

    cpf_stage_delay #(.WIDTH(17), .DEPTH(8)) u_pt (
        .stage_clk (stage_clk[7:0]),
        .d         (in_pt),
        .taps      (pt_ride)
    );

    cpf_stage_delay #(.WIDTH(24), .DEPTH(7)) u_z0 (
        .stage_clk (stage_clk[6:0]),
        .d         ({in_z0_a, in_z0_b}),
        .taps      (z0_ride)
    );

    cpf_stage_delay #(.WIDTH(24), .DEPTH(5)) u_tanl (
        .stage_clk (stage_clk[4:0]),
        .d         ({in_tanl_a, in_tanl_b}),
        .taps      (tanl_ride)
    );

    cpf_stage_delay #(.WIDTH(18), .DEPTH(2)) u_pz (
        .stage_clk (stage_clk[1:0]),
        .d         (in_pz[27:10]),
        .taps      (pz_ride)
    );

    // STAGE 1: OUTPUT ROUNDING OF XS AND YS
    function automatic logic [8:0] round9(input logic signed [17:0] value);
        logic [17:0] magnitude;
        logic [8:0]  rounded;
        magnitude = value[17] ? 18'(-value) : value;
        rounded   = 9'((19'(magnitude) + 19'd256) >> 9);
        if (!value[17] && rounded[8]) return 9'd255;
        return value[17] ? 9'(-rounded) : rounded;
    endfunction

    logic [10:0][17:0] conv_ride;       // xconv, yconv

    cpf_stage_delay #(.WIDTH(18), .DEPTH(11)) u_conv (
        .stage_clk (stage_clk[10:0]),
        .d         ({round9(in_xs), round9(in_ys)}),
        .taps      (conv_ride)
    );

    // STAGE 1 TO 3: SINE AND COSINE OF BOTH TRACKS
    logic signed [13:0] sinq_a_3, sinq_b_3;
    logic [9:0]         cos_defect_a_3, cos_defect_b_3;

    cpf_sincos u_sincos_a (
        .stage_clk  (stage_clk[2:0]),
        .phi        (in_phi_a),
        .sinq       (sinq_a_3),
        .cos_defect (cos_defect_a_3)
    );

    cpf_sincos u_sincos_b (
        .stage_clk  (stage_clk[2:0]),
        .phi        (in_phi_b),
        .sinq       (sinq_b_3),
        .cos_defect (cos_defect_b_3)
    );

    // STAGE 1 AND 2: BEAMLINE PATH AND MISS DISTANCE
    logic [35:0] xwx_low, ywy_low, xwy_low, ywx_low;
    logic [26:0] xwx_high, ywy_high, xwy_high, ywx_high;

    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT(9), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(36))
        u_xwx (.clk(clk), .a(in_xs), .b(in_wx), .low(xwx_low), .high(xwx_high));
    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT(9), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(36))
        u_ywy (.clk(clk), .a(in_ys), .b(in_wy), .low(ywy_low), .high(ywy_high));
    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT(9), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(36))
        u_xwy (.clk(clk), .a(in_xs), .b(in_wy), .low(xwy_low), .high(xwy_high));
    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT(9), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(36))
        u_ywx (.clk(clk), .a(in_ys), .b(in_wx), .low(ywx_low), .high(ywx_high));

    function automatic logic signed [17:0] saturate18(input logic signed [20:0] value);
        if (value > 21'sd131071) return 18'sd131071;
        if (value < -21'sd131072) return -18'sd131072;
        return value[17:0];
    endfunction

    logic signed [36:0] beam_sum, miss_sum;
    logic signed [17:0] beam_2;
    logic signed [20:0] miss_2;

    assign beam_sum = 37'($signed({xwx_high, 9'b0})) + 37'($signed(xwx_low))
                    + 37'($signed({ywy_high, 9'b0})) + 37'($signed(ywy_low));
    assign miss_sum = 37'($signed({xwy_high, 9'b0})) + 37'($signed(xwy_low))
                    - 37'($signed({ywx_high, 9'b0})) - 37'($signed(ywx_low));

    always_ff @(posedge clk) begin
        beam_2 <= saturate18(beam_sum[36:16]);
        miss_2 <= miss_sum[36:16];
    end

    // STAGE 3: Q PRODUCT AND MISS CUT
    logic [35:0] q_low_3;
    logic [26:0] q_high_3;

    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(18), .SPLIT(9), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(36))
        u_q (.clk(clk), .a(pz_ride[1]), .b(beam_2), .low(q_low_3), .high(q_high_3));

    logic [15:0] miss_max;
    logic        miss_over;

    assign miss_max  = event_2 ? miss_max_slot1 : miss_max_slot0;
    assign miss_over = (miss_2 > $signed({5'b0, miss_max})) || (miss_2 < -$signed({5'b0, miss_max}));

    logic [8:0] miss_over_ride;

    cpf_stage_delay #(.WIDTH(1), .DEPTH(9)) u_miss_over (
        .stage_clk (stage_clk[10:2]),
        .d         (miss_over),
        .taps      (miss_over_ride)
    );

    // STAGE 4: Q AND PATH PRODUCTS
    logic signed [35:0] q_4;
    logic [5:0][35:0]   q_ride;

    always_ff @(posedge clk) q_4 <= {q_high_3, 9'b0} + q_low_3;

    cpf_stage_delay #(.WIDTH(36), .DEPTH(6)) u_q_ride (
        .stage_clk (stage_clk[9:4]),
        .d         (q_4),
        .taps      (q_ride)
    );

    logic signed [17:0] xs_3, ys_3;

    assign {xs_3, ys_3} = position[2];

    logic signed [27:0] xc_a_4, xc_b_4;
    logic [31:0]        ys_a_low_4, ys_b_low_4;
    logic [24:0]        ys_a_high_4, ys_b_high_4;

    always_ff @(posedge clk) begin
        xc_a_4 <= xs_3 * $signed({1'b0, cos_defect_a_3});
        xc_b_4 <= xs_3 * $signed({1'b0, cos_defect_b_3});
    end

    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(14), .SPLIT(7), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(32))
        u_ys_a (.clk(clk), .a(ys_3), .b(sinq_a_3), .low(ys_a_low_4), .high(ys_a_high_4));
    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(14), .SPLIT(7), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(32))
        u_ys_b (.clk(clk), .a(ys_3), .b(sinq_b_3), .low(ys_b_low_4), .high(ys_b_high_4));

    // STAGE 5: PATH LENGTHS TO THE CONVERSION POINT
    // xs cosq = (xs << 15) - xs (32768 - cosq)
    logic signed [17:0] xs_4;
    logic [33:0]        path_a_sum, path_b_sum;
    logic signed [17:0] path_a_5, path_b_5;

    assign xs_4       = position[3][35:18];
    assign path_a_sum = 34'($signed({xs_4, 15'b0})) - 34'(xc_a_4) + 34'($signed({ys_a_high_4, 7'b0})) + 34'($signed(ys_a_low_4));
    assign path_b_sum = 34'($signed({xs_4, 15'b0})) - 34'(xc_b_4) + 34'($signed({ys_b_high_4, 7'b0})) + 34'($signed(ys_b_low_4));

    always_ff @(posedge clk) begin
        path_a_5 <= saturate18(21'($signed(path_a_sum[33:15])));
        path_b_5 <= saturate18(21'($signed(path_b_sum[33:15])));
    end

    // STAGE 6 AND 7: Z AT THE CONVERSION POINT
    logic [29:0] za_low_6, zb_low_6;
    logic [23:0] za_high_6, zb_high_6;

    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(12), .SPLIT(6), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(30))
        u_za (.clk(clk), .a(path_a_5), .b(tanl_ride[4][23:12]), .low(za_low_6), .high(za_high_6));
    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(12), .SPLIT(6), .A_SIGNED(1'b1), .B_SIGNED(1'b1), .OUT_WIDTH(30))
        u_zb (.clk(clk), .a(path_b_5), .b(tanl_ride[4][11:0]), .low(zb_low_6), .high(zb_high_6));

    logic [29:0]        za_sum, zb_sum;
    logic signed [14:0] za_7, zb_7;

    assign za_sum = {za_high_6, 6'b0} + za_low_6;
    assign zb_sum = {zb_high_6, 6'b0} + zb_low_6;

    always_ff @(posedge clk) begin
        za_7 <= za_sum[29:15];
        zb_7 <= zb_sum[29:15];
    end

    // STAGE 8: TWICE THE CONVERSION Z
    logic signed [15:0] zsum_8;
    logic signed [11:0] z0_a_7, z0_b_7;

    assign {z0_a_7, z0_b_7} = z0_ride[6];

    always_ff @(posedge clk) zsum_8 <= 16'(z0_a_7) + 16'(z0_b_7) + 16'(za_7) + 16'(zb_7);

    // STAGE 9: ZCONV
    logic [11:0] zconv_9, zconv_10, zconv_11;
    logic [15:0] zsum_magnitude;
    logic [15:0] zsum_rounded;

    assign zsum_magnitude = zsum_8[15] ? 16'(-zsum_8) : zsum_8;
    assign zsum_rounded   = (zsum_magnitude + 16'd1) >> 1;

    always_ff @(posedge clk) begin
        if (!zsum_8[15] && zsum_rounded > 16'd2047) zconv_9 <= 12'd2047;
        else if (zsum_8[15] && zsum_rounded > 16'd2048) zconv_9 <= 12'h800;
        else zconv_9 <= zsum_8[15] ? 12'(-zsum_rounded) : zsum_rounded[11:0];
        zconv_10 <= zconv_9;
        zconv_11 <= zconv_10;
    end

    // STAGE 9 TO 12: VERTEX MATCH
    logic       hit;
    logic [2:0] vertex;

    cpf_point_match u_match (
        .clk       (clk),
        .pt        (pt_ride[7]),
        .zsum      (zsum_8),
        .vtx_z     (event_8 ? vtx_z_slot1 : vtx_z_slot0),
        .z_window  (event_8 ? z_window_slot1 : z_window_slot0),
        .q_term    (q_ride[5]),
        .vtx_count (event_11 ? vtx_count_slot1 : vtx_count_slot0),
        .hit       (hit),
        .vertex    (vertex)
    );

    // STAGE 12: CANDIDATE WORD
    logic [11:0] labels_11;
    logic        nonpoint;

    assign labels_11 = labels[10];
    assign nonpoint  = !hit || miss_over_ride[8];

    always_ff @(posedge clk) begin
        if (trailer_q[LATENCY-1]) out_word <= '0;
        else out_word <= {1'b0, nonpoint, hit ? vertex : 3'd0, labels_11[10:0], zconv_11, conv_ride[10]};
    end

endmodule
