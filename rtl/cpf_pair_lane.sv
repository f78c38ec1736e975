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

    // CONTROL CLOCKS
    // The gates also run during reset, so that the valid bits clear under a stall.
    logic              stage_enable;
    logic [GROUPS-1:0] group_clk;
    logic [LATENCY:1]  control_clk;

    assign stage_enable = !stall || !rst_n;

    for (genvar g = 0; g < GROUPS; g++) begin : g_gate
        cpf_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable),
            .test_enable (scan_en),
            .gated_clk   (group_clk[g])
        );
    end

    for (genvar k = 1; k <= LATENCY; k++) begin : g_control_clk
        assign control_clk[k] = group_clk[(k - 1) / GROUP_STAGES];
    end

    // VALID AND MARKER
    logic pass;

    for (genvar k = 1; k < LATENCY; k++) begin : g_valid
        logic valid_in, marker_in;
        logic valid_q, marker_q;

        if (k == 1) begin : g_first
            assign valid_in  = in_valid;
            assign marker_in = in_marker;
        end else if (k == 8) begin : g_test
            assign valid_in  = g_valid[k-1].valid_q && pass;
            assign marker_in = g_valid[k-1].marker_q;
        end else begin : g_ride
            assign valid_in  = g_valid[k-1].valid_q;
            assign marker_in = g_valid[k-1].marker_q;
        end

        always_ff @(posedge control_clk[k]) begin
            if (!rst_n) begin
                valid_q  <= 1'b0;
                marker_q <= 1'b0;
            end else begin
                valid_q  <= valid_in;
                marker_q <= marker_in;
            end
        end
    end

    always_ff @(posedge control_clk[LATENCY]) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_marker <= 1'b0;
        end else begin
            out_valid  <= g_valid[LATENCY-1].valid_q || g_valid[LATENCY-1].marker_q;
            out_marker <= g_valid[LATENCY-1].marker_q;
        end
    end

    // DATA CLOCKS
    // Stage k loads only behind a pair in stage k - 1, and its labels also behind a marker.
    // Stage 8 loads only behind a pair that passes the test, which most pairs fail.
    logic [LATENCY:1] data_enable, label_enable;
    logic [LATENCY:1] data_clk, label_clk;

    assign data_enable[1]  = in_valid && !stall;
    assign label_enable[1] = (in_valid || in_marker) && !stall;

    for (genvar k = 2; k <= LATENCY; k++) begin : g_enable
        if (k == 8) begin : g_test
            assign data_enable[k] = g_valid[k-1].valid_q && pass && !stall;
        end else begin : g_ride
            assign data_enable[k] = g_valid[k-1].valid_q && !stall;
        end
        assign label_enable[k] = (g_valid[k-1].valid_q || g_valid[k-1].marker_q) && !stall;
    end

    for (genvar k = 1; k <= LATENCY; k++) begin : g_stage_gate
        cpf_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (data_enable[k]),
            .test_enable (scan_en),
            .gated_clk   (data_clk[k])
        );

        cpf_clock_gate u_label_gate (
            .clk         (clk),
            .enable      (label_enable[k]),
            .test_enable (scan_en),
            .gated_clk   (label_clk[k])
        );
    end

    // CARRIED FIELDS
    // Event, sector and ranks also travel with markers, the track fields only with pairs.
    logic [LATENCY-1:0][11:0] labels;
    logic [LATENCY-1:0][71:0] track_fields;

    cpf_stage_delay #(.WIDTH(12), .DEPTH(LATENCY)) u_labels (
        .stage_clk (label_clk),
        .d         ({in_event, in_sector, in_pos_rank, in_neg_rank}),
        .taps      (labels)
    );

    cpf_stage_delay #(.WIDTH(72), .DEPTH(LATENCY)) u_track_fields (
        .stage_clk (data_clk),
        .d         ({in_track_a[23:12], in_track_b[23:12], in_track_a[11:0], in_track_b[11:0],
                     in_track_a[48:37], in_track_b[48:37]}),
        .taps      (track_fields)
    );

    // taps are numbered from stage 1
    logic event_5, event_7;

    assign event_5 = labels[4][11];
    assign event_7 = labels[6][11];

    assign {out_event, out_sector, out_pos_rank, out_neg_rank} = labels[LATENCY-1];
    assign {out_z0_a, out_z0_b, out_tanl_a, out_tanl_b, out_phi_a, out_phi_b} = track_fields[LATENCY-1];

    // CIRCLES
    logic [14:0]        r1_a, r1_b;
    logic [3:0]         shift_a, shift_b;
    logic               negative_a, negative_b;
    logic signed [24:0] r_sin_a, r_sin_b;
    logic [25:0]        r_cos_a, r_cos_b;
    logic signed [10:0] d_sin_a, d_sin_b;
    logic signed [12:0] d_cos_a, d_cos_b;

    cpf_lane_circle u_circle_a (
        .stage_clk (data_clk[4:1]),
        .track     (in_track_a),
        .r1        (r1_a),
        .shift     (shift_a),
        .negative  (negative_a),
        .r_sin     (r_sin_a),
        .r_cos     (r_cos_a),
        .d_sin     (d_sin_a),
        .d_cos     (d_cos_a)
    );

    cpf_lane_circle u_circle_b (
        .stage_clk (data_clk[4:1]),
        .track     (in_track_b),
        .r1        (r1_b),
        .shift     (shift_b),
        .negative  (negative_b),
        .r_sin     (r_sin_b),
        .r_cos     (r_cos_b),
        .d_sin     (d_sin_b),
        .d_cos     (d_cos_b)
    );

    // TANGENCY
    logic signed [24:0] xa_5;
    logic signed [26:0] ya_5;
    logic [54:0]        d2_7;
    logic signed [25:0] dx_7;
    logic signed [27:0] dy_7;

    cpf_lane_tangency u_tangency (
        .stage_clk  (data_clk[7:5]),
        .r1_a       (r1_a),
        .shift_a    (shift_a),
        .negative_a (negative_a),
        .r_sin_a    (r_sin_a),
        .r_cos_a    (r_cos_a),
        .d_sin_a    (d_sin_a),
        .d_cos_a    (d_cos_a),
        .r1_b       (r1_b),
        .shift_b    (shift_b),
        .negative_b (negative_b),
        .r_sin_b    (r_sin_b),
        .r_cos_b    (r_cos_b),
        .d_sin_b    (d_sin_b),
        .d_cos_b    (d_cos_b),
        .tol        (event_5 ? tol_slot1 : tol_slot0),
        .accept_all (event_7 ? accept_all_slot1 : accept_all_slot0),
        .xa         (xa_5),
        .ya         (ya_5),
        .pass       (pass),
        .d2         (d2_7),
        .dx         (dx_7),
        .dy         (dy_7)
    );

    // RECIPROCAL SQUARE ROOT
    logic [16:0]        y_16;
    logic signed [17:0] dxs_16, dys_16;

    cpf_lane_rsqrt u_rsqrt (
        .stage_clk (data_clk[16:8]),
        .d2        (d2_7),
        .dx        (dx_7),
        .dy        (dy_7),
        .y         (y_16),
        .dxs       (dxs_16),
        .dys       (dys_16)
    );

    // RADII AND CENTRE OF A RIDING TO THE END
    logic [12:0][37:0] radius_taps;
    logic [12:0][51:0] centre_taps;
    logic [3:0]        shift_a_18;

    cpf_stage_delay #(.WIDTH(38), .DEPTH(13)) u_radius_ride (
        .stage_clk (data_clk[17:5]),
        .d         ({r1_a, shift_a, r1_b, shift_b}),
        .taps      (radius_taps)
    );

    cpf_stage_delay #(.WIDTH(52), .DEPTH(13)) u_centre_ride (
        .stage_clk (data_clk[18:6]),
        .d         ({xa_5, ya_5}),
        .taps      (centre_taps)
    );

    always_ff @(posedge data_clk[18]) shift_a_18 <= radius_taps[12][22:19];

    logic [14:0]        r1_a_17, r1_b_17;
    logic [3:0]         shift_a_17, shift_b_17;
    logic signed [24:0] xa_18;
    logic signed [26:0] ya_18;

    assign {r1_a_17, shift_a_17, r1_b_17, shift_b_17} = radius_taps[12];
    assign {xa_18, ya_18} = centre_taps[12];

    // CONVERSION POINT AND MOMENTUM
    cpf_lane_point u_point (
        .stage_clk (data_clk[19:17]),
        .y         (y_16),
        .dxs       (dxs_16),
        .dys       (dys_16),
        .r1_a      (r1_a_17),
        .shift_a   (shift_a_18),
        .xa        (xa_18),
        .ya        (ya_18),
        .xs        (out_xs),
        .ys        (out_ys),
        .wx        (out_wx),
        .wy        (out_wy)
    );

    logic signed [11:0] tanl_a_18, tanl_b_18;

    assign tanl_a_18 = track_fields[17][47:36];
    assign tanl_b_18 = track_fields[17][35:24];

    cpf_lane_momentum u_momentum (
        .stage_clk (data_clk[19:18]),
        .r1_a      (r1_a_17),
        .shift_a   (shift_a_17),
        .r1_b      (r1_b_17),
        .shift_b   (shift_b_17),
        .tanl_a    (tanl_a_18),
        .tanl_b    (tanl_b_18),
        .pt        (out_pt),
        .pz        (out_pz)
    );

endmodule
