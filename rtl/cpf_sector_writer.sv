// Sector writer: sorts each event's track words into the sector banks of its slot.
module cpf_sector_writer (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  trk_valid,
    output logic                  trk_ready,
    input  logic [63:0]           trk_data,
    input  logic [2:0]            trk_sector,
    input  logic                  trk_eoe,

    output logic [5:0]            bank_write_enable,
    output logic [5:0]            bank_write_address,
    output logic [63:0]           bank_write_data,

    output logic [3:0]            slot_closed,       // holds an event not yet fully loaded
    output logic [3:0][5:0][4:0]  slot_positive,
    output logic [3:0][5:0][4:0]  slot_negative,
    output logic [3:0][7:0]       slot_drops,
    output logic [3:0][6:0]       slot_tracks,
    input  logic                  slot_release,
    input  logic [1:0]            slot_release_index,

    output logic                  track_dropped
);

    // INPUT REGISTER
    logic        accept;
    logic [1:0]  accept_slot;
    logic        input_valid;
    logic [1:0]  input_slot;
    logic [63:0] input_data;
    logic [2:0]  input_sector;
    logic        input_clk;

    assign accept = trk_valid && trk_ready;

    cpf_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_slot   <= accept_slot;
        input_data   <= trk_data;
        input_sector <= trk_sector;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= accept;
        end
    end

    // SORT
    logic       is_track;
    logic       positive;
    logic [4:0] count_positive;
    logic [4:0] count_negative;
    logic [4:0] count_total;
    logic       sector_full;
    logic       store;
    logic       drop;
    logic [3:0] entry;

    assign is_track = input_valid && (input_sector < 3'd6);
    assign positive = !input_data[63];

    always_comb begin
        count_positive = '0;
        count_negative = '0;
        for (int s = 0; s < 6; s++) begin
            if (input_sector == 3'(s)) begin
                count_positive = slot_positive[input_slot][s];
                count_negative = slot_negative[input_slot][s];
            end
        end
    end

    assign count_total = count_positive + count_negative;
    assign sector_full = (count_total == 5'd16);
    assign store       = is_track && !sector_full;
    assign drop        = input_valid && ((input_sector == 3'd6) || (is_track && sector_full));
    assign entry       = positive ? count_positive[3:0] : ~count_negative[3:0];

    // SLOT STATE
    // A slot closes when its last word is accepted. The loader reads it no earlier than
    // three cycles later, after that word and its counts are stored.
    logic       close;
    logic [1:0] accept_slot_next;
    logic [3:0] slot_closed_next;

    assign close            = accept && trk_eoe;
    assign accept_slot_next = accept_slot + 2'(close);

    always_comb begin
        slot_closed_next = slot_closed;
        if (slot_release) begin
            slot_closed_next[slot_release_index] = 1'b0;
        end
        if (close) begin
            slot_closed_next[accept_slot] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_slot <= '0;
            slot_closed <= '0;
            trk_ready   <= 1'b0;
        end else begin
            accept_slot <= accept_slot_next;
            slot_closed <= slot_closed_next;
            trk_ready   <= !slot_closed_next[accept_slot_next];
        end
    end

    // COUNTS PER SLOT AND SECTOR
    // Each slot's counts take a clock only in reset, at its release and while its event's words come in.
    logic [6:0] tracks_next;
    logic [7:0] drops_next;
    logic       drops_full;

    assign tracks_next = slot_tracks[input_slot] + 7'd1;
    assign drops_next  = slot_drops[input_slot] + 8'd1;
    assign drops_full  = (slot_drops[input_slot] == 8'hff);

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        logic            count_enable;
        logic            count_clk;
        logic [5:0][4:0] positive_q;
        logic [5:0][4:0] negative_q;
        logic [7:0]      drops_q;
        logic [6:0]      tracks_q;

        assign count_enable = !rst_n || (slot_release && (slot_release_index == 2'(slot)))
                              || (input_valid && (input_slot == 2'(slot)));

        cpf_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (count_enable),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
            if (!rst_n) begin
                positive_q <= '0;
                negative_q <= '0;
                drops_q    <= '0;
                tracks_q   <= '0;
            end else begin
                if (slot_release && (slot_release_index == 2'(slot))) begin
                    positive_q <= '0;
                    negative_q <= '0;
                    drops_q    <= '0;
                    tracks_q   <= '0;
                end
                if (input_slot == 2'(slot)) begin
                    for (int s = 0; s < 6; s++) begin
                        if (store && (input_sector == 3'(s))) begin
                            if (positive) begin
                                positive_q[s] <= count_positive + 5'd1;
                            end else begin
                                negative_q[s] <= count_negative + 5'd1;
                            end
                        end
                    end
                    if (store) begin
                        tracks_q <= tracks_next;
                    end
                    if (drop && !drops_full) begin
                        drops_q <= drops_next;
                    end
                end
            end
        end

        assign slot_positive[slot] = positive_q;
        assign slot_negative[slot] = negative_q;
        assign slot_drops[slot]    = drops_q;
        assign slot_tracks[slot]   = tracks_q;
    end

    // BANK WRITE
    logic bank_clk;

    cpf_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (store),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
        bank_write_address <= {input_slot, entry};
        bank_write_data    <= input_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_write_enable <= '0;
            track_dropped     <= 1'b0;
        end else begin
            for (int s = 0; s < 6; s++) begin
                bank_write_enable[s] <= store && (input_sector == 3'(s));
            end
            track_dropped <= drop;
        end
    end

endmodule
