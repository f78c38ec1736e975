// Vertex match of a photon's beamline z against the stored vertices, cross-multiplied by pt.
module cpf_point_match (
    input  logic               clk,
    input  logic [16:0]        pt,          // stage 8
    input  logic signed [15:0] zsum,        // stage 8
    input  logic [7:0][11:0]   vtx_z,       // table of the token's event at stage 8
    input  logic [11:0]        z_window,    // for the token at stage 8
    input  logic signed [35:0] q_term,      // Q, stage 10
    input  logic [3:0]         vtx_count,   // for the token at stage 11
    output logic               hit,         // into stage 12
    output logic [2:0]         vertex
);

    // STAGE 9: PT PRODUCTS
    logic [33:0] zp_low_9;
    logic [24:0] zp_high_9;
    logic [29:0] vp_low_9 [8];
    logic [20:0] vp_high_9 [8];
    logic [28:0] window_low_9;
    logic [22:0] window_high_9;

    cpf_mul_split #(.A_WIDTH(17), .B_WIDTH(12), .SPLIT(6), .OUT_WIDTH(29)) u_window (
        .clk  (clk),
        .a    (pt),
        .b    (z_window),
        .low  (window_low_9),
        .high (window_high_9)
    );

    cpf_mul_split #(
        .A_WIDTH(16), .B_WIDTH(17), .SPLIT(9), .A_SIGNED(1'b1), .B_SIGNED(1'b0), .OUT_WIDTH(34)
    ) u_zp (
        .clk  (clk),
        .a    (zsum),
        .b    (pt),
        .low  (zp_low_9),
        .high (zp_high_9)
    );

    for (genvar j = 0; j < 8; j++) begin : g_vertex_product
        cpf_mul_split #(
            .A_WIDTH(12), .B_WIDTH(17), .SPLIT(9), .A_SIGNED(1'b1), .B_SIGNED(1'b0), .OUT_WIDTH(30)
        ) u_vp (
            .clk  (clk),
            .a    (vtx_z[j]),
            .b    (pt),
            .low  (vp_low_9[j]),
            .high (vp_high_9[j])
        );
    end

    // STAGE 10: FULL PRODUCTS
    logic signed [33:0] zp_10;
    logic signed [29:0] vp_10 [8], vp_11 [8];
    logic [28:0]        window_10;

    always_ff @(posedge clk) begin
        zp_10     <= {zp_high_9, 9'b0} + zp_low_9;
        window_10 <= {window_high_9, 6'b0} + window_low_9;
        for (int j = 0; j < 8; j++) vp_10[j] <= {vp_high_9[j], 9'b0} + vp_low_9[j];
    end

    // STAGE 11: WINDOW BOUNDS
    // |16 zp - 32 vp - Q| <= W is lower <= 32 vp <= upper.
    logic signed [39:0] base, window_full;
    logic signed [39:0] lower_11, upper_11;

    assign base        = (40'(zp_10) <<< 4) - 40'(q_term);
    assign window_full = $signed({6'b0, window_10, 5'b0});

    always_ff @(posedge clk) begin
        lower_11 <= base - window_full;
        upper_11 <= base + window_full;
        vp_11    <= vp_10;
    end

    // STAGE 12: FIRST HIT
    logic [7:0] hits;

    for (genvar j = 0; j < 8; j++) begin : g_hit
        logic signed [39:0] scaled;

        assign scaled  = 40'(vp_11[j]) <<< 5;
        assign hits[j] = (4'(j) < vtx_count) && (lower_11 <= scaled) && (scaled <= upper_11);
    end

    always_comb begin
        vertex = '0;
        for (int j = 7; j >= 0; j--)
            if (hits[j]) vertex = 3'(j);
    end

    assign hit = |hits;

endmodule
