// Delay line of plain stage registers, with a tap after every stage.
module cpf_stage_delay #(
    parameter int WIDTH = 1,
    parameter int DEPTH = 1
) (
    input  logic [DEPTH-1:0]            stage_clk,
    input  logic [WIDTH-1:0]            d,
    output logic [DEPTH-1:0][WIDTH-1:0] taps       // taps[k] is d after k + 1 stages
);

    for (genvar k = 0; k < DEPTH; k++) begin : g_stage
        logic [WIDTH-1:0] q;

        if (k == 0) begin : g_first
            always_ff @(posedge stage_clk[k]) q <= d;
        end else begin : g_next
            always_ff @(posedge stage_clk[k]) q <= g_stage[k-1].q;
        end

        assign taps[k] = q;
    end

endmodule
