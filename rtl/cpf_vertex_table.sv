// Vertex table: two event slots of up to eight vertex positions.
module cpf_vertex_table (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 vtx_valid,
    output logic                 vtx_ready,
    input  logic [11:0]          vtx_z,
    input  logic                 vtx_last,

    input  logic                 event_start,
    input  logic                 start_event,
    input  logic                 slot_release,
    input  logic                 slot_release_index,

    output logic [1:0]           list_ready,         // closed and not yet taken by an event
    output logic [7:0][11:0]     vtx_z_slot0,
    output logic [7:0][11:0]     vtx_z_slot1,
    output logic [3:0]           vtx_count_slot0,
    output logic [3:0]           vtx_count_slot1,
    output logic [1:0][3:0]      vtx_drops,
    output logic                 vertex_dropped
);

    localparam logic [11:0] NO_VERTEX = 12'h800;

    // INPUT REGISTER
    logic        accept;
    logic        accept_slot;
    logic        input_valid;
    logic        input_slot;
    logic [11:0] input_z;

    assign accept = vtx_valid && vtx_ready;

    always_ff @(posedge clk) begin
        if (accept) begin
            input_slot <= accept_slot;
            input_z    <= vtx_z;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= accept;
        end
    end

    // STORE
    logic [1:0] slot_owned;     // closed list, held until its trailer is written
    logic [1:0] slot_taken;
    logic [1:0][3:0] vtx_count;
    logic [3:0] count;
    logic       is_vertex;
    logic       store;
    logic       drop;

    assign count     = vtx_count[input_slot];
    assign is_vertex = input_valid && (input_z != NO_VERTEX);
    assign store     = is_vertex && !count[3];
    assign drop      = is_vertex && count[3];

    // Each list takes a clock only when a vertex is stored into it.
    logic [1:0] list_clk;

    for (genvar k = 0; k < 2; k++) begin : g_list_gate
        cpf_clock_gate u_list_gate (
            .clk         (clk),
            .enable      (store && (input_slot == 1'(k))),
            .test_enable (scan_en),
            .gated_clk   (list_clk[k])
        );
    end

    always_ff @(posedge list_clk[0]) begin
        for (int entry = 0; entry < 8; entry++) begin
            if (store && !input_slot && (count[2:0] == 3'(entry))) begin
                vtx_z_slot0[entry] <= input_z;
            end
        end
    end

    always_ff @(posedge list_clk[1]) begin
        for (int entry = 0; entry < 8; entry++) begin
            if (store && input_slot && (count[2:0] == 3'(entry))) begin
                vtx_z_slot1[entry] <= input_z;
            end
        end
    end

    // SLOT STATE
    // A list closes when its last word is accepted, one cycle before that word is stored.
    logic       close;
    logic       accept_slot_next;
    logic [1:0] slot_owned_next;

    assign close            = accept && vtx_last;
    assign accept_slot_next = accept_slot ^ close;

    always_comb begin
        slot_owned_next = slot_owned;
        if (slot_release) begin
            slot_owned_next[slot_release_index] = 1'b0;
        end
        if (close) begin
            slot_owned_next[accept_slot] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_slot <= 1'b0;
            slot_owned  <= '0;
            slot_taken  <= '0;
            vtx_count   <= '0;
            vtx_drops   <= '0;
            vtx_ready   <= 1'b0;
        end else begin
            accept_slot <= accept_slot_next;
            slot_owned  <= slot_owned_next;
            vtx_ready   <= !slot_owned_next[accept_slot_next];
            if (event_start) begin
                slot_taken[start_event] <= 1'b1;
            end
            if (slot_release) begin
                slot_taken[slot_release_index] <= 1'b0;
                vtx_count[slot_release_index]  <= '0;
                vtx_drops[slot_release_index]  <= '0;
            end
            if (store) begin
                vtx_count[input_slot] <= count + 4'd1;
            end
            if (drop && (vtx_drops[input_slot] != 4'hf)) begin
                vtx_drops[input_slot] <= vtx_drops[input_slot] + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vertex_dropped <= 1'b0;
        end else begin
            vertex_dropped <= drop;
        end
    end

    assign list_ready      = slot_owned & ~slot_taken;
    assign vtx_count_slot0 = vtx_count[0];
    assign vtx_count_slot1 = vtx_count[1];

endmodule
