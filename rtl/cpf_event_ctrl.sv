// Event control: starts events in order and keeps the cut snapshot of the two events in flight.
module cpf_event_ctrl (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [3:0]           slot_closed,
    input  logic [1:0]           list_ready,
    input  logic                 event_done,        // end marker issued

    input  logic                 accept_all,
    input  logic [15:0]          tang_tol,
    input  logic [11:0]          z_window,
    input  logic [15:0]          miss_max,
    input  logic [3:0][7:0]      slot_drops,
    input  logic [3:0][6:0]      slot_tracks,

    output logic                 event_start,
    output logic [1:0]           start_slot,
    output logic                 start_event,

    output logic [1:0]           accept_all_slot,
    output logic [1:0][15:0]     tol_slot,
    output logic [1:0][11:0]     z_window_slot,
    output logic [1:0][15:0]     miss_max_slot,
    output logic [1:0][7:0]      trk_drops_slot,
    output logic [1:0][6:0]      tracks_slot
);

    // START RULE
    logic [1:0] next_slot;
    logic       next_event;
    logic       running;
    logic       start;

    assign start = !running && slot_closed[next_slot] && list_ready[next_event];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_slot   <= '0;
            next_event  <= 1'b0;
            running     <= 1'b0;
            event_start <= 1'b0;
            start_slot  <= '0;
            start_event <= 1'b0;
        end else begin
            event_start <= start;
            if (start) begin
                next_slot   <= next_slot + 2'd1;
                next_event  <= !next_event;
                running     <= 1'b1;
                start_slot  <= next_slot;
                start_event <= next_event;
            end else if (event_done) begin
                running <= 1'b0;
            end
        end
    end

    // SNAPSHOT
    // The cuts of each event slot take a clock only in reset and at that slot's start.
    for (genvar e = 0; e < 2; e++) begin : g_snapshot
        logic        snapshot_enable;
        logic        snapshot_clk;
        logic        accept_all_q;
        logic [15:0] tol_q;
        logic [11:0] z_window_q;
        logic [15:0] miss_max_q;

        assign snapshot_enable = !rst_n || (start && (next_event == 1'(e)));

        cpf_clock_gate u_snapshot_gate (
            .clk         (clk),
            .enable      (snapshot_enable),
            .test_enable (scan_en),
            .gated_clk   (snapshot_clk)
        );

        always_ff @(posedge snapshot_clk) begin
            if (!rst_n) begin
                accept_all_q <= 1'b0;
                tol_q        <= '0;
                z_window_q   <= '0;
                miss_max_q   <= '0;
            end else begin
                accept_all_q <= accept_all;
                tol_q        <= tang_tol;
                z_window_q   <= z_window;
                miss_max_q   <= miss_max;
            end
        end

        assign accept_all_slot[e] = accept_all_q;
        assign tol_slot[e]        = tol_q;
        assign z_window_slot[e]   = z_window_q;
        assign miss_max_slot[e]   = miss_max_q;
    end

    // The drop and track counts are taken one cycle after the start, once the last word is counted.
    logic counts_enable;
    logic counts_clk;

    assign counts_enable = !rst_n || event_start;

    cpf_clock_gate u_counts_gate (
        .clk         (clk),
        .enable      (counts_enable),
        .test_enable (scan_en),
        .gated_clk   (counts_clk)
    );

    always_ff @(posedge counts_clk) begin
        if (!rst_n) begin
            trk_drops_slot <= '0;
            tracks_slot    <= '0;
        end else begin
            trk_drops_slot[start_event] <= slot_drops[start_slot];
            tracks_slot[start_event]    <= slot_tracks[start_slot];
        end
    end

endmodule
