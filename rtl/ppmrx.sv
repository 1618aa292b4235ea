// Adaptive-order PPM downlink receiver, top level.
module ppmrx #(
    parameter int N_LANES = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         fb_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    input  logic [47:0]  fe_bins,
    input  logic         fe_valid,

    output logic [39:0]  dec_data,
    output logic         dec_valid,
    input  logic         dec_ready,
    output logic         dec_first,
    output logic [1:0]   dec_order,

    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic [127:0] fb_in_data,
    input  logic         fb_in_valid,
    output logic [127:0] fb_out_data,
    output logic         fb_out_valid,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // RESETS
    logic core_rst_n;
    logic fbus_rst_n;
    logic port_rst_n;
    logic port_clk_rst_n;

    ppm_reset_sync u_rst_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (core_rst_n)
    );

    ppm_reset_sync u_fb_rst_sync (
        .clk         (clk),
        .rst_n_async (fb_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (fbus_rst_n)
    );

    ppm_reset_sync u_reg_rst_sync (
        .clk         (reg_clk),
        .rst_n_async (reg_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (port_rst_n)
    );

    // The clk side of the register port leaves and enters reset on clk edges,
    // so its access strobe never changes between edges of the register file.
    ppm_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_port_clk_rst_sync (
        .clk         (clk),
        .rst_n_async (reg_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (port_clk_rst_n)
    );

    // Scan chains are stitched after placement.
    assign scan_out = '0;

    // BIN INPUT
    logic [47:0] trk_bins;
    logic [8:0]  trk_fc;
    logic        trk_started;
    logic [47:0] lane_bins;
    logic [8:0]  lane_fc;
    logic        lane_started;
    logic [31:0] fe_gaps;

    ppm_bin_input u_bin (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .fe_bins      (fe_bins),
        .fe_valid     (fe_valid),
        .trk_bins     (trk_bins),
        .trk_fc       (trk_fc),
        .trk_started  (trk_started),
        .lane_bins    (lane_bins),
        .lane_fc      (lane_fc),
        .lane_started (lane_started),
        .fe_gaps      (fe_gaps)
    );

    // REGISTER PORT AND FILE
    logic         access_valid;
    logic         access_we;
    logic [11:0]  access_addr;
    logic [31:0]  access_wdata;
    logic         access_done;
    logic [31:0]  access_rdata;

    logic         rx_en;
    logic         loop_en;
    logic         ctrl_acq_en;
    logic         auto_mode;
    logic         ctrl_manual_hyp;
    logic         mode_write;
    logic [16:0]  mode_wdata;
    logic [15:0]  dwell_len;
    logic [7:0]   loop_threshold;
    logic [3:0]   loop_kp_shift;
    logic [3:0]   loop_ki_shift;
    logic [3:0]   loop_t_shift;
    logic [5:0]   corr_threshold;
    logic [1:0]   corr_miss_limit;
    logic         search_start;
    logic [19:0]  lock_wait;
    logic [47:0]  cw_len;
    logic [319:0] coef;
    logic [63:0]  lane_hyp;
    logic         hdr_write;
    logic [3:0]   hdr_write_word;
    logic [27:0]  hdr_write_data;
    logic [27:0]  hdr_read_data;
    logic [5:0]   res_addr;
    logic [31:0]  res_rdata;

    logic         tmpl_req;
    logic         tmpl_we;
    logic         tmpl_sel;
    logic [7:0]   tmpl_addr;
    logic [31:0]  tmpl_wdata;
    logic         tmpl_done;
    logic [31:0]  tmpl_rdata;
    logic         tmpl_refused;
    logic         tmpl_rst_n;        // template path reset, from the correlator

    logic         search_busy;
    logic         search_done;
    logic         search_dropped;
    logic         no_signal;
    logic [23:0]  best;
    logic [12:0]  best_offset;
    logic         cand_valid;

    logic         locked;
    logic         switch_pending;
    logic         auto_failed;
    logic         auto_locked;
    logic [1:0]   cur_order;
    logic [1:0]   cur_width;
    logic [12:0]  track_offset;
    logic         lock_lost;
    logic [7:0]   metal_revision;

    logic         ebuf_overflow;
    logic [31:0]  ebuf_drops;

    ppm_reg_port u_regport (
        .reg_clk      (reg_clk),
        .reg_rst_n    (port_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk          (clk),
        .rst_n        (port_clk_rst_n),
        .regs_rst_n   (core_rst_n),
        .access_valid (access_valid),
        .access_we    (access_we),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    ppm_reg_file u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .sram_rst_n      (tmpl_rst_n),
        .access_valid    (access_valid),
        .access_we       (access_we),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .rx_en           (rx_en),
        .loop_en         (loop_en),
        .ctrl_acq_en     (ctrl_acq_en),
        .auto_mode       (auto_mode),
        .ctrl_manual_hyp (ctrl_manual_hyp),
        .mode_write      (mode_write),
        .mode_wdata      (mode_wdata),
        .dwell_len       (dwell_len),
        .loop_threshold  (loop_threshold),
        .loop_kp_shift   (loop_kp_shift),
        .loop_ki_shift   (loop_ki_shift),
        .loop_t_shift    (loop_t_shift),
        .corr_threshold  (corr_threshold),
        .corr_miss_limit (corr_miss_limit),
        .search_start    (search_start),
        .lock_wait       (lock_wait),
        .cw_len          (cw_len),
        .coef            (coef),
        .lane_hyp        (lane_hyp),
        .hdr_write       (hdr_write),
        .hdr_write_word  (hdr_write_word),
        .hdr_write_data  (hdr_write_data),
        .hdr_read_data   (hdr_read_data),
        .res_addr        (res_addr),
        .res_rdata       (res_rdata),
        .best            (best),
        .best_offset     (best_offset),
        .tmpl_req        (tmpl_req),
        .tmpl_we         (tmpl_we),
        .tmpl_sel        (tmpl_sel),
        .tmpl_addr       (tmpl_addr),
        .tmpl_wdata      (tmpl_wdata),
        .tmpl_done       (tmpl_done),
        .tmpl_rdata      (tmpl_rdata),
        .tmpl_refused    (tmpl_refused),
        .search_busy     (search_busy),
        .search_done     (search_done),
        .locked          (locked),
        .switch_pending  (switch_pending),
        .ebuf_overflow   (ebuf_overflow),
        .search_dropped  (search_dropped),
        .auto_failed     (auto_failed),
        .auto_locked     (auto_locked),
        .no_signal       (no_signal),
        .cur_order       (cur_order),
        .cur_width       (cur_width),
        .fe_gaps         (fe_gaps),
        .ebuf_drops      (ebuf_drops),
        .track_offset    (track_offset),
        .lock_lost       (lock_lost),
        .metal_revision  (metal_revision)
    );

    // HYPOTHESIS LANES
    logic [N_LANES-1:0]    lane_run;
    logic                  lane_dwell_start;
    logic [4*N_LANES-1:0]  lane_hyp_out;
    logic [64*N_LANES-1:0] lane_result;
    logic [N_LANES-1:0]    lane_result_valid;

    logic [2*N_LANES-1:0]   lane_header_order;
    logic [112*N_LANES-1:0] lane_header_symbols;

    if (N_LANES % 4 != 0) begin : g_lane_rows
        $error("N_LANES must fill rows of four lanes");
    end

    // HEADER TABLE ROWS
    // One copy of the header table for each row of four lanes, placed in that row, so that the
    // table's 448 bits do not cross the SRAM strips. Register reads of HDR take row 0's copy.
    logic [28*(N_LANES/4)-1:0] hdr_row_read_data;

    for (genvar r = 0; r < N_LANES / 4; r++) begin : u_hdr_row
        ppm_hdr_row #(
            .LANES (4)
        ) u_table (
            .clk            (clk),
            .rst_n          (core_rst_n),
            .test_mode      (test_mode),
            .hdr_write      (hdr_write),
            .hdr_write_word (hdr_write_word),
            .hdr_write_data (hdr_write_data),
            .hdr_read_word  (access_addr[3:0]),
            .hdr_read_data  (hdr_row_read_data[28*r +: 28]),
            .lane_order     (lane_header_order[8*r +: 8]),
            .lane_symbols   (lane_header_symbols[448*r +: 448])
        );
    end

    assign hdr_read_data = hdr_row_read_data[27:0];

    for (genvar i = 0; i < N_LANES; i++) begin : u_lane
        logic        lane_clk;
        logic        hist_read_enable;
        logic [7:0]  hist_read_addr;
        logic [31:0] hist_read_data;
        logic        hist_write_enable;
        logic [7:0]  hist_write_addr;
        logic [31:0] hist_write_data;

        ppm_clock_gate u_gate (
            .clk       (clk),
            .enable    (lane_run[i]),
            .test_mode (test_mode),
            .gated_clk (lane_clk)
        );

        ppm_lane u_logic (
            .clk               (lane_clk),
            .rst_n             (core_rst_n),
            .test_mode         (test_mode),
            .hist_read_enable  (hist_read_enable),
            .hist_read_addr    (hist_read_addr),
            .hist_read_data    (hist_read_data),
            .hist_write_enable (hist_write_enable),
            .hist_write_addr   (hist_write_addr),
            .hist_write_data   (hist_write_data),
            .bin_data          (lane_bins),
            .fc                (lane_fc),
            .started           (lane_started),
            .run               (lane_run[i]),
            .dwell_start       (lane_dwell_start),
            .hyp               (lane_hyp_out[4*i +: 4]),
            .dwell_len         (dwell_len),
            .header_order      (lane_header_order[2*i +: 2]),
            .header_symbols    (lane_header_symbols[112*i +: 112]),
            .result            (lane_result[64*i +: 64]),
            .result_valid      (lane_result_valid[i])
        );

        ppm_sram_2p u_hist (
            .clk          (lane_clk),
            .read_enable  (hist_read_enable),
            .read_addr    (hist_read_addr),
            .read_data    (hist_read_data),
            .write_enable (hist_write_enable),
            .write_addr   (hist_write_addr),
            .write_data   (hist_write_data)
        );
    end

    // RESULT BUS
    // The picked result is ORed in row by row, from the south row up, so that 64 wires cross each
    // SRAM strip. The rows keep their borders through synthesis.
    logic [N_LANES-1:0]          lane_pick;
    logic [64*(N_LANES/4+1)-1:0] result_chain;

    assign result_chain[63:0] = '0;

    for (genvar r = 0; r < N_LANES / 4; r++) begin : u_result_row
        ppm_result_row #(
            .LANES (4)
        ) u_stage (
            .pick      (lane_pick[4*r +: 4]),
            .result    (lane_result[256*r +: 256]),
            .chain_in  (result_chain[64*r +: 64]),
            .chain_out (result_chain[64*(r+1) +: 64])
        );
    end

    // SEARCH CONTROLLER
    ppm_search_ctrl #(
        .N_LANES (N_LANES)
    ) u_search (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .lane_fc           (lane_fc),
        .lane_started      (lane_started),
        .search_start      (search_start),
        .acq_en            (ctrl_acq_en),
        .manual_hyp        (ctrl_manual_hyp),
        .dwell_len         (dwell_len),
        .lane_hyp          (lane_hyp),
        .lane_run          (lane_run),
        .lane_dwell_start  (lane_dwell_start),
        .lane_hyp_out      (lane_hyp_out),
        .lane_result_valid (lane_result_valid),
        .lane_pick         (lane_pick),
        .lane_gathered     (result_chain[64*(N_LANES/4) +: 64]),
        .search_busy       (search_busy),
        .search_done       (search_done),
        .no_signal         (no_signal),
        .search_dropped    (search_dropped),
        .best              (best),
        .best_offset       (best_offset),
        .cand_valid        (cand_valid),
        .res_addr          (res_addr),
        .res_rdata         (res_rdata)
    );

    // TRACKING PATH
    logic        beat_valid;
    logic [39:0] beat_data;
    logic        beat_first;
    logic [1:0]  beat_order;

    logic        restart;
    logic [1:0]  restart_order;
    logic [1:0]  restart_width;
    logic [12:0] restart_sym;
    logic [12:0] restart_rem;
    logic        pend_valid;
    logic [1:0]  pend_order;
    logic [1:0]  pend_width;
    logic        switch_taken;
    logic        track_active;
    logic        move_later;
    logic        move_earlier;
    logic        lock_drop;
    logic        cw_valid;
    logic [12:0] cw_next;

    logic            slot_restart;
    logic [4:0]      slot_valid;
    logic [4:0][7:0] slot_count;
    logic [4:0][8:0] slot_error;
    logic [4:0][7:0] slot_number;
    logic [4:0][1:0] slot_order;
    logic [4:0][1:0] slot_width;
    logic [4:0]      slot_cw;
    logic [4:0]      slot_send;

    // MODE CONTROLLER
    ppm_mode_ctrl u_mode (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .rx_en          (rx_en),
        .auto_mode      (auto_mode),
        .mode_write     (mode_write),
        .mode_value     (mode_wdata),
        .trk_fc         (trk_fc),
        .trk_started    (trk_started),
        .locked         (locked),
        .switch_taken   (switch_taken),
        .cand_valid     (cand_valid),
        .cand_count     (best[6:4]),
        .cand_list      (best[23:8]),
        .best_offset    (best_offset),
        .lock_wait      (lock_wait),
        .restart        (restart),
        .restart_order  (restart_order),
        .restart_width  (restart_width),
        .restart_sym    (restart_sym),
        .restart_rem    (restart_rem),
        .pend_valid     (pend_valid),
        .pend_order     (pend_order),
        .pend_width     (pend_width),
        .switch_pending (switch_pending),
        .auto_failed    (auto_failed),
        .auto_locked    (auto_locked),
        .cur_order      (cur_order),
        .cur_width      (cur_width)
    );

    // SLOT FORMER
    ppm_slot_former u_slot (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .trk_bins      (trk_bins),
        .trk_fc        (trk_fc),
        .rx_en         (rx_en),
        .restart       (restart),
        .restart_order (restart_order),
        .restart_width (restart_width),
        .restart_sym   (restart_sym),
        .restart_rem   (restart_rem),
        .pend_valid    (pend_valid),
        .pend_order    (pend_order),
        .pend_width    (pend_width),
        .move_later    (move_later),
        .move_earlier  (move_earlier),
        .locked        (locked),
        .cw_valid      (cw_valid),
        .cw_next       (cw_next),
        .switch_taken  (switch_taken),
        .track_active  (track_active),
        .track_offset  (track_offset),
        .slot_restart  (slot_restart),
        .slot_valid    (slot_valid),
        .slot_count    (slot_count),
        .slot_error    (slot_error),
        .slot_number   (slot_number),
        .slot_order    (slot_order),
        .slot_width    (slot_width),
        .slot_cw       (slot_cw),
        .slot_send     (slot_send)
    );

    // TIMING LOOP
    ppm_timing_loop u_loop (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .loop_en      (loop_en),
        .track_active (track_active),
        .restart      (restart),
        .threshold    (loop_threshold),
        .kp_shift     (loop_kp_shift),
        .ki_shift     (loop_ki_shift),
        .t_shift      (loop_t_shift),
        .slot_valid   (slot_valid),
        .slot_count   (slot_count),
        .slot_error   (slot_error),
        .move_later   (move_later),
        .move_earlier (move_earlier)
    );

    // FINE CORRELATOR
    ppm_correlator u_corr (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .rx_en           (rx_en),
        .slot_restart    (slot_restart),
        .slot_valid      (slot_valid),
        .slot_count      (slot_count),
        .slot_number     (slot_number),
        .slot_order      (slot_order),
        .slot_cw         (slot_cw),
        .corr_threshold  (corr_threshold),
        .corr_miss_limit (corr_miss_limit),
        .cw_len          (cw_len),
        .tmpl_req        (tmpl_req),
        .tmpl_we         (tmpl_we),
        .tmpl_sel        (tmpl_sel),
        .tmpl_addr       (tmpl_addr),
        .tmpl_wdata      (tmpl_wdata),
        .tmpl_done       (tmpl_done),
        .tmpl_rdata      (tmpl_rdata),
        .tmpl_refused    (tmpl_refused),
        .sram_rst_n      (tmpl_rst_n),
        .locked          (locked),
        .lock_drop       (lock_drop),
        .lock_lost       (lock_lost),
        .cw_valid        (cw_valid),
        .cw_next         (cw_next)
    );

    // SLOT METRIC UNIT
    ppm_metric u_metric (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .rx_en        (rx_en),
        .slot_restart (slot_restart),
        .locked       (locked),
        .lock_drop    (lock_drop),
        .slot_send    (slot_send),
        .slot_count   (slot_count),
        .slot_number  (slot_number),
        .slot_order   (slot_order),
        .slot_width   (slot_width),
        .slot_cw      (slot_cw),
        .coef         (coef),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_first   (beat_first),
        .beat_order   (beat_order)
    );

    // ELASTIC BUFFER
    ppm_ebuf u_ebuf (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_first (beat_first),
        .beat_order (beat_order),
        .dec_data   (dec_data),
        .dec_valid  (dec_valid),
        .dec_ready  (dec_ready),
        .dec_first  (dec_first),
        .dec_order  (dec_order),
        .overflow   (ebuf_overflow),
        .drops      (ebuf_drops)
    );

    // METAL REVISION
    // Release 3.0 reads 0 in every bit.
    for (genvar i = 0; i < 8; i++) begin : u_metal_revision
        ppm_metal_tie #(
            .VALUE (1'b0)
        ) u_bit (
            .value (metal_revision[i])
        );
    end

    // FRAME BUS
    ppm_frame_bus u_fbus (
        .clk          (clk),
        .fb_rst_n     (fbus_rst_n),
        .test_mode    (test_mode),
        .fb_in_data   (fb_in_data),
        .fb_in_valid  (fb_in_valid),
        .fb_out_data  (fb_out_data),
        .fb_out_valid (fb_out_valid)
    );

    // SPARE CELLS
    // Islands for later metal-only changes, sized and placed by unit (doc/plan.rst, Spare cells).
    // The flops run on the free clock and the synchronized reset of their domain.
    ppm_spare_island u_spare_port (
        .clk   (reg_clk),
        .rst_n (port_rst_n)
    );

    ppm_spare_island #(
        .FLOPS     (36),
        .INVERTERS (24),
        .NANDS     (72),
        .NORS      (64),
        .ANDS      (32),
        .ORS       (32),
        .XORS      (16),
        .MUXES     (24),
        .BUFFERS_2 (30),
        .BUFFERS_4 (16),
        .BUFFERS_8 (6),
        .DELAYS    (4)
    ) u_spare_regs (
        .clk   (clk),
        .rst_n (core_rst_n)
    );

    ppm_spare_island #(
        .FLOPS     (16),
        .INVERTERS (8),
        .NANDS     (12),
        .NORS      (12),
        .ANDS      (4),
        .ORS       (4),
        .XORS      (4),
        .MUXES     (20),
        .BUFFERS_2 (8),
        .BUFFERS_4 (4),
        .BUFFERS_8 (4),
        .DELAYS    (2)
    ) u_spare_corr (
        .clk   (clk),
        .rst_n (core_rst_n)
    );

    ppm_spare_island u_spare_metric (
        .clk   (clk),
        .rst_n (core_rst_n)
    );

    for (genvar row = 0; row < N_LANES / 4; row++) begin : u_spare_row
        ppm_spare_island u_west (
            .clk   (clk),
            .rst_n (core_rst_n)
        );

        ppm_spare_island u_east (
            .clk   (clk),
            .rst_n (core_rst_n)
        );

        ppm_spare_island u_table (
            .clk   (clk),
            .rst_n (core_rst_n)
        );
    end

    ppm_spare_island u_spare_ebuf (
        .clk   (clk),
        .rst_n (core_rst_n)
    );

    ppm_spare_island u_spare_fbus (
        .clk   (clk),
        .rst_n (core_rst_n)
    );

endmodule
