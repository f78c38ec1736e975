// Bench comparing one pair lane and the pointing unit with reference vectors.
`timescale 1ns/1ps

module cpf_arith_tb;

    localparam int LANE_LATENCY  = cpf_pkg::LANE_LATENCY;
    localparam int POINT_LATENCY = cpf_pkg::POINT_LATENCY;
    localparam int MAX_VECTORS   = 20000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    // VECTOR FORMATS
    typedef struct packed {
        logic [1:0]  pad;
        logic [7:0]  phase;
        logic [15:0] tol0, tol1;
        logic        accept0, accept1;
        logic        valid, marker, event_bit;
        logic [2:0]  sector;
        logic [3:0]  pos_rank, neg_rank;
        logic [63:0] track_a, track_b;
        logic        pass;
        logic [17:0] xs, ys, wx, wy;
        logic [16:0] pt;
        logic [27:0] pz;
    } lane_vector_t;

    typedef struct packed {
        logic [2:0]  pad;
        logic [7:0]  phase;
        logic [95:0] vtx0, vtx1;
        logic [3:0]  count0, count1;
        logic [11:0] zwin0, zwin1;
        logic [15:0] miss0, miss1;
        logic        valid, trailer, event_bit;
        logic [2:0]  sector;
        logic [3:0]  pos_rank, neg_rank;
        logic [17:0] xs, ys, wx, wy;
        logic [16:0] pt;
        logic [27:0] pz;
        logic [11:0] z0_a, z0_b, tanl_a, tanl_b, phi_a, phi_b;
        logic [45:0] word;
    } point_vector_t;

    lane_vector_t  lane_vectors [MAX_VECTORS];
    point_vector_t point_vectors [MAX_VECTORS];
    string         vector_dir;
    int            errors = 0;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "build/arith/vec";
        $readmemh({vector_dir, "/lane.hex"}, lane_vectors);
        $readmemh({vector_dir, "/pointing.hex"}, point_vectors);
    end

    // LANE UNDER TEST
    logic        stall = 1'b0;
    logic        in_valid = 1'b0, in_marker = 1'b0, in_event = 1'b0;
    logic [2:0]  in_sector = '0;
    logic [3:0]  in_pos_rank = '0, in_neg_rank = '0;
    logic [63:0] in_track_a = '0, in_track_b = '0;
    logic [15:0] tol_slot0 = '0, tol_slot1 = '0;
    logic        accept_all_slot0 = 1'b0, accept_all_slot1 = 1'b0;

    logic        out_valid, out_marker, out_event;
    logic [2:0]  out_sector;
    logic [3:0]  out_pos_rank, out_neg_rank;
    logic signed [17:0] out_xs, out_ys, out_wx, out_wy;
    logic [16:0]        out_pt;
    logic signed [27:0] out_pz;
    logic [11:0] out_z0_a, out_z0_b, out_tanl_a, out_tanl_b, out_phi_a, out_phi_b;

    cpf_pair_lane dut_lane (.*);

    // LANE DRIVER
    // Inputs change only after an edge that took them, as the lane input registers would.
    typedef struct {
        lane_vector_t vector;
        longint       taken_at;
    } lane_expect_t;

    lane_expect_t lane_queue [$];
    int           lane_index = 0;
    int           lane_phase = -1;
    int           drain = 0;
    longint       advance = 0;
    int           lane_outputs = 0;
    int           stall_percent = 0;
    bit           lane_done = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (!stall) begin
                if (in_valid || in_marker) begin
                    lane_expect_t entry;
                    entry.vector   = lane_vectors[lane_index - 1];
                    entry.taken_at = advance;
                    if (entry.vector.marker || entry.vector.pass) lane_queue.push_back(entry);
                end
                advance <= advance + 1;

                in_valid  <= 1'b0;
                in_marker <= 1'b0;
                if (!lane_done) begin
                    automatic lane_vector_t next = lane_vectors[lane_index];
                    if (next.phase == 8'hff) begin
                        if (lane_queue.size() == 0 && drain == 0) lane_done <= 1'b1;
                        else if (drain > 0) drain <= drain - 1;
                        else drain <= LANE_LATENCY + 2;
                    end else if (int'(next.phase) != lane_phase) begin
                        // new cuts only once the pipeline is empty
                        if (drain == 0 && lane_phase >= 0) drain <= LANE_LATENCY + 2;
                        else if (drain > 1) drain <= drain - 1;
                        else begin
                            drain            <= 0;
                            lane_phase       <= next.phase;
                            tol_slot0        <= next.tol0;
                            tol_slot1        <= next.tol1;
                            accept_all_slot0 <= next.accept0;
                            accept_all_slot1 <= next.accept1;
                        end
                    end else if ($urandom_range(99) >= 10) begin
                        in_valid    <= next.valid;
                        in_marker   <= next.marker;
                        in_event    <= next.event_bit;
                        in_sector   <= next.sector;
                        in_pos_rank <= next.pos_rank;
                        in_neg_rank <= next.neg_rank;
                        in_track_a  <= next.track_a;
                        in_track_b  <= next.track_b;
                        lane_index  <= lane_index + 1;
                    end
                end
            end
            stall <= ($urandom_range(99) < stall_percent);
        end
    end

    // LANE MONITOR
    always @(posedge clk) begin
        if (rst_n && out_valid && !stall) begin
            lane_outputs <= lane_outputs + 1;
            if (lane_queue.size() == 0) begin
                $display("LANE unexpected output marker=%0d xs=%0d", out_marker, $signed(out_xs));
                errors++;
            end else begin
                automatic lane_expect_t entry = lane_queue.pop_front();
                automatic lane_vector_t v = entry.vector;
                automatic logic [63:0] a = v.track_a, b = v.track_b;
                if (advance - entry.taken_at != LANE_LATENCY) begin
                    $display("LANE latency %0d, expected %0d", advance - entry.taken_at, LANE_LATENCY);
                    errors++;
                end
                if (out_marker !== v.marker || out_event !== v.event_bit || out_sector !== v.sector
                    || out_pos_rank !== v.pos_rank || out_neg_rank !== v.neg_rank) begin
                    $display("LANE control mismatch at vector phase %0d: marker %0d/%0d", v.phase, out_marker, v.marker);
                    errors++;
                end
                if (!v.marker && (out_z0_a !== a[23:12] || out_z0_b !== b[23:12] || out_tanl_a !== a[11:0]
                    || out_tanl_b !== b[11:0] || out_phi_a !== a[48:37] || out_phi_b !== b[48:37])) begin
                    $display("LANE carried fields mismatch");
                    errors++;
                end
                if (!v.marker && (out_xs !== v.xs || out_ys !== v.ys || out_wx !== v.wx || out_wy !== v.wy
                    || out_pt !== v.pt || out_pz !== v.pz)) begin
                    $display("LANE mismatch a=%h b=%h: xs %0d/%0d ys %0d/%0d wx %0d/%0d wy %0d/%0d pt %0d/%0d pz %0d/%0d",
                             a, b, $signed(out_xs), $signed(v.xs), $signed(out_ys), $signed(v.ys),
                             $signed(out_wx), $signed(v.wx), $signed(out_wy), $signed(v.wy),
                             out_pt, v.pt, $signed(out_pz), $signed(v.pz));
                    errors++;
                end
            end
        end
    end

    // POINTING UNIT UNDER TEST
    logic              point_in_valid = 1'b0, point_in_trailer = 1'b0, point_in_event = 1'b0;
    point_vector_t     point_now;
    logic [7:0][11:0]  vtx_z_slot0 = '0, vtx_z_slot1 = '0;
    logic [3:0]        vtx_count_slot0 = '0, vtx_count_slot1 = '0;
    logic [11:0]       z_window_slot0 = '0, z_window_slot1 = '0;
    logic [15:0]       miss_max_slot0 = '0, miss_max_slot1 = '0;
    logic              point_out_valid, point_out_trailer, point_out_event;
    logic [45:0]       point_out_word;

    cpf_pointing dut_point (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .in_valid        (point_in_valid),
        .in_trailer      (point_in_trailer),
        .in_event        (point_in_event),
        .in_sector       (point_now.sector),
        .in_pos_rank     (point_now.pos_rank),
        .in_neg_rank     (point_now.neg_rank),
        .in_xs           (point_now.xs),
        .in_ys           (point_now.ys),
        .in_wx           (point_now.wx),
        .in_wy           (point_now.wy),
        .in_pt           (point_now.pt),
        .in_pz           (point_now.pz),
        .in_z0_a         (point_now.z0_a),
        .in_z0_b         (point_now.z0_b),
        .in_tanl_a       (point_now.tanl_a),
        .in_tanl_b       (point_now.tanl_b),
        .in_phi_a        (point_now.phi_a),
        .in_phi_b        (point_now.phi_b),
        .vtx_z_slot0     (vtx_z_slot0),
        .vtx_z_slot1     (vtx_z_slot1),
        .vtx_count_slot0 (vtx_count_slot0),
        .vtx_count_slot1 (vtx_count_slot1),
        .z_window_slot0  (z_window_slot0),
        .z_window_slot1  (z_window_slot1),
        .miss_max_slot0  (miss_max_slot0),
        .miss_max_slot1  (miss_max_slot1),
        .out_valid       (point_out_valid),
        .out_trailer     (point_out_trailer),
        .out_event       (point_out_event),
        .out_word        (point_out_word)
    );

    // POINTING DRIVER AND MONITOR
    point_vector_t point_expect [$];
    bit            point_token [$];
    int            point_index = 0;
    int            point_phase = -1;
    int            point_drain = 0;
    int            point_outputs = 0;
    bit            point_done = 1'b0;

    initial point_now = '0;

    always @(posedge clk) begin
        if (rst_n) begin
            automatic point_vector_t next = point_vectors[point_index];
            automatic bit issue = 1'b0;

            // compare what left in this cycle
            if (point_token.size() == POINT_LATENCY + 1) begin
                automatic bit was_token = point_token.pop_front();
                automatic point_vector_t v = point_expect.pop_front();
                if (was_token) begin
                    point_outputs <= point_outputs + 1;
                    if (point_out_valid !== v.valid || point_out_trailer !== v.trailer
                        || point_out_event !== v.event_bit || point_out_word !== v.word) begin
                        $display("POINT mismatch phase %0d: valid %0d/%0d trailer %0d/%0d word %h/%h",
                                 v.phase, point_out_valid, v.valid, point_out_trailer, v.trailer,
                                 point_out_word, v.word);
                        errors++;
                    end
                end else if (point_out_valid !== 1'b0 || point_out_trailer !== 1'b0) begin
                    $display("POINT output without a token");
                    errors++;
                end
            end

            point_in_valid   <= 1'b0;
            point_in_trailer <= 1'b0;
            if (!point_done) begin
                if (next.phase == 8'hff) begin
                    if (point_drain > POINT_LATENCY) point_done <= 1'b1;
                    point_drain <= point_drain + 1;
                end else if (int'(next.phase) != point_phase) begin
                    if (point_drain <= POINT_LATENCY) point_drain <= point_drain + 1;
                    else begin
                        point_drain     <= 0;
                        point_phase     <= next.phase;
                        vtx_z_slot0     <= next.vtx0;
                        vtx_z_slot1     <= next.vtx1;
                        vtx_count_slot0 <= next.count0;
                        vtx_count_slot1 <= next.count1;
                        z_window_slot0  <= next.zwin0;
                        z_window_slot1  <= next.zwin1;
                        miss_max_slot0  <= next.miss0;
                        miss_max_slot1  <= next.miss1;
                    end
                end else if ($urandom_range(99) >= 20) begin
                    issue = 1'b1;
                    point_in_valid   <= next.valid;
                    point_in_trailer <= next.trailer;
                    point_in_event   <= next.event_bit;
                    point_now        <= next;
                    point_index      <= point_index + 1;
                end
            end
            point_token.push_back(issue);
            point_expect.push_back(next);
        end
    end

    // RUN
    initial begin
        if ($test$plusargs("stalls")) stall_percent = 30;
        repeat (5) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        fork
            begin
                wait (lane_done && point_done);
            end
            begin
                repeat (200000) @(posedge clk);
                $display("UNIT FAIL: watchdog");
                errors++;
            end
        join_any
        repeat (LANE_LATENCY + 4) @(posedge clk);
        if (lane_queue.size() != 0) begin
            $display("LANE %0d expected outputs missing", lane_queue.size());
            errors++;
        end
        $display("lane vectors %0d, lane outputs %0d, pointing outputs %0d", lane_index, lane_outputs, point_outputs);
        if (errors == 0 && lane_outputs > 0 && point_outputs > 0) $display("UNIT PASS");
        else $display("UNIT FAIL: %0d errors", errors);
        $finish;
    end

endmodule
