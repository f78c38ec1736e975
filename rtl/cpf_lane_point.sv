// Unit vector along the line of centres, conversion point and photon direction.
module cpf_lane_point (
    input  logic [2:0]         stage_clk,  // stages 17 to 19
    input  logic [16:0]        y,          // stage 16
    input  logic signed [17:0] dxs,        // stage 16
    input  logic signed [17:0] dys,
    input  logic [14:0]        r1_a,       // stage 17
    input  logic [3:0]         shift_a,    // stage 18
    input  logic signed [24:0] xa,         // stage 18
    input  logic signed [26:0] ya,
    output logic signed [17:0] xs,         // stage 19
    output logic signed [17:0] ys,
    output logic signed [17:0] wx,
    output logic signed [17:0] wy
);

    // STAGE 17: UNIT VECTOR
    logic signed [34:0] ux_product, uy_product;
    logic signed [17:0] ux_17, uy_17, ux_18, uy_18;

    assign ux_product = dxs * $signed({1'b0, y});
    assign uy_product = dys * $signed({1'b0, y});

    always_ff @(posedge stage_clk[0]) begin
        ux_17 <= ux_product[34:17];
        uy_17 <= uy_product[34:17];
    end

    // STAGE 18: OFFSET FROM THE CENTRE OF A
    // The scale shift 19 - s is at least 5, so the five low bits of the products are never used.
    logic signed [32:0] px_product, py_product;
    logic signed [27:0] px_18, py_18;

    assign px_product = $signed({1'b0, r1_a}) * ux_17;
    assign py_product = $signed({1'b0, r1_a}) * uy_17;

    always_ff @(posedge stage_clk[1]) begin
        px_18 <= px_product[32:5];
        py_18 <= py_product[32:5];
        ux_18 <= ux_17;
        uy_18 <= uy_17;
    end

    // STAGE 19: CONVERSION POINT
    function automatic logic signed [17:0] saturate18(input logic signed [28:0] value);
        if (value > 29'sd131071) return 18'sd131071;
        if (value < -29'sd131072) return -18'sd131072;
        return value[17:0];
    endfunction

    logic signed [27:0] px_scaled, py_scaled;
    logic signed [28:0] xv, yv;

    assign px_scaled = px_18 >>> (5'd14 - 5'(shift_a));
    assign py_scaled = py_18 >>> (5'd14 - 5'(shift_a));
    assign xv        = 29'(xa) + 29'(px_scaled);
    assign yv        = 29'(ya) + 29'(py_scaled);

    // uy is above -2^17 because y stays below 2^17, so -uy fits 18 bits.
    always_ff @(posedge stage_clk[2]) begin
        xs <= saturate18(xv);
        ys <= saturate18(yv);
        wx <= -uy_18;
        wy <= ux_18;
    end

endmodule
