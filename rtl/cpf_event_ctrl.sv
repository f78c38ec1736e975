// Event control: starts events in order and keeps the cut snapshot of the two events in flight.
module cpf_event_ctrl (
    input  logic                 clk,
    input  logic                 rst_n,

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
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_all_slot <= '0;
            tol_slot        <= '0;
            z_window_slot   <= '0;
            miss_max_slot   <= '0;
        end else if (start) begin
            accept_all_slot[next_event] <= accept_all;
            tol_slot[next_event]        <= tang_tol;
            z_window_slot[next_event]   <= z_window;
            miss_max_slot[next_event]   <= miss_max;
        end
    end

    // The drop and track counts are taken one cycle after the start, once the last word is counted.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trk_drops_slot <= '0;
            tracks_slot    <= '0;
        end else if (event_start) begin
            trk_drops_slot[start_event] <= slot_drops[start_slot];
            tracks_slot[start_event]    <= slot_tracks[start_slot];
        end
    end

endmodule
