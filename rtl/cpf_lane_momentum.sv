// Transverse and longitudinal momentum sums of a pair from its radii.
module cpf_lane_momentum (
    input  logic [3:0]         stage_clk,  // stages 28 to 31
    input  logic [14:0]        r1_a,       // stage 27
    input  logic [3:0]         shift_a,
    input  logic [14:0]        r1_b,
    input  logic [3:0]         shift_b,
    input  logic signed [11:0] tanl_a,     // stage 29
    input  logic signed [11:0] tanl_b,
    output logic [16:0]        pt,         // stage 31
    output logic signed [27:0] pz
);

    // bitlen(R) = 12 + s, so R >> k is r1 >> (max(sA, sB, 3) - s).
    logic [3:0] largest_shift;

    always_comb begin
        largest_shift = 4'd3;
        if (shift_a > largest_shift) largest_shift = shift_a;
        if (shift_b > largest_shift) largest_shift = shift_b;
    end

    logic [14:0] r1_a_28, r1_b_28;
    logic [3:0]  drop_a_28, drop_b_28;

    always_ff @(posedge stage_clk[0]) begin
        r1_a_28   <= r1_a;
        r1_b_28   <= r1_b;
        drop_a_28 <= largest_shift - shift_a;
        drop_b_28 <= largest_shift - shift_b;
    end

    logic [14:0] wa_29, wb_29;

    always_ff @(posedge stage_clk[1]) begin
        wa_29 <= r1_a_28 >> drop_a_28;
        wb_29 <= r1_b_28 >> drop_b_28;
    end

    logic [26:0] pz_a_low_30, pz_b_low_30;
    logic [20:0] pz_a_high_30, pz_b_high_30;
    logic [16:0] pt_30;

    cpf_mul_split #(
        .A_WIDTH(15), .B_WIDTH(12), .SPLIT(6), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .OUT_WIDTH(27)
    ) u_pz_a (
        .clk  (stage_clk[2]),
        .a    (wa_29),
        .b    (tanl_a),
        .low  (pz_a_low_30),
        .high (pz_a_high_30)
    );

    cpf_mul_split #(
        .A_WIDTH(15), .B_WIDTH(12), .SPLIT(6), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .OUT_WIDTH(27)
    ) u_pz_b (
        .clk  (stage_clk[2]),
        .a    (wb_29),
        .b    (tanl_b),
        .low  (pz_b_low_30),
        .high (pz_b_high_30)
    );

    always_ff @(posedge stage_clk[2]) pt_30 <= wa_29 + wb_29;

    always_ff @(posedge stage_clk[3]) begin
        pt <= pt_30;
        pz <= 28'($signed({pz_a_high_30, 6'b0})) + 28'($signed(pz_a_low_30))
            + 28'($signed({pz_b_high_30, 6'b0})) + 28'($signed(pz_b_low_30));
    end

endmodule
