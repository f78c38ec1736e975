// Reciprocal square root of D2 by a seed table and three Newton steps, and the scaled separation.
module cpf_lane_rsqrt (
    input  logic [12:0]        stage_clk,  // stages 13 to 25
    input  logic [54:0]        d2,         // stage 12
    input  logic [4:0]         norm,       // q + 8
    input  logic signed [25:0] dx,
    input  logic signed [27:0] dy,
    output logic [16:0]        y,          // Q1.17, stage 25
    output logic signed [17:0] dxs,        // stage 25
    output logic signed [17:0] dys
);

    // SEED TABLES
    function automatic logic [63:0] isqrt64(input logic [63:0] value);
        logic [63:0] root;
        root = '0;
        for (int b = 31; b >= 0; b--)
            if ((root + (64'd1 << b)) * (root + (64'd1 << b)) <= value) root = root + (64'd1 << b);
        return root;
    endfunction

    // Indexes below 8 occur only for D2 = 0, which never passes.
    function automatic logic [32*17-1:0] y0_table();
        logic [32*17-1:0] table_bits;
        for (int i = 0; i < 32; i++) table_bits[i*17 +: 17] = 17'(isqrt64((64'd1 << 38) / (2 * i + 1)));
        return table_bits;
    endfunction

    // First t1 = (y0 * y0) >> 17, a constant per seed
    function automatic logic [32*17-1:0] t1_table();
        logic [32*17-1:0] table_bits;
        logic [63:0]      seed;
        for (int i = 0; i < 32; i++) begin
            seed = isqrt64((64'd1 << 38) / (2 * i + 1));
            table_bits[i*17 +: 17] = 17'((seed * seed) >> 17);
        end
        return table_bits;
    endfunction

    localparam logic [32*17-1:0] Y0_TABLE = y0_table();
    localparam logic [32*17-1:0] T1_TABLE = t1_table();

    // STAGE 13: MANTISSA, SEED, SCALED SEPARATION
    logic [70:0]        d2_wide;
    logic [17:0]        mantissa;
    logic [4:0]         seed_index;
    logic signed [41:0] dx_wide;
    logic signed [43:0] dy_wide;

    assign d2_wide    = {d2, 16'b0} >> {norm, 1'b0};
    assign mantissa   = d2_wide[17:0];
    assign seed_index = mantissa[17:13];
    assign dx_wide    = $signed({dx, 16'b0}) >>> norm;
    assign dy_wide    = $signed({dy, 16'b0}) >>> norm;

    logic [16:0] y_13, y_14, y_15, y_16, y_17, y_18, y_19, y_20, y_21, y_22, y_23, y_24;
    logic [16:0] t1_13;

    always_ff @(posedge stage_clk[0]) begin
        y_13  <= Y0_TABLE[seed_index*17 +: 17];
        t1_13 <= T1_TABLE[seed_index*17 +: 17];
    end

    logic [9:0][17:0]  md;          // md[k] at stage 13 + k
    logic [12:0][35:0] separation;

    cpf_stage_delay #(.WIDTH(18), .DEPTH(10)) u_mantissa (
        .stage_clk (stage_clk[9:0]),
        .d         (mantissa),
        .taps      (md)
    );

    cpf_stage_delay #(.WIDTH(36), .DEPTH(13)) u_separation (
        .stage_clk (stage_clk),
        .d         ({dx_wide[17:0], dy_wide[17:0]}),
        .taps      (separation)
    );

    assign {dxs, dys} = separation[12];

    // NEWTON STEP 1 (t1 from the table)
    // h = 2^17 - t2 = (2^16 - 1 - md * t1) >> 16, kept to the bits its range needs
    logic [29:0] t2_low_14;
    logic [20:0] t2_high_14;

    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(17), .SPLIT(9), .OUT_WIDTH(30)) u_t2_step1 (
        .clk  (stage_clk[1]),
        .a    (md[0]),
        .b    (t1_13),
        .low  (t2_low_14),
        .high (t2_high_14)
    );

    logic [29:0]        h_sum_15;
    logic signed [13:0] h_15;

    assign h_sum_15 = 30'h0000ffff - {t2_high_14, 9'b0} - t2_low_14;

    always_ff @(posedge stage_clk[2]) h_15 <= h_sum_15[29:16];

    logic [31:0] yh_low_16;
    logic [24:0] yh_high_16;

    cpf_mul_split #(
        .A_WIDTH(17), .B_WIDTH(14), .SPLIT(7), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .OUT_WIDTH(32)
    ) u_yh_step1 (
        .clk  (stage_clk[3]),
        .a    (y_15),
        .b    (h_15),
        .low  (yh_low_16),
        .high (yh_high_16)
    );

    logic [35:0] y_sum_17;

    assign y_sum_17 = {1'b0, y_16, 18'b0} + 36'($signed({yh_high_16, 7'b0})) + 36'($signed(yh_low_16));

    // NEWTON STEP 2
    logic [33:0] y_square_18;
    logic [16:0] t1_18;

    assign y_square_18 = y_17 * y_17;

    always_ff @(posedge stage_clk[5]) t1_18 <= y_square_18[33:17];

    logic [25:0] t2_low_19;
    logic [16:0] t2_high_19;

    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(17), .SPLIT(9), .OUT_WIDTH(26)) u_t2_step2 (
        .clk  (stage_clk[6]),
        .a    (md[5]),
        .b    (t1_18),
        .low  (t2_low_19),
        .high (t2_high_19)
    );

    logic [25:0]       h_sum_20;
    logic signed [9:0] h_20;

    assign h_sum_20 = 26'h000ffff - {t2_high_19, 9'b0} - t2_low_19;

    always_ff @(posedge stage_clk[7]) h_20 <= h_sum_20[25:16];

    logic signed [26:0] yh_21;
    logic [35:0]        y_sum_21;

    assign yh_21    = $signed({1'b0, y_20}) * h_20;
    assign y_sum_21 = {1'b0, y_20, 18'b0} + 36'(yh_21);

    // NEWTON STEP 3
    logic [33:0] y_square_22;
    logic [16:0] t1_22;

    assign y_square_22 = y_21 * y_21;

    always_ff @(posedge stage_clk[9]) t1_22 <= y_square_22[33:17];

    logic [19:0] t2_low_23;
    logic [10:0] t2_high_23;

    cpf_mul_split #(.A_WIDTH(18), .B_WIDTH(17), .SPLIT(9), .OUT_WIDTH(20)) u_t2_step3 (
        .clk  (stage_clk[10]),
        .a    (md[9]),
        .b    (t1_22),
        .low  (t2_low_23),
        .high (t2_high_23)
    );

    logic [19:0]       h_sum_24;
    logic signed [3:0] h_24;

    assign h_sum_24 = 20'h0ffff - {t2_high_23, 9'b0} - t2_low_23;

    always_ff @(posedge stage_clk[11]) h_24 <= h_sum_24[19:16];

    logic signed [20:0] yh_25;
    logic [35:0]        y_sum_25;

    assign yh_25    = $signed({1'b0, y_24}) * h_24;
    assign y_sum_25 = {1'b0, y_24, 18'b0} + 36'(yh_25);

    // Y PER STAGE
    always_ff @(posedge stage_clk[1])  y_14 <= y_13;
    always_ff @(posedge stage_clk[2])  y_15 <= y_14;
    always_ff @(posedge stage_clk[3])  y_16 <= y_15;
    always_ff @(posedge stage_clk[4])  y_17 <= y_sum_17[34:18];
    always_ff @(posedge stage_clk[5])  y_18 <= y_17;
    always_ff @(posedge stage_clk[6])  y_19 <= y_18;
    always_ff @(posedge stage_clk[7])  y_20 <= y_19;
    always_ff @(posedge stage_clk[8])  y_21 <= y_sum_21[34:18];
    always_ff @(posedge stage_clk[9])  y_22 <= y_21;
    always_ff @(posedge stage_clk[10]) y_23 <= y_22;
    always_ff @(posedge stage_clk[11]) y_24 <= y_23;
    always_ff @(posedge stage_clk[12]) y    <= y_sum_25[34:18];

endmodule
