// Fourth-order sine and cosine of a sector-relative phi0, in three stages.
module cpf_sincos (
    input  logic [2:0]         stage_clk,
    input  logic signed [11:0] phi,        // Q.13
    output logic signed [13:0] sinq,       // Q.15
    output logic [9:0]         cos_defect  // 32768 - cosq
);

    logic signed [11:0] phi_1, phi_2;
    logic [11:0]        x2_1, x2_2;
    logic signed [9:0]  x3_2;
    logic [7:0]         x4_2;

    // PHI SQUARED
    logic signed [23:0] phi_square;

    assign phi_square = phi * phi;

    always_ff @(posedge stage_clk[0]) begin
        phi_1 <= phi;
        x2_1  <= phi_square[22:11];
    end

    // CUBE AND FOURTH POWER
    logic signed [24:0] cube;
    logic [23:0]        fourth;

    assign cube   = $signed({1'b0, x2_1}) * phi_1;
    assign fourth = x2_1 * x2_1;

    always_ff @(posedge stage_clk[1]) begin
        phi_2 <= phi_1;
        x2_2  <= x2_1;
        x3_2  <= cube[22:13];
        x4_2  <= fourth[22:15];
    end

    // POLYNOMIALS
    logic signed [24:0] sin_term;
    logic [19:0]        cos_term;

    assign sin_term = x3_2 * 25'sd10923;
    assign cos_term = x4_2 * 20'd2731;

    always_ff @(posedge stage_clk[2]) begin
        sinq       <= $signed({phi_2, 2'b00}) - $signed(sin_term[23:16]);
        cos_defect <= 10'(x2_2[11:1] - cos_term[18:16]);
    end

endmodule
