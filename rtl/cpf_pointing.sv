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

    // STAGE CLOCKS
    // Stage k loads only behind a candidate or a trailer in stage k - 1.
    // A trailer needs its event bit and the cleared word.
    logic [LATENCY-1:0] stage_enable;
    logic [LATENCY-1:0] stage_clk;      // stage k on bit k - 1

    assign stage_enable = {valid_q | trailer_q, in_valid || in_trailer};

    for (genvar k = 0; k < LATENCY; k++) begin : g_stage_gate
        cpf_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[k]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[k])
        );
    end

    // CARRIED FIELDS
    logic [LATENCY-1:0][11:0] labels;   // event, sector, ranks

    cpf_stage_delay #(.WIDTH(12), .DEPTH(LATENCY)) u_labels (
        .stage_clk (stage_clk),
        .d         ({in_event, in_sector, in_pos_rank, in_neg_rank}),
        .taps      (labels)
    );

    logic event_1, event_4, event_6;

    assign event_1   = labels[0][11];
    assign event_4   = labels[3][11];
    assign event_6   = labels[5][11];
    assign out_event = labels[LATENCY-1][11];

    // pt is below 2^16 because each of its two terms is below 2^15, so its top bit is not carried.
    logic [5:0][15:0] pt_ride;
    logic [2:0][35:0] position;         // xs, ys
    logic [3:0][47:0] track_ride;       // z0 and tanl of both tracks
    logic [1:0][17:0] pz_ride;

    cpf_stage_delay #(.WIDTH(16), .DEPTH(6)) u_pt (
        .stage_clk (stage_clk[5:0]),
        .d         (in_pt[15:0]),
        .taps      (pt_ride)
    );

    cpf_stage_delay #(.WIDTH(36), .DEPTH(3)) u_position (
        .stage_clk (stage_clk[2:0]),
        .d         ({in_xs, in_ys}),
        .taps      (position)
    );

    cpf_stage_delay #(.WIDTH(48), .DEPTH(4)) u_track (
        .stage_clk (stage_clk[3:0]),
        .d         ({in_z0_a, in_z0_b, in_tanl_a, in_tanl_b}),
        .taps      (track_ride)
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

    logic [5:0][17:0] conv_ride;        // xconv, yconv

    cpf_stage_delay #(.WIDTH(18), .DEPTH(6)) u_conv (
        .stage_clk (stage_clk[5:0]),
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

    // STAGE 1: BEAMLINE PATH AND MISS DISTANCE, SPLIT AT BIT 9 OF THE DIRECTION
    logic signed [8:0]  wx_high, wy_high;
    logic signed [9:0]  wx_low, wy_low;
    logic signed [27:0] beam_low, beam_high, miss_low, miss_high;

    assign wx_high   = in_wx[17:9];
    assign wy_high   = in_wy[17:9];
    assign wx_low    = {1'b0, in_wx[8:0]};
    assign wy_low    = {1'b0, in_wy[8:0]};
    assign beam_low  = in_xs * wx_low + in_ys * wy_low;
    assign beam_high = in_xs * wx_high + in_ys * wy_high;
    assign miss_low  = in_xs * wy_low - in_ys * wx_low;
    assign miss_high = in_xs * wy_high - in_ys * wx_high;

    logic signed [27:0] beam_low_1, beam_high_1, miss_low_1, miss_high_1;

    always_ff @(posedge stage_clk[0]) begin
        beam_low_1  <= beam_low;
        beam_high_1 <= beam_high;
        miss_low_1  <= miss_low;
        miss_high_1 <= miss_high;
    end

    // STAGE 2: PATH BACK TO THE BEAMLINE AND MISS CUT
    function automatic logic signed [17:0] saturate18(input logic signed [20:0] value);
        if (value > 21'sd131071) return 18'sd131071;
        if (value < -21'sd131072) return -18'sd131072;
        return value[17:0];
    endfunction

    logic signed [36:0] beam_sum, miss_sum;
    logic signed [20:0] miss;
    logic [15:0]        miss_max;
    logic signed [17:0] beam_2;
    logic               miss_over_2;

    assign beam_sum = (37'(beam_high_1) <<< 9) + 37'(beam_low_1);
    assign miss_sum = (37'(miss_high_1) <<< 9) + 37'(miss_low_1);
    assign miss     = miss_sum[36:16];
    assign miss_max = event_1 ? miss_max_slot1 : miss_max_slot0;

    always_ff @(posedge stage_clk[1]) begin
        beam_2      <= saturate18(beam_sum[36:16]);
        miss_over_2 <= (miss > $signed({5'b0, miss_max})) || (miss < -$signed({5'b0, miss_max}));
    end

    logic [3:0] miss_over_ride;

    cpf_stage_delay #(.WIDTH(1), .DEPTH(4)) u_miss_over (
        .stage_clk (stage_clk[5:2]),
        .d         (miss_over_2),
        .taps      (miss_over_ride)
    );

    // STAGE 3: Q PRODUCT
    logic signed [35:0] q_3, q_4;

    always_ff @(posedge stage_clk[2]) q_3 <= $signed(pz_ride[1]) * beam_2;
    always_ff @(posedge stage_clk[3]) q_4 <= q_3;

    // STAGE 4: PATH LENGTHS TO THE CONVERSION POINT
    // xs cosq = (xs << 15) - xs (32768 - cosq)
    logic signed [17:0] xs_3, ys_3;
    logic signed [27:0] xc_a, xc_b;
    logic signed [31:0] ys_a, ys_b;
    logic signed [33:0] path_a_sum, path_b_sum;
    logic signed [17:0] path_a_4, path_b_4;

    assign {xs_3, ys_3} = position[2];
    assign xc_a         = xs_3 * $signed({1'b0, cos_defect_a_3});
    assign xc_b         = xs_3 * $signed({1'b0, cos_defect_b_3});
    assign ys_a         = ys_3 * sinq_a_3;
    assign ys_b         = ys_3 * sinq_b_3;
    assign path_a_sum   = (34'(xs_3) <<< 15) - 34'(xc_a) + 34'(ys_a);
    assign path_b_sum   = (34'(xs_3) <<< 15) - 34'(xc_b) + 34'(ys_b);

    always_ff @(posedge stage_clk[3]) begin
        path_a_4 <= saturate18(21'($signed(path_a_sum[33:15])));
        path_b_4 <= saturate18(21'($signed(path_b_sum[33:15])));
    end

    // STAGE 5: TWICE THE CONVERSION Z
    logic signed [11:0] z0_a_4, z0_b_4, tanl_a_4, tanl_b_4;
    logic signed [29:0] za_product, zb_product;
    logic signed [15:0] zsum_5;

    assign {z0_a_4, z0_b_4, tanl_a_4, tanl_b_4} = track_ride[3];
    assign za_product = tanl_a_4 * path_a_4;
    assign zb_product = tanl_b_4 * path_b_4;

    always_ff @(posedge stage_clk[4])
        zsum_5 <= 16'(z0_a_4) + 16'(z0_b_4) + 16'($signed(za_product[29:15])) + 16'($signed(zb_product[29:15]));

    // STAGE 5: OFFSETS OF THE VERTEX WINDOW
    // With E = 16 zsum pt - 32 v pt - Q and W = 32 zwin pt, a hit is 16 zsum pt - Q - W <= 32 v pt <= 16 zsum pt - Q + W.
    logic [11:0]        z_window;
    logic [27:0]        window_product;
    logic signed [39:0] lower_offset_5, upper_offset_5;

    assign z_window       = event_4 ? z_window_slot1 : z_window_slot0;
    assign window_product = z_window * pt_ride[3];

    always_ff @(posedge stage_clk[4]) begin
        lower_offset_5 <= 40'(q_4) + $signed({7'b0, window_product, 5'b0}) - 40'sd31;
        upper_offset_5 <= 40'(q_4) - $signed({7'b0, window_product, 5'b0});
    end

    // STAGE 6: BOUNDS ON V PT
    // The bounds are ceil(lower / 32) and floor(upper / 32), clamped to 29 bits, which holds every v pt with room.
    function automatic logic signed [28:0] clamp29(input logic signed [34:0] value);
        if (value > 35'sd268435455) return 29'sd268435455;
        if (value < -35'sd268435456) return -29'sd268435456;
        return value[28:0];
    endfunction

    logic signed [32:0] zp_product;
    logic signed [39:0] lower_sum, upper_sum;
    logic signed [28:0] lower_6, upper_6;

    assign zp_product = zsum_5 * $signed({1'b0, pt_ride[4]});
    assign lower_sum  = (40'(zp_product) <<< 4) - lower_offset_5;
    assign upper_sum  = (40'(zp_product) <<< 4) - upper_offset_5;

    always_ff @(posedge stage_clk[5]) begin
        lower_6 <= clamp29(lower_sum[39:5]);
        upper_6 <= clamp29(upper_sum[39:5]);
    end

    // STAGE 6: ZCONV
    logic [11:0] zconv_6;
    logic [15:0] zsum_magnitude;
    logic [15:0] zsum_rounded;

    assign zsum_magnitude = zsum_5[15] ? 16'(-zsum_5) : zsum_5;
    assign zsum_rounded   = (zsum_magnitude + 16'd1) >> 1;

    always_ff @(posedge stage_clk[5]) begin
        if (!zsum_5[15] && zsum_rounded > 16'd2047) zconv_6 <= 12'd2047;
        else if (zsum_5[15] && zsum_rounded > 16'd2048) zconv_6 <= 12'h800;
        else zconv_6 <= zsum_5[15] ? 12'(-zsum_rounded) : zsum_rounded[11:0];
    end

    // STAGE 7: VERTEX MATCH
    logic       hit;
    logic [2:0] vertex;

    cpf_point_match u_match (
        .pt        (pt_ride[5]),
        .vtx_z     (event_6 ? vtx_z_slot1 : vtx_z_slot0),
        .vtx_count (event_6 ? vtx_count_slot1 : vtx_count_slot0),
        .lower     (lower_6),
        .upper     (upper_6),
        .hit       (hit),
        .vertex    (vertex)
    );

    // STAGE 7: CANDIDATE WORD
    // The top bit of a candidate word is always zero, and a trailer clears the whole word.
    logic [11:0] labels_6;
    logic        nonpoint;

    assign labels_6 = labels[5];
    assign nonpoint = !hit || miss_over_ride[3];

    logic [44:0] word;

    always_ff @(posedge stage_clk[6]) begin
        if (trailer_q[LATENCY-1]) word <= '0;
        else word <= {nonpoint, hit ? vertex : 3'd0, labels_6[10:0], zconv_6, conv_ride[5]};
    end

    assign out_word = {1'b0, word};

endmodule
