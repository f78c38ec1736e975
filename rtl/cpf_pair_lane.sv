// Pair lane: circle build, tangency test, reciprocal square root and conversion point of one track pair.
module cpf_pair_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               stall,
    input  logic               in_valid,
    input  logic               in_marker,
    input  logic               in_event,
    input  logic [2:0]         in_sector,
    input  logic [3:0]         in_pos_rank,
    input  logic [3:0]         in_neg_rank,
    input  logic [63:0]        in_track_a,
    input  logic [63:0]        in_track_b,
    input  logic [15:0]        tol_slot0,
    input  logic [15:0]        tol_slot1,
    input  logic               accept_all_slot0,
    input  logic               accept_all_slot1,
    output logic               out_valid,
    output logic               out_marker,
    output logic               out_event,
    output logic [2:0]         out_sector,
    output logic [3:0]         out_pos_rank,
    output logic [3:0]         out_neg_rank,
    output logic signed [17:0] out_xs,
    output logic signed [17:0] out_ys,
    output logic signed [17:0] out_wx,
    output logic signed [17:0] out_wy,
    output logic [16:0]        out_pt,
    output logic signed [27:0] out_pz,
    output logic [11:0]        out_z0_a,
    output logic [11:0]        out_z0_b,
    output logic [11:0]        out_tanl_a,
    output logic [11:0]        out_tanl_b,
    output logic [11:0]        out_phi_a,
    output logic [11:0]        out_phi_b
);

    localparam int LATENCY      = cpf_pkg::LANE_LATENCY;
    localparam int GROUP_STAGES = 4;
    localparam int GROUPS       = (LATENCY + GROUP_STAGES - 1) / GROUP_STAGES;

    // STAGE CLOCKS
    // The gates also run during reset, so that the valid bits clear under a stall.
    logic              stage_enable;
    logic [GROUPS-1:0] group_clk;
    logic [LATENCY:1]  stage_clk;

    assign stage_enable = !stall || !rst_n;

    for (genvar g = 0; g < GROUPS; g++) begin : g_gate
        cpf_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable),
            .test_enable (scan_en),
            .gated_clk   (group_clk[g])
        );
    end

    for (genvar k = 1; k <= LATENCY; k++) begin : g_stage_clk
        assign stage_clk[k] = group_clk[(k - 1) / GROUP_STAGES];
    end

    // VALID AND MARKER
    logic pass;

    for (genvar k = 1; k < LATENCY; k++) begin : g_valid
        logic valid_in, marker_in;
        logic valid_q, marker_q;

        if (k == 1) begin : g_first
            assign valid_in  = in_valid;
            assign marker_in = in_marker;
        end else if (k == 12) begin : g_test
            assign valid_in  = g_valid[k-1].valid_q && pass;
            assign marker_in = g_valid[k-1].marker_q;
        end else begin : g_ride
            assign valid_in  = g_valid[k-1].valid_q;
            assign marker_in = g_valid[k-1].marker_q;
        end

        always_ff @(posedge stage_clk[k]) begin
            if (!rst_n) begin
                valid_q  <= 1'b0;
                marker_q <= 1'b0;
            end else begin
                valid_q  <= valid_in;
                marker_q <= marker_in;
            end
        end
    end

    always_ff @(posedge stage_clk[LATENCY]) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_marker <= 1'b0;
        end else begin
            out_valid  <= g_valid[LATENCY-1].valid_q || g_valid[LATENCY-1].marker_q;
            out_marker <= g_valid[LATENCY-1].marker_q;
        end
    end

    // CARRIED FIELDS
    localparam int CARRY_WIDTH = 84;

    logic [LATENCY-1:0][CARRY_WIDTH-1:0] carried;

    cpf_stage_delay #(.WIDTH(CARRY_WIDTH), .DEPTH(LATENCY)) u_carried (
        .stage_clk (stage_clk),
        .d         ({in_event, in_sector, in_pos_rank, in_neg_rank,
                     in_track_a[23:12], in_track_b[23:12], in_track_a[11:0], in_track_b[11:0],
                     in_track_a[48:37], in_track_b[48:37]}),
        .taps      (carried)
    );

    // taps are numbered from stage 1
    logic event_8, event_11;

    assign event_8  = carried[7][83];
    assign event_11 = carried[10][83];

    assign {out_event, out_sector, out_pos_rank, out_neg_rank, out_z0_a, out_z0_b,
            out_tanl_a, out_tanl_b, out_phi_a, out_phi_b} = carried[LATENCY-1];

    // CIRCLES
    logic [14:0]        r1_a, r1_b;
    logic [25:0]        radius_a, radius_b;
    logic [3:0]         shift_a, shift_b;
    logic               negative_a, negative_b;
    logic signed [24:0] r_sin_a, r_sin_b;
    logic [25:0]        r_cos_a, r_cos_b;
    logic signed [10:0] d_sin_a, d_sin_b;
    logic signed [12:0] d_cos_a, d_cos_b;

    cpf_lane_circle u_circle_a (
        .stage_clk (stage_clk[7:1]),
        .track     (in_track_a),
        .r1        (r1_a),
        .radius    (radius_a),
        .shift     (shift_a),
        .negative  (negative_a),
        .r_sin     (r_sin_a),
        .r_cos     (r_cos_a),
        .d_sin     (d_sin_a),
        .d_cos     (d_cos_a)
    );

    cpf_lane_circle u_circle_b (
        .stage_clk (stage_clk[7:1]),
        .track     (in_track_b),
        .r1        (r1_b),
        .radius    (radius_b),
        .shift     (shift_b),
        .negative  (negative_b),
        .r_sin     (r_sin_b),
        .r_cos     (r_cos_b),
        .d_sin     (d_sin_b),
        .d_cos     (d_cos_b)
    );

    // TANGENCY
    logic signed [24:0] xa_8;
    logic signed [26:0] ya_8;
    logic [54:0]        d2_12;
    logic [4:0]         norm_12;
    logic signed [25:0] dx_12;
    logic signed [27:0] dy_12;

    cpf_lane_tangency u_tangency (
        .stage_clk  (stage_clk[12:6]),
        .radius_a   (radius_a),
        .radius_b   (radius_b),
        .negative_a (negative_a),
        .r_sin_a    (r_sin_a),
        .r_cos_a    (r_cos_a),
        .d_sin_a    (d_sin_a),
        .d_cos_a    (d_cos_a),
        .negative_b (negative_b),
        .r_sin_b    (r_sin_b),
        .r_cos_b    (r_cos_b),
        .d_sin_b    (d_sin_b),
        .d_cos_b    (d_cos_b),
        .tol        (event_8 ? tol_slot1 : tol_slot0),
        .accept_all (event_11 ? accept_all_slot1 : accept_all_slot0),
        .xa         (xa_8),
        .ya         (ya_8),
        .pass       (pass),
        .d2         (d2_12),
        .norm       (norm_12),
        .dx         (dx_12),
        .dy         (dy_12)
    );

    // RECIPROCAL SQUARE ROOT
    logic [16:0]        y_25;
    logic signed [17:0] dxs_25, dys_25;

    cpf_lane_rsqrt u_rsqrt (
        .stage_clk (stage_clk[25:13]),
        .d2        (d2_12),
        .norm      (norm_12),
        .dx        (dx_12),
        .dy        (dy_12),
        .y         (y_25),
        .dxs       (dxs_25),
        .dys       (dys_25)
    );

    // RADII AND CENTRE OF A RIDING TO THE END
    logic [21:0][29:0] r1_taps;
    logic [22:0][3:0]  shift_a_taps;
    logic [20:0][3:0]  shift_b_taps;
    logic [21:0][51:0] centre_taps;

    cpf_stage_delay #(.WIDTH(30), .DEPTH(22)) u_r1_ride (
        .stage_clk (stage_clk[27:6]),
        .d         ({r1_a, r1_b}),
        .taps      (r1_taps)
    );

    cpf_stage_delay #(.WIDTH(4), .DEPTH(23)) u_shift_a_ride (
        .stage_clk (stage_clk[29:7]),
        .d         (shift_a),
        .taps      (shift_a_taps)
    );

    cpf_stage_delay #(.WIDTH(4), .DEPTH(21)) u_shift_b_ride (
        .stage_clk (stage_clk[27:7]),
        .d         (shift_b),
        .taps      (shift_b_taps)
    );

    cpf_stage_delay #(.WIDTH(52), .DEPTH(22)) u_centre_ride (
        .stage_clk (stage_clk[30:9]),
        .d         ({xa_8, ya_8}),
        .taps      (centre_taps)
    );

    logic [14:0]        r1_a_27, r1_b_27;
    logic [3:0]         shift_a_27, shift_a_29, shift_b_27;
    logic signed [24:0] xa_30;
    logic signed [26:0] ya_30;

    assign {r1_a_27, r1_b_27} = r1_taps[21];
    assign shift_a_27         = shift_a_taps[20];
    assign shift_a_29         = shift_a_taps[22];
    assign shift_b_27         = shift_b_taps[20];
    assign {xa_30, ya_30}     = centre_taps[21];

    // CONVERSION POINT AND MOMENTUM
    cpf_lane_point u_point (
        .stage_clk (stage_clk[31:26]),
        .y         (y_25),
        .dxs       (dxs_25),
        .dys       (dys_25),
        .r1_a      (r1_a_27),
        .shift_a   (shift_a_29),
        .xa        (xa_30),
        .ya        (ya_30),
        .xs        (out_xs),
        .ys        (out_ys),
        .wx        (out_wx),
        .wy        (out_wy)
    );

    logic signed [11:0] tanl_a_29, tanl_b_29;

    assign tanl_a_29 = carried[28][47:36];
    assign tanl_b_29 = carried[28][35:24];

    cpf_lane_momentum u_momentum (
        .stage_clk (stage_clk[31:28]),
        .r1_a      (r1_a_27),
        .shift_a   (shift_a_27),
        .r1_b      (r1_b_27),
        .shift_b   (shift_b_27),
        .tanl_a    (tanl_a_29),
        .tanl_b    (tanl_b_29),
        .pt        (out_pt),
        .pz        (out_pz)
    );

endmodule
