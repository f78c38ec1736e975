// Candidate merge: lane FIFOs, round-robin pass to the pointing unit, trailer tokens and the stall.
module cpf_cand_merge #(
    parameter int LANES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    output logic                     stall,

    input  logic [LANES-1:0]         lane_valid,
    input  logic [LANES-1:0]         lane_marker,
    input  logic [LANES-1:0]         lane_event,
    input  logic [LANES-1:0][2:0]    lane_sector,
    input  logic [LANES-1:0][3:0]    lane_pos_rank,
    input  logic [LANES-1:0][3:0]    lane_neg_rank,
    input  logic [LANES-1:0][17:0]   lane_xs,
    input  logic [LANES-1:0][17:0]   lane_ys,
    input  logic [LANES-1:0][17:0]   lane_wx,
    input  logic [LANES-1:0][17:0]   lane_wy,
    input  logic [LANES-1:0][16:0]   lane_pt,
    input  logic [LANES-1:0][27:0]   lane_pz,
    input  logic [LANES-1:0][11:0]   lane_z0_a,
    input  logic [LANES-1:0][11:0]   lane_z0_b,
    input  logic [LANES-1:0][11:0]   lane_tanl_a,
    input  logic [LANES-1:0][11:0]   lane_tanl_b,
    input  logic [LANES-1:0][11:0]   lane_phi_a,
    input  logic [LANES-1:0][11:0]   lane_phi_b,

    input  logic [5:0]               buffer_free,
    input  logic                     buffer_write,

    output logic                     point_valid,
    output logic                     point_trailer,
    output logic                     point_event,
    output logic [2:0]               point_sector,
    output logic [3:0]               point_pos_rank,
    output logic [3:0]               point_neg_rank,
    output logic [17:0]              point_xs,
    output logic [17:0]              point_ys,
    output logic [17:0]              point_wx,
    output logic [17:0]              point_wy,
    output logic [16:0]              point_pt,
    output logic [27:0]              point_pz,
    output logic [11:0]              point_z0_a,
    output logic [11:0]              point_z0_b,
    output logic [11:0]              point_tanl_a,
    output logic [11:0]              point_tanl_b,
    output logic [11:0]              point_phi_a,
    output logic [11:0]              point_phi_b
);

    localparam int PAYLOAD = 3 + 4 + 4 + 4 * 18 + 17 + 28 + 6 * 12;

    // LANE FIFOS
    logic [LANES-1:0]              push;
    logic [LANES-1:0]              pop;
    logic [LANES-1:0][2:0]         fifo_count;
    logic [LANES-1:0]              head_marker;
    logic [LANES-1:0]              head_event;
    logic [LANES-1:0][PAYLOAD-1:0] head_payload;
    logic [LANES-1:0]              head_candidate;
    logic [LANES-1:0]              head_end;

    for (genvar l = 0; l < LANES; l++) begin : g_fifo
        logic [PAYLOAD-1:0]      payload_in;
        logic [3:0][PAYLOAD-1:0] payload;
        logic [3:0]              marker;
        logic [3:0]              event_bit;
        logic [1:0]              write_pointer;
        logic [1:0]              read_pointer;
        logic [2:0]              count;

        assign payload_in = {lane_sector[l], lane_pos_rank[l], lane_neg_rank[l],
                             lane_xs[l], lane_ys[l], lane_wx[l], lane_wy[l], lane_pt[l], lane_pz[l],
                             lane_z0_a[l], lane_z0_b[l], lane_tanl_a[l], lane_tanl_b[l],
                             lane_phi_a[l], lane_phi_b[l]};

        assign push[l] = lane_valid[l] && !stall;

        for (genvar e = 0; e < 4; e++) begin : g_entry
            logic entry_clk;
            logic [PAYLOAD-1:0] word;

            cpf_clock_gate u_gate (
                .clk         (clk),
                .enable      (push[l] && !lane_marker[l] && (write_pointer == 2'(e))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                word <= payload_in;
            end

            assign payload[e] = word;
        end

        always_ff @(posedge clk) begin
            if (push[l]) begin
                marker[write_pointer]    <= lane_marker[l];
                event_bit[write_pointer] <= lane_event[l];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_pointer <= '0;
                read_pointer  <= '0;
                count         <= '0;
            end else begin
                if (push[l]) begin
                    write_pointer <= write_pointer + 2'd1;
                end
                if (pop[l]) begin
                    read_pointer <= read_pointer + 2'd1;
                end
                count <= count + 3'(push[l]) - 3'(pop[l]);
            end
        end

        // An empty FIFO shows the lane's output as its head, so a word can pass in the cycle it arrives.
        logic stored;

        assign stored            = (count != '0);
        assign fifo_count[l]     = count;
        assign head_marker[l]    = stored ? marker[read_pointer] : lane_marker[l];
        assign head_event[l]     = stored ? event_bit[read_pointer] : lane_event[l];
        assign head_payload[l]   = stored ? payload[read_pointer] : payload_in;
        assign head_candidate[l] = (stored || push[l]) && !head_marker[l];
        assign head_end[l]       = (stored || push[l]) && head_marker[l];
    end

    // STALL
    // The lanes deliver one more word after the registered stall is raised, so it rises at one free entry.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stall <= 1'b0;
        end else begin
            stall <= 1'b0;
            for (int l = 0; l < LANES; l++) begin
                if (fifo_count[l] >= 3'd3) begin
                    stall <= 1'b1;
                end
            end
        end
    end

    // BUFFER ROOM
    // Every token inside the pointing unit already owns a buffer entry.
    logic [5:0] in_flight;
    logic       room;
    logic       pass;

    assign room = in_flight < buffer_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else begin
            in_flight <= in_flight + 6'(pass) - 6'(buffer_write);
        end
    end

    // ROUND ROBIN
    logic [$clog2(LANES)-1:0] last_lane;
    logic [$clog2(LANES)-1:0] chosen;
    logic                     any_candidate;
    logic                     pass_candidate;
    logic                     pass_trailer;

    // The lane after the last one served comes first.
    always_comb begin
        chosen        = last_lane;
        any_candidate = 1'b0;
        for (int step = LANES; step >= 1; step--) begin
            for (int l = 0; l < LANES; l++) begin
                if ((l == (int'(last_lane) + step) % LANES) && head_candidate[l]) begin
                    chosen        = $clog2(LANES)'(l);
                    any_candidate = 1'b1;
                end
            end
        end
    end

    assign pass_candidate = room && any_candidate;
    assign pass_trailer   = room && !any_candidate && (&head_end);
    assign pass           = pass_candidate || pass_trailer;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            pop[l] = pass_trailer || (pass_candidate && (chosen == $clog2(LANES)'(l)));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_lane <= '0;
        end else if (pass_candidate) begin
            last_lane <= chosen;
        end
    end

    // OUTPUT REGISTER
    logic               output_clk;
    logic [PAYLOAD-1:0] output_payload;

    cpf_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (pass_candidate),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        output_payload <= head_payload[chosen];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            point_valid   <= 1'b0;
            point_trailer <= 1'b0;
            point_event   <= 1'b0;
        end else begin
            point_valid   <= pass;
            point_trailer <= pass_trailer;
            if (pass) begin
                point_event <= pass_candidate ? head_event[chosen] : head_event[0];
            end
        end
    end

    assign {point_sector, point_pos_rank, point_neg_rank,
            point_xs, point_ys, point_wx, point_wy, point_pt, point_pz,
            point_z0_a, point_z0_b, point_tanl_a, point_tanl_b,
            point_phi_a, point_phi_b} = output_payload;

endmodule
