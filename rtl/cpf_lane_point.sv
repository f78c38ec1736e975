// Unit vector along the line of centres, conversion point and photon direction.
module cpf_lane_point (
    input  logic [5:0]         stage_clk,  // stages 26 to 31
    input  logic [16:0]        y,          // stage 25
    input  logic signed [17:0] dxs,        // stage 25
    input  logic signed [17:0] dys,
    input  logic [14:0]        r1_a,       // stage 27
    input  logic [3:0]         shift_a,    // stage 29
    input  logic signed [24:0] xa,         // stage 30
    input  logic signed [26:0] ya,
    output logic signed [17:0] xs,         // stage 31
    output logic signed [17:0] ys,
    output logic signed [17:0] wx,
    output logic signed [17:0] wy
);

    // STAGE 26 AND 27: UNIT VECTOR
    logic [34:0] ux_low_26, uy_low_26;
    logic [25:0] ux_high_26, uy_high_26;

    cpf_mul_split #(
        .A_WIDTH(18), .B_WIDTH(17), .SPLIT(9), .A_SIGNED(1'b1), .B_SIGNED(1'b0), .OUT_WIDTH(35)
    ) u_ux (
        .clk  (stage_clk[0]),
        .a    (dxs),
        .b    (y),
        .low  (ux_low_26),
        .high (ux_high_26)
    );

    cpf_mul_split #(
        .A_WIDTH(18), .B_WIDTH(17), .SPLIT(9), .A_SIGNED(1'b1), .B_SIGNED(1'b0), .OUT_WIDTH(35)
    ) u_uy (
        .clk  (stage_clk[0]),
        .a    (dys),
        .b    (y),
        .low  (uy_low_26),
        .high (uy_high_26)
    );

    logic [34:0]        ux_sum, uy_sum;
    logic signed [17:0] ux_27, uy_27;

    assign ux_sum = {ux_high_26, 9'b0} + ux_low_26;
    assign uy_sum = {uy_high_26, 9'b0} + uy_low_26;

    always_ff @(posedge stage_clk[1]) begin
        ux_27 <= ux_sum[34:17];
        uy_27 <= uy_sum[34:17];
    end

    // STAGE 28 AND 29: OFFSET FROM THE CENTRE OF A
    logic [32:0] px_low_28, py_low_28;
    logic [23:0] px_high_28, py_high_28;

    cpf_mul_split #(
        .A_WIDTH(15), .B_WIDTH(18), .SPLIT(9), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .OUT_WIDTH(33)
    ) u_px (
        .clk  (stage_clk[2]),
        .a    (r1_a),
        .b    (ux_27),
        .low  (px_low_28),
        .high (px_high_28)
    );

    cpf_mul_split #(
        .A_WIDTH(15), .B_WIDTH(18), .SPLIT(9), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .OUT_WIDTH(33)
    ) u_py (
        .clk  (stage_clk[2]),
        .a    (r1_a),
        .b    (uy_27),
        .low  (py_low_28),
        .high (py_high_28)
    );

    // uy is above -2^17 because y stays below 2^17, so -uy fits 18 bits.
    logic signed [17:0] wx_28, wx_29, wx_30, wy_28, wy_29, wy_30;

    always_ff @(posedge stage_clk[2]) begin
        wx_28 <= -uy_27;
        wy_28 <= ux_27;
    end

    logic signed [32:0] px_29, py_29;

    always_ff @(posedge stage_clk[3]) begin
        px_29 <= {px_high_28, 9'b0} + px_low_28;
        py_29 <= {py_high_28, 9'b0} + py_low_28;
        wx_29 <= wx_28;
        wy_29 <= wy_28;
    end

    // STAGE 30: SCALE BY 2^(s - 19)
    logic [4:0]         scale_shift;
    logic signed [32:0] px_scaled, py_scaled;
    logic signed [27:0] px_30, py_30;

    assign scale_shift = 5'd19 - 5'(shift_a);
    assign px_scaled   = px_29 >>> scale_shift;
    assign py_scaled   = py_29 >>> scale_shift;

    always_ff @(posedge stage_clk[4]) begin
        px_30 <= px_scaled[27:0];
        py_30 <= py_scaled[27:0];
        wx_30 <= wx_29;
        wy_30 <= wy_29;
    end

    // STAGE 31: CONVERSION POINT
    function automatic logic signed [17:0] saturate18(input logic signed [28:0] value);
        if (value > 29'sd131071) return 18'sd131071;
        if (value < -29'sd131072) return -18'sd131072;
        return value[17:0];
    endfunction

    logic signed [28:0] xv, yv;

    assign xv = 29'(xa) + 29'(px_30);
    assign yv = 29'(ya) + 29'(py_30);

    always_ff @(posedge stage_clk[5]) begin
        xs <= saturate18(xv);
        ys <= saturate18(yv);
        wx <= wx_30;
        wy <= wy_30;
    end

endmodule
