// Reciprocal square root of D2 by a seed table and three Newton steps, and the scaled separation.
module cpf_lane_rsqrt (
    input  logic [8:0]         stage_clk,  // stages 8 to 16
    input  logic [54:0]        d2,         // stage 7
    input  logic signed [25:0] dx,
    input  logic signed [27:0] dy,
    output logic [16:0]        y,          // Q1.17, stage 16
    output logic signed [17:0] dxs,        // stage 16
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

    // STAGE 8: NORMALIZATION, SEED, SCALED SEPARATION
    // norm = (bitlen(D2) - 1) / 2 = q + 8
    logic [5:0] top_bit;
    logic [4:0] norm;

    always_comb begin
        top_bit = '0;
        for (int k = 1; k < 55; k++)
            if (d2[k]) top_bit = 6'(k);
    end

    assign norm = top_bit[5:1];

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

    logic [16:0] y_8, y_9, y_10, y_11, y_12, y_13, y_14, y_15;
    logic [16:0] t1_8, t1_11, t1_14;
    logic [17:0] md_8, md_9, md_10, md_11, md_12, md_13, md_14;

    always_ff @(posedge stage_clk[0]) begin
        y_8  <= Y0_TABLE[seed_index*17 +: 17];
        t1_8 <= T1_TABLE[seed_index*17 +: 17];
        md_8 <= mantissa;
    end

    logic [8:0][35:0] separation;

    cpf_stage_delay #(.WIDTH(36), .DEPTH(9)) u_separation (
        .stage_clk (stage_clk),
        .d         ({dx_wide[17:0], dy_wide[17:0]}),
        .taps      (separation)
    );

    assign {dxs, dys} = separation[8];

    // NEWTON STEP 1
    // h = 2^17 - t2 = (2^16 - 1 - md * t1) >> 16, kept to the bits its range needs
    logic [29:0]        t2_product_9;
    logic [29:0]        h_sum_9;
    logic signed [13:0] h_9;

    assign t2_product_9 = md_8 * t1_8;
    assign h_sum_9      = 30'h0000ffff - t2_product_9;

    always_ff @(posedge stage_clk[1]) h_9 <= h_sum_9[29:16];

    logic signed [30:0] yh_10;
    logic [35:0]        y_sum_10;

    assign yh_10    = $signed({1'b0, y_9}) * h_9;
    assign y_sum_10 = {1'b0, y_9, 18'b0} + 36'(yh_10);

    // NEWTON STEP 2
    logic [33:0] y_square_11;

    assign y_square_11 = y_10 * y_10;

    always_ff @(posedge stage_clk[3]) t1_11 <= y_square_11[33:17];

    logic [25:0]       t2_product_12;
    logic [25:0]       h_sum_12;
    logic signed [9:0] h_12;

    assign t2_product_12 = md_11 * t1_11;
    assign h_sum_12      = 26'h000ffff - t2_product_12;

    always_ff @(posedge stage_clk[4]) h_12 <= h_sum_12[25:16];

    logic signed [26:0] yh_13;
    logic [35:0]        y_sum_13;

    assign yh_13    = $signed({1'b0, y_12}) * h_12;
    assign y_sum_13 = {1'b0, y_12, 18'b0} + 36'(yh_13);

    // NEWTON STEP 3
    logic [33:0] y_square_14;

    assign y_square_14 = y_13 * y_13;

    always_ff @(posedge stage_clk[6]) t1_14 <= y_square_14[33:17];

    logic [19:0]       t2_product_15;
    logic [19:0]       h_sum_15;
    logic signed [3:0] h_15;

    assign t2_product_15 = md_14 * t1_14;
    assign h_sum_15      = 20'h0ffff - t2_product_15;

    always_ff @(posedge stage_clk[7]) h_15 <= h_sum_15[19:16];

    logic signed [20:0] yh_16;
    logic [35:0]        y_sum_16;

    assign yh_16    = $signed({1'b0, y_15}) * h_15;
    assign y_sum_16 = {1'b0, y_15, 18'b0} + 36'(yh_16);

    // Y AND MANTISSA PER STAGE
    always_ff @(posedge stage_clk[1]) begin
        y_9  <= y_8;
        md_9 <= md_8;
    end

    always_ff @(posedge stage_clk[2]) begin
        y_10  <= y_sum_10[34:18];
        md_10 <= md_9;
    end

    always_ff @(posedge stage_clk[3]) begin
        y_11  <= y_10;
        md_11 <= md_10;
    end

    always_ff @(posedge stage_clk[4]) begin
        y_12  <= y_11;
        md_12 <= md_11;
    end

    always_ff @(posedge stage_clk[5]) begin
        y_13  <= y_sum_13[34:18];
        md_13 <= md_12;
    end

    always_ff @(posedge stage_clk[6]) begin
        y_14  <= y_13;
        md_14 <= md_13;
    end

    always_ff @(posedge stage_clk[7]) y_15 <= y_14;
    always_ff @(posedge stage_clk[8]) y    <= y_sum_16[34:18];

endmodule
