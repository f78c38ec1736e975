// First stage of a two-stage product: registers a times the low and the high part of b.
module cpf_mul_split #(
    parameter int A_WIDTH   = 16,
    parameter int B_WIDTH   = 16,
    parameter int SPLIT     = 8,              // bits of b in the low part
    parameter bit A_SIGNED  = 1'b0,
    parameter bit B_SIGNED  = 1'b0,
    parameter int OUT_WIDTH = A_WIDTH + B_WIDTH  // low bits kept of the full product
) (
    input  logic                       clk,
    input  logic [A_WIDTH-1:0]         a,
    input  logic [B_WIDTH-1:0]         b,
    output logic [OUT_WIDTH-1:0]       low,   // a * b[SPLIT-1:0]
    output logic [OUT_WIDTH-SPLIT-1:0] high   // a * b[B_WIDTH-1:SPLIT]
);

    // The consumer adds (high << SPLIT) + low modulo 2^OUT_WIDTH.
    logic signed [A_WIDTH:0]         a_ext;
    logic signed [SPLIT:0]           b_low;
    logic signed [B_WIDTH-SPLIT:0]   b_high;
    logic signed [OUT_WIDTH-1:0]     p_low;
    logic signed [OUT_WIDTH-SPLIT-1:0] p_high;

    assign a_ext  = {A_SIGNED & a[A_WIDTH-1], a};
    assign b_low  = {1'b0, b[SPLIT-1:0]};
    assign b_high = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:SPLIT]};

    assign p_low  = a_ext * b_low;
    assign p_high = a_ext * b_high;

    always_ff @(posedge clk) begin
        low  <= p_low;
        high <= p_high;
    end

endmodule
