// Transverse and longitudinal momentum sums of a pair from its radii.
module cpf_lane_momentum (
    input  logic [1:0]         stage_clk,  // stages 18 and 19
    input  logic [14:0]        r1_a,       // stage 17
    input  logic [3:0]         shift_a,
    input  logic [14:0]        r1_b,
    input  logic [3:0]         shift_b,
    input  logic signed [11:0] tanl_a,     // stage 18
    input  logic signed [11:0] tanl_b,
    output logic [16:0]        pt,         // stage 19
    output logic signed [27:0] pz
);

    // bitlen(R) = 12 + s, so R >> k is r1 >> (max(sA, sB, 3) - s).
    logic [3:0] largest_shift;

    always_comb begin
        largest_shift = 4'd3;
        if (shift_a > largest_shift) largest_shift = shift_a;
        if (shift_b > largest_shift) largest_shift = shift_b;
    end

    logic [14:0] wa_18, wb_18;

    always_ff @(posedge stage_clk[0]) begin
        wa_18 <= r1_a >> (largest_shift - shift_a);
        wb_18 <= r1_b >> (largest_shift - shift_b);
    end

    // Each term is below 2^15, so the top bit of pt is always zero and has no register.
    logic signed [27:0] pz_a, pz_b;
    logic [15:0]        pt_19;

    assign pz_a = $signed({1'b0, wa_18}) * tanl_a;
    assign pz_b = $signed({1'b0, wb_18}) * tanl_b;

    always_ff @(posedge stage_clk[1]) begin
        pt_19 <= wa_18 + wb_18;
        pz    <= pz_a + pz_b;
    end

    assign pt = {1'b0, pt_19};

endmodule
