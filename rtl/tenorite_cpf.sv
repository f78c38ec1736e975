// Tenorite-CPF: photon conversion-pair finder for one phi nonant of the track trigger.
module tenorite_cpf #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,

    input  logic        trk_valid,
    output logic        trk_ready,
    input  logic [63:0] trk_data,
    input  logic [2:0]  trk_sector,
    input  logic        trk_eoe,

    input  logic        vtx_valid,
    output logic        vtx_ready,
    input  logic [11:0] vtx_z,
    input  logic        vtx_last,

    output logic        cand_valid,
    input  logic        cand_ready,
    output logic [45:0] cand_data,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,        // stitched in layout
    output logic [7:0]  scan_out
);

    assign scan_out = '0;

    // RESETS
    logic core_rst_n;
    logic port_rst_n;

    cpf_reset_sync u_core_reset (
        .clk         (clk),
        .reset_pin_n (rst_n),
        .test_mode   (test_mode),
        .reset_n     (core_rst_n)
    );

    cpf_reset_sync u_port_reset (
        .clk         (cfg_clk),
        .reset_pin_n (cfg_rst_n),
        .test_mode   (test_mode),
        .reset_n     (port_rst_n)
    );

    // The port's reset pin also enters clk, where it holds off the core's register access.
    logic port_rst_core_n;

    cpf_reset_sync u_access_reset (
        .clk         (clk),
        .reset_pin_n (cfg_rst_n),
        .test_mode   (test_mode),
        .reset_n     (port_rst_core_n)
    );

    // SIGNALS
    logic                  stall;
    logic                  writer_ready;
    logic                  vertex_ready;
    logic                  buffer_valid;
    logic                  port_ack;

    logic [5:0]            bank_write_enable;
    logic [5:0]            bank_write_address;
    logic [63:0]           bank_write_data;
    logic [5:0]            bank_read_enable;
    logic [5:0]            bank_read_address;
    logic [5:0][63:0]      bank_read_data;

    logic [3:0]            slot_closed;
    logic [3:0][5:0][4:0]  slot_positive;
    logic [3:0][5:0][4:0]  slot_negative;
    logic [3:0][7:0]       slot_drops;
    logic [3:0][6:0]       slot_tracks;
    logic                  slot_release;
    logic [1:0]            slot_release_index;
    logic                  track_dropped;

    logic [1:0]            list_ready;
    logic [7:0][11:0]      vtx_z_slot0;
    logic [7:0][11:0]      vtx_z_slot1;
    logic [3:0]            vtx_count_slot0;
    logic [3:0]            vtx_count_slot1;
    logic [1:0][3:0]       vtx_drops;
    logic                  vertex_dropped;
    logic                  vertex_release;
    logic                  vertex_release_index;

    logic                  event_start;
    logic [1:0]            start_slot;
    logic                  start_event;
    logic                  event_done;
    logic [1:0]            accept_all_slot;
    logic [1:0][15:0]      tol_slot;
    logic [1:0][11:0]      z_window_slot;
    logic [1:0][15:0]      miss_max_slot;
    logic [1:0][7:0]       trk_drops_slot;
    logic [1:0][6:0]       tracks_slot;

    logic                  file_write_enable;
    logic [3:0]            file_write_entry;
    logic [63:0]           file_write_data;
    logic                  record_post;
    logic                  record_epoch;
    logic [2:0]            record_sector;
    logic [4:0]            record_positive;
    logic [4:0]            record_negative;
    logic                  record_last;
    logic                  record_empty;
    logic                  record_event;
    logic                  arrival;
    logic                  arrival_epoch;
    logic                  scheduler_epoch;
    logic                  scheduler_near_done;

    logic [LANES-1:0]      issue_valid;
    logic [LANES-1:0]      issue_marker;
    logic [LANES-1:0]      issue_event;
    logic [LANES-1:0][2:0] issue_sector;
    logic [LANES-1:0][3:0] issue_positive;
    logic [LANES-1:0][3:0] issue_negative;

    logic [LANES-1:0]        in_valid;
    logic [LANES-1:0]        in_marker;
    logic [LANES-1:0]        in_event;
    logic [LANES-1:0][2:0]   in_sector;
    logic [LANES-1:0][3:0]   in_pos_rank;
    logic [LANES-1:0][3:0]   in_neg_rank;
    logic [LANES-1:0][63:0]  in_track_a;
    logic [LANES-1:0][63:0]  in_track_b;

    logic [LANES-1:0]        out_valid;
    logic [LANES-1:0]        out_marker;
    logic [LANES-1:0]        out_event;
    logic [LANES-1:0][2:0]   out_sector;
    logic [LANES-1:0][3:0]   out_pos_rank;
    logic [LANES-1:0][3:0]   out_neg_rank;
    logic [LANES-1:0][17:0]  out_xs;
    logic [LANES-1:0][17:0]  out_ys;
    logic [LANES-1:0][17:0]  out_wx;
    logic [LANES-1:0][17:0]  out_wy;
    logic [LANES-1:0][16:0]  out_pt;
    logic [LANES-1:0][27:0]  out_pz;
    logic [LANES-1:0][11:0]  out_z0_a;
    logic [LANES-1:0][11:0]  out_z0_b;
    logic [LANES-1:0][11:0]  out_tanl_a;
    logic [LANES-1:0][11:0]  out_tanl_b;
    logic [LANES-1:0][11:0]  out_phi_a;
    logic [LANES-1:0][11:0]  out_phi_b;

    logic                  point_in_valid;
    logic                  point_in_trailer;
    logic                  point_in_event;
    logic [2:0]            point_sector;
    logic [3:0]            point_pos_rank;
    logic [3:0]            point_neg_rank;
    logic [17:0]           point_xs;
    logic [17:0]           point_ys;
    logic [17:0]           point_wx;
    logic [17:0]           point_wy;
    logic [16:0]           point_pt;
    logic [27:0]           point_pz;
    logic [11:0]           point_z0_a;
    logic [11:0]           point_z0_b;
    logic [11:0]           point_tanl_a;
    logic [11:0]           point_tanl_b;
    logic [11:0]           point_phi_a;
    logic [11:0]           point_phi_b;
    logic                  point_out_valid;
    logic                  point_out_trailer;
    logic                  point_out_event;
    logic [45:0]           point_out_word;

    logic [5:0]            buffer_free;
    logic                  buffer_write;
    logic                  candidate_written;
    logic                  trailer_written;

    logic                  request_pending;
    logic                  request_write;
    logic [15:0]           request_address;
    logic [31:0]           request_wdata;
    logic                  core_ack;
    logic [31:0]           core_rdata;
    logic                  accept_all;
    logic [15:0]           tang_tol;
    logic [11:0]           z_window;
    logic [15:0]           miss_max;
    logic [15:0]           event_number;

    // HANDSHAKE OUTPUTS IN RESET
    // Stream outputs are held low while the synchronized reset is active
    assign trk_ready  = writer_ready && core_rst_n;
    assign vtx_ready  = vertex_ready && core_rst_n;
    assign cand_valid = buffer_valid && core_rst_n;
    assign reg_ack    = port_ack && port_rst_n;

    // TRACK INPUT
    cpf_sector_writer u_writer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .trk_valid          (trk_valid),
        .trk_ready          (writer_ready),
        .trk_data           (trk_data),
        .trk_sector         (trk_sector),
        .trk_eoe            (trk_eoe),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .slot_closed        (slot_closed),
        .slot_positive      (slot_positive),
        .slot_negative      (slot_negative),
        .slot_drops         (slot_drops),
        .slot_tracks        (slot_tracks),
        .slot_release       (slot_release),
        .slot_release_index (slot_release_index),
        .track_dropped      (track_dropped)
    );

    // SECTOR BANKS
    for (genvar s = 0; s < 6; s++) begin : g_bank
        cpf_bank_ram u_bank (
            .clk           (clk),
            .scan_en       (scan_en),
            .read_enable   (bank_read_enable[s]),
            .read_address  (bank_read_address),
            .read_data     (bank_read_data[s]),
            .write_enable  (bank_write_enable[s]),
            .write_address (bank_write_address),
            .write_data    (bank_write_data)
        );
    end

    // VERTEX INPUT
    cpf_vertex_table u_vertex (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .vtx_valid          (vtx_valid),
        .vtx_ready          (vertex_ready),
        .vtx_z              (vtx_z),
        .vtx_last           (vtx_last),
        .event_start        (event_start),
        .start_event        (start_event),
        .slot_release       (vertex_release),
        .slot_release_index (vertex_release_index),
        .list_ready         (list_ready),
        .vtx_z_slot0        (vtx_z_slot0),
        .vtx_z_slot1        (vtx_z_slot1),
        .vtx_count_slot0    (vtx_count_slot0),
        .vtx_count_slot1    (vtx_count_slot1),
        .vtx_drops          (vtx_drops),
        .vertex_dropped     (vertex_dropped)
    );

    // EVENT CONTROL
    cpf_event_ctrl u_event (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .slot_closed     (slot_closed),
        .list_ready      (list_ready),
        .event_done      (event_done),
        .accept_all      (accept_all),
        .tang_tol        (tang_tol),
        .z_window        (z_window),
        .miss_max        (miss_max),
        .slot_drops      (slot_drops),
        .slot_tracks     (slot_tracks),
        .event_start     (event_start),
        .start_slot      (start_slot),
        .start_event     (start_event),
        .accept_all_slot (accept_all_slot),
        .tol_slot        (tol_slot),
        .z_window_slot   (z_window_slot),
        .miss_max_slot   (miss_max_slot),
        .trk_drops_slot  (trk_drops_slot),
        .tracks_slot     (tracks_slot)
    );

    // FILE LOAD
    cpf_file_loader u_loader (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .stall               (stall),
        .event_start         (event_start),
        .start_slot          (start_slot),
        .start_event         (start_event),
        .slot_positive       (slot_positive),
        .slot_negative       (slot_negative),
        .slot_release        (slot_release),
        .slot_release_index  (slot_release_index),
        .bank_read_enable    (bank_read_enable),
        .bank_read_address   (bank_read_address),
        .bank_read_data      (bank_read_data),
        .file_write_enable   (file_write_enable),
        .file_write_entry    (file_write_entry),
        .file_write_data     (file_write_data),
        .record_post         (record_post),
        .record_epoch        (record_epoch),
        .record_sector       (record_sector),
        .record_positive     (record_positive),
        .record_negative     (record_negative),
        .record_last         (record_last),
        .record_empty        (record_empty),
        .record_event        (record_event),
        .arrival             (arrival),
        .arrival_epoch       (arrival_epoch),
        .scheduler_epoch     (scheduler_epoch),
        .scheduler_near_done (scheduler_near_done)
    );

    // PAIR ISSUE
    cpf_pair_scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .stall               (stall),
        .record_post         (record_post),
        .record_epoch        (record_epoch),
        .record_sector       (record_sector),
        .record_positive     (record_positive),
        .record_negative     (record_negative),
        .record_last         (record_last),
        .record_empty        (record_empty),
        .record_event        (record_event),
        .arrival             (arrival),
        .arrival_epoch       (arrival_epoch),
        .scheduler_epoch     (scheduler_epoch),
        .scheduler_near_done (scheduler_near_done),
        .event_done          (event_done),
        .issue_valid         (issue_valid),
        .issue_marker        (issue_marker),
        .issue_event         (issue_event),
        .issue_sector        (issue_sector),
        .issue_positive      (issue_positive),
        .issue_negative      (issue_negative)
    );

    cpf_track_file #(
        .LANES (LANES)
    ) u_file (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .stall          (stall),
        .write_enable   (file_write_enable),
        .write_entry    (file_write_entry),
        .write_data     (file_write_data),
        .issue_valid    (issue_valid),
        .issue_marker   (issue_marker),
        .issue_event    (issue_event),
        .issue_sector   (issue_sector),
        .issue_positive (issue_positive),
        .issue_negative (issue_negative),
        .lane_valid     (in_valid),
        .lane_marker    (in_marker),
        .lane_event     (in_event),
        .lane_sector    (in_sector),
        .lane_pos_rank  (in_pos_rank),
        .lane_neg_rank  (in_neg_rank),
        .lane_track_a   (in_track_a),
        .lane_track_b   (in_track_b)
    );

    // PAIR LANES
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        cpf_pair_lane u_lane (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .scan_en          (scan_en),
            .stall            (stall),
            .in_valid         (in_valid[l]),
            .in_marker        (in_marker[l]),
            .in_event         (in_event[l]),
            .in_sector        (in_sector[l]),
            .in_pos_rank      (in_pos_rank[l]),
            .in_neg_rank      (in_neg_rank[l]),
            .in_track_a       (in_track_a[l]),
            .in_track_b       (in_track_b[l]),
            .tol_slot0        (tol_slot[0]),
            .tol_slot1        (tol_slot[1]),
            .accept_all_slot0 (accept_all_slot[0]),
            .accept_all_slot1 (accept_all_slot[1]),
            .out_valid        (out_valid[l]),
            .out_marker       (out_marker[l]),
            .out_event        (out_event[l]),
            .out_sector       (out_sector[l]),
            .out_pos_rank     (out_pos_rank[l]),
            .out_neg_rank     (out_neg_rank[l]),
            .out_xs           (out_xs[l]),
            .out_ys           (out_ys[l]),
            .out_wx           (out_wx[l]),
            .out_wy           (out_wy[l]),
            .out_pt           (out_pt[l]),
            .out_pz           (out_pz[l]),
            .out_z0_a         (out_z0_a[l]),
            .out_z0_b         (out_z0_b[l]),
            .out_tanl_a       (out_tanl_a[l]),
            .out_tanl_b       (out_tanl_b[l]),
            .out_phi_a        (out_phi_a[l]),
            .out_phi_b        (out_phi_b[l])
        );
    end

    // MERGE
    cpf_cand_merge #(
        .LANES (LANES)
    ) u_merge (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .stall          (stall),
        .lane_valid     (out_valid),
        .lane_marker    (out_marker),
        .lane_event     (out_event),
        .lane_sector    (out_sector),
        .lane_pos_rank  (out_pos_rank),
        .lane_neg_rank  (out_neg_rank),
        .lane_xs        (out_xs),
        .lane_ys        (out_ys),
        .lane_wx        (out_wx),
        .lane_wy        (out_wy),
        .lane_pt        (out_pt),
        .lane_pz        (out_pz),
        .lane_z0_a      (out_z0_a),
        .lane_z0_b      (out_z0_b),
        .lane_tanl_a    (out_tanl_a),
        .lane_tanl_b    (out_tanl_b),
        .lane_phi_a     (out_phi_a),
        .lane_phi_b     (out_phi_b),
        .buffer_free    (buffer_free),
        .buffer_write   (buffer_write),
        .point_valid    (point_in_valid),
        .point_trailer  (point_in_trailer),
        .point_event    (point_in_event),
        .point_sector   (point_sector),
        .point_pos_rank (point_pos_rank),
        .point_neg_rank (point_neg_rank),
        .point_xs       (point_xs),
        .point_ys       (point_ys),
        .point_wx       (point_wx),
        .point_wy       (point_wy),
        .point_pt       (point_pt),
        .point_pz       (point_pz),
        .point_z0_a     (point_z0_a),
        .point_z0_b     (point_z0_b),
        .point_tanl_a   (point_tanl_a),
        .point_tanl_b   (point_tanl_b),
        .point_phi_a    (point_phi_a),
        .point_phi_b    (point_phi_b)
    );

    // POINTING
    cpf_pointing u_pointing (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .in_valid        (point_in_valid),
        .in_trailer      (point_in_trailer),
        .in_event        (point_in_event),
        .in_sector       (point_sector),
        .in_pos_rank     (point_pos_rank),
        .in_neg_rank     (point_neg_rank),
        .in_xs           (point_xs),
        .in_ys           (point_ys),
        .in_wx           (point_wx),
        .in_wy           (point_wy),
        .in_pt           (point_pt),
        .in_pz           (point_pz),
        .in_z0_a         (point_z0_a),
        .in_z0_b         (point_z0_b),
        .in_tanl_a       (point_tanl_a),
        .in_tanl_b       (point_tanl_b),
        .in_phi_a        (point_phi_a),
        .in_phi_b        (point_phi_b),
        .vtx_z_slot0     (vtx_z_slot0),
        .vtx_z_slot1     (vtx_z_slot1),
        .vtx_count_slot0 (vtx_count_slot0),
        .vtx_count_slot1 (vtx_count_slot1),
        .z_window_slot0  (z_window_slot[0]),
        .z_window_slot1  (z_window_slot[1]),
        .miss_max_slot0  (miss_max_slot[0]),
        .miss_max_slot1  (miss_max_slot[1]),
        .out_valid       (point_out_valid),
        .out_trailer     (point_out_trailer),
        .out_event       (point_out_event),
        .out_word        (point_out_word)
    );

    // OUTPUT
    cpf_cand_buffer u_buffer (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .point_valid          (point_out_valid),
        .point_trailer        (point_out_trailer),
        .point_event          (point_out_event),
        .point_word           (point_out_word),
        .event_number         (event_number),
        .trk_drops_slot       (trk_drops_slot),
        .tracks_slot          (tracks_slot),
        .vtx_drops            (vtx_drops),
        .vtx_count_slot0      (vtx_count_slot0),
        .vtx_count_slot1      (vtx_count_slot1),
        .buffer_free          (buffer_free),
        .buffer_write         (buffer_write),
        .vertex_release       (vertex_release),
        .vertex_release_index (vertex_release_index),
        .candidate_written    (candidate_written),
        .trailer_written      (trailer_written),
        .cand_valid           (buffer_valid),
        .cand_ready           (cand_ready),
        .cand_data            (cand_data)
    );

    // REGISTER PORT
    cpf_reg_port u_port (
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (port_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (port_ack),
        .reg_rdata       (reg_rdata),
        .request_pending (request_pending),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .core_ack        (core_ack),
        .core_rdata      (core_rdata)
    );

    cpf_reg_block u_registers (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .port_rst_n        (port_rst_core_n),
        .scan_en           (scan_en),
        .request_pending   (request_pending),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .core_ack          (core_ack),
        .core_rdata        (core_rdata),
        .trailer_written   (trailer_written),
        .candidate_written (candidate_written),
        .track_dropped     (track_dropped),
        .vertex_dropped    (vertex_dropped),
        .accept_all        (accept_all),
        .tang_tol          (tang_tol),
        .z_window          (z_window),
        .miss_max          (miss_max),
        .event_number      (event_number)
    );

endmodule
