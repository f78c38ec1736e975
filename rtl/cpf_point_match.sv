// Vertex match of a photon's beamline z against the stored vertices, cross-multiplied by pt.
module cpf_point_match (
    input  logic [15:0]        pt,          // stage 6
    input  logic [7:0][11:0]   vtx_z,       // table of the token's event
    input  logic [3:0]         vtx_count,
    input  logic signed [28:0] lower,       // least v pt that hits, stage 6
    input  logic signed [28:0] upper,       // largest v pt that hits, stage 6
    output logic               hit,         // into stage 7
    output logic [2:0]         vertex
);

    // HITS
    logic [7:0] hits;

    for (genvar j = 0; j < 8; j++) begin : g_hit
        logic signed [28:0] product;

        assign product = $signed(vtx_z[j]) * $signed({1'b0, pt});
        assign hits[j] = (4'(j) < vtx_count) && (lower <= product) && (product <= upper);
    end

    // FIRST HIT
    always_comb begin
        vertex = '0;
        for (int j = 7; j >= 0; j--)
            if (hits[j]) vertex = 3'(j);
    end

    assign hit = |hits;

endmodule
