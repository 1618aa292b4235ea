// Unit testbench of the template SRAM words across a skewed rst_n.
`timescale 1ns/1ps
module tb_template_reset;

    localparam realtime PERIOD = 6.666;
    localparam realtime SKEW = 1.0;
    localparam int      RESET_CYCLES = 4;
    localparam int      ACCESS_TIMEOUT = 32;

    // CLOCK AND RESET
    // rst_n stands for the synchronized core reset, which both blocks take in the top.
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    wire  sram_rst_n;                   // template path reset, where the design has one

    always #(PERIOD / 2) clk = ~clk;

    // REGISTER FILE
    logic         access_valid = 1'b0;
    logic         access_we = 1'b0;
    logic [11:0]  access_addr = '0;
    logic [31:0]  access_wdata = '0;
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
    logic [5:0]   res_addr;

    logic         tmpl_req;
    logic         tmpl_we;
    logic         tmpl_sel;
    logic [7:0]   tmpl_addr;
    logic [31:0]  tmpl_wdata;
    logic         tmpl_done;
    logic [31:0]  tmpl_rdata;
    logic         tmpl_refused;
    logic         locked;
    logic         lock_drop;
    logic         lock_lost;
    logic         cw_valid;
    logic [12:0]  cw_next;

    // The trailing .* joins sram_rst_n where the design has that port, so the bench also builds on
    // RTL from before the template path reset reached the register file.
    ppm_reg_file u_regs (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .hdr_read_data   (28'd0),
        .res_addr        (res_addr),
        .res_rdata       (32'd0),
        .best            (24'd0),
        .best_offset     (13'd0),
        .tmpl_req        (tmpl_req),
        .tmpl_we         (tmpl_we),
        .tmpl_sel        (tmpl_sel),
        .tmpl_addr       (tmpl_addr),
        .tmpl_wdata      (tmpl_wdata),
        .tmpl_done       (tmpl_done),
        .tmpl_rdata      (tmpl_rdata),
        .tmpl_refused    (tmpl_refused),
        .search_busy     (1'b0),
        .search_done     (1'b0),
        .locked          (locked),
        .switch_pending  (1'b0),
        .ebuf_overflow   (1'b0),
        .search_dropped  (1'b0),
        .auto_failed     (1'b0),
        .auto_locked     (1'b0),
        .no_signal       (1'b0),
        .cur_order       (2'd0),
        .cur_width       (2'd0),
        .fe_gaps         (32'd0),
        .ebuf_drops      (32'd0),
        .track_offset    (13'd0),
        .lock_lost       (lock_lost),
        .metal_revision  (8'd0),
        .*
    );

    // CORRELATOR
    ppm_correlator u_corr (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .rx_en           (rx_en),
        .slot_restart    (1'b0),
        .slot_valid      ('0),
        .slot_count      ('0),
        .slot_number     ('0),
        .slot_order      ('0),
        .slot_cw         ('0),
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
        .locked          (locked),
        .lock_drop       (lock_drop),
        .lock_lost       (lock_lost),
        .cw_valid        (cw_valid),
        .cw_next         (cw_next),
        .*
    );

    // SKEWED RESET
    // A flop of a late group that a reset clears is forced back to the value it had before the clear,
    // and released at its reset value SKEW ns later. This stands in for a reset tree that reaches the
    // group last, so the bench has to reach inside the design. The falls watched are those of rst_n,
    // which the bench drives between edges, and of the correlator's template path reset, which falls
    // in the time step of a clk edge. Every late flop resets to 0, so within the 1 ps window of a fall
    // a change to 0 is taken as the clear and a change to another value as the edge's load.
    bit   window_open = 1'b0;
    bit   control_late = 1'b0;          // u_corr: tmpl_state, tmpl_we_q
    bit   access_late = 1'b0;           // u_corr: tmpl_sel_q, tmpl_addr_q, tmpl_wdata_q
    bit   request_late = 1'b0;          // u_regs: tmpl_req, tmpl_we
    bit   word_late = 1'b0;             // u_regs: tmpl_sel, tmpl_addr, tmpl_wdata
    event skew_over;
    int   held_flops = 0;

`define LATE_FLOP(name, flop, late) \
    logic [31:0] name``_last = '0; \
    bit          name``_held = 1'b0; \
    always @(flop) begin \
        if (window_open && late && !name``_held && 32'(flop) == '0 && name``_last != '0) begin \
            name``_held = 1'b1; \
            held_flops++; \
            force flop = type(flop)'(name``_last); \
        end else if (!name``_held) begin \
            name``_last = 32'(flop); \
        end \
    end \
    always @(skew_over) begin \
        if (name``_held) begin \
            name``_held = 1'b0; \
            force flop = type(flop)'(0); \
            release flop; \
        end \
    end

    `LATE_FLOP(corr_state, u_corr.tmpl_state, control_late)
    `LATE_FLOP(corr_we, u_corr.tmpl_we_q, control_late)
    `LATE_FLOP(corr_sel, u_corr.tmpl_sel_q, access_late)
    `LATE_FLOP(corr_addr, u_corr.tmpl_addr_q, access_late)
    `LATE_FLOP(corr_wdata, u_corr.tmpl_wdata_q, access_late)
    `LATE_FLOP(regs_req, u_regs.tmpl_req, request_late)
    `LATE_FLOP(regs_we, u_regs.tmpl_we, request_late)
    `LATE_FLOP(regs_sel, u_regs.tmpl_sel, word_late)
    `LATE_FLOP(regs_addr, u_regs.tmpl_addr, word_late)
    `LATE_FLOP(regs_wdata, u_regs.tmpl_wdata, word_late)

`undef LATE_FLOP

    // The clears land in the time step of the fall, so a window of 1 ps takes them all.
    task automatic skew_window();
        window_open = 1'b1;
        #0.001;
        window_open = 1'b0;
        #(SKEW - 0.001);
        -> skew_over;
    endtask

    always @(negedge u_corr.sram_rst_n) begin
        skew_window();
    end

    task automatic pulse_reset();
        rst_n = 1'b0;
        skew_window();
        #(RESET_CYCLES * PERIOD - SKEW);
        rst_n = 1'b1;
    endtask

    // PORT VIEW OF THE FILE RESET
    // As in the port's clk side, regs_up falls with rst_n and reaches regs_ready through two flops.
    // A strobe is raised only while regs_ready is high, and an access that completes is acknowledged
    // three edges later if regs_ready is still high then. One not acknowledged is made again after
    // the release.
    logic       regs_up;
    logic       regs_sync;
    logic       regs_ready;
    logic       access_open = 1'b0;
    logic [2:0] confirm;
    logic       acked;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regs_up <= 1'b0;
        end else begin
            regs_up <= 1'b1;
        end
    end

    always @(posedge clk) begin
        regs_sync <= regs_up;
        regs_ready <= regs_sync;
        confirm <= {confirm[1:0], access_open & access_done};
        if (confirm[2] && regs_ready) begin
            acked <= 1'b1;
        end
    end

    // CHECKS
    int checks = 0;
    int errors = 0;
    string point_name = "preload";

    function automatic void check(input bit ok, input string message);
        checks++;
        if (!ok) begin
            errors++;
            $display("CHECK FAIL %s: %s", point_name, message);
        end
    endfunction

    // ACCESS
    // One strobe cycle with the fields held after it, as the port's clk side drives them. The bench
    // waits for access_done, which carries the read word in its own cycle. Inputs change at falling
    // edges.
    task automatic raise_strobe(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
        access_valid = 1'b1;
        access_we = write;
        access_addr = addr;
        access_wdata = wdata;
        access_open = 1'b1;
        acked = 1'b0;
    endtask

    // Called at the falling edge that raises the strobe. access_done is sampled a quarter period
    // into each cycle, after the fields have settled.
    task automatic wait_done(output bit done, output logic [31:0] rdata);
        done = 1'b0;
        rdata = 'x;
        for (int cycle = 0; cycle < ACCESS_TIMEOUT && !done; cycle++) begin
            #(PERIOD / 4);
            if (access_done) begin
                done = 1'b1;
                rdata = access_rdata;
            end
            @(negedge clk);
            access_valid = 1'b0;
        end
        access_open = 1'b0;
    endtask

    task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output bit done, output logic [31:0] rdata);
        @(negedge clk);
        raise_strobe(write, addr, wdata);
        wait_done(done, rdata);
    endtask

    task automatic write_word(input logic [11:0] addr, input logic [31:0] value);
        bit          done;
        logic [31:0] rdata;
        access(1'b1, addr, value, done, rdata);
        check(done, $sformatf("write of 0x%03h not completed in %0d cycles", addr, ACCESS_TIMEOUT));
    endtask

    task automatic read_word(input logic [11:0] addr, output bit done, output logic [31:0] value);
        access(1'b0, addr, '0, done, value);
    endtask

    // WORDS
    localparam logic [11:0] ADDR_CTRL = 12'h001;
    localparam int WORDS = 4;
    localparam logic [11:0] WORD [WORDS] = '{12'h400, 12'h445, 12'h500, 12'h545};
    localparam logic [31:0] OLD_VALUE [WORDS] = '{32'h0000_0011, 32'h0000_0022, 32'h0000_0033, 32'h0000_0044};
    localparam logic [31:0] NEW_VALUE [WORDS] = '{32'h0, 32'hCAFE_F00D, 32'h0, 32'hDEAD_BEEF};

    task automatic restore_words();
        for (int w = 0; w < WORDS; w++)
            write_word(WORD[w], OLD_VALUE[w]);
    endtask

    // Judges all four words and returns the written word's outcome: o old, n new, x other.
    task automatic judge_words(input int written, output byte outcome);
        outcome = "x";
        for (int w = 0; w < WORDS; w++) begin
            bit          done;
            logic [31:0] value;
            read_word(WORD[w], done, value);
            if (!done) begin
                check(1'b0, $sformatf("read of 0x%03h not completed in %0d cycles", WORD[w], ACCESS_TIMEOUT));
            end else if (w == written) begin
                check(value === OLD_VALUE[w] || value === NEW_VALUE[w],
                      $sformatf("written word 0x%03h expected %08h or %08h, got %08h", WORD[w], OLD_VALUE[w], NEW_VALUE[w],
                                value));
                if (value === OLD_VALUE[w])
                    outcome = "o";
                else if (value === NEW_VALUE[w])
                    outcome = "n";
            end else begin
                check(value === OLD_VALUE[w],
                      $sformatf("word 0x%03h expected %08h, got %08h", WORD[w], OLD_VALUE[w], value));
            end
        end
    endtask

    // SWEEP POINT
    // The strobe is taken at edge E0, where the register file raises tmpl_req, and the correlator's
    // state machine takes the request at E1. rst_n falls lead ns before edge E(edge_index). With
    // rx_en_set the write is refused by the register file, unless rst_n has cleared RX_EN first.
    // The words are judged before the port's repeat of an access that was not acknowledged.
    int points = 0;
    int repeats = 0;

    task automatic run_point(input int written, input bit rx_en_set, input int edge_index, input realtime lead,
                             output byte outcome);
        realtime strobe_edge;
        realtime fall;
        bit      strobed;
        bit      repeat_write;
        if (rx_en_set)
            write_word(ADDR_CTRL, 32'h1);
        @(negedge clk);
        strobe_edge = $realtime + 3.5 * PERIOD;
        fall = strobe_edge + edge_index * PERIOD - lead;
        strobed = 1'b0;
        fork
            begin
                bit          done;
                logic [31:0] rdata;
                repeat (3) @(negedge clk);
                if (regs_ready) begin
                    strobed = 1'b1;
                    raise_strobe(1'b1, WORD[written], NEW_VALUE[written]);
                    wait_done(done, rdata);
                end
            end
            begin
                #(fall - $realtime);
                pulse_reset();
            end
        join
        repeat (8) @(negedge clk);
        repeat_write = !(strobed && acked);
        judge_words(written, outcome);
        if (repeat_write) begin
            bit          done;
            logic [31:0] value;
            repeats++;
            write_word(WORD[written], NEW_VALUE[written]);
            read_word(WORD[written], done, value);
            check(done && value === NEW_VALUE[written],
                  $sformatf("written word 0x%03h after the repeated write expected %08h, got %08h", WORD[written],
                            NEW_VALUE[written], value));
        end
        restore_words();
        points++;
    endtask

    function automatic string set_name(input int set);
        case (set)
            0:       return "tmpl_state and tmpl_we_q 1 ns late";
            1:       return "tmpl_sel_q, tmpl_addr_q and tmpl_wdata_q 1 ns late";
            2:       return "tmpl_req and tmpl_we 1 ns late";
            3:       return "tmpl_sel, tmpl_addr and tmpl_wdata 1 ns late";
            default: return "no skew";
        endcase
    endfunction

    // RUN
    localparam int          SETS = 5;
    localparam int          FIRST_EDGE = -2;
    localparam int          LAST_EDGE = 5;
    localparam realtime     LEAD [2] = '{3.3, 0.67};
    localparam int          WRITTEN [2] = '{3, 1};

    initial begin
        byte outcome;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        restore_words();
        begin
            byte preload;
            judge_words(-1, preload);
        end

        for (int set = 0; set < SETS; set++) begin
            int held_before;
            held_before = held_flops;
            control_late = (set == 0);
            access_late = (set == 1);
            request_late = (set == 2);
            word_late = (set == 3);
            for (int rx_en_set = 0; rx_en_set < 2; rx_en_set++) begin
                foreach (WRITTEN[k]) begin
                    string row;
                    string refused;
                    row = "";
                    refused = rx_en_set ? " refused with RX_EN" : "";
                    for (int edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index++) begin
                        foreach (LEAD[l]) begin
                            point_name = $sformatf("%s, write of 0x%03h%s, rst_n %.2f ns before E%0d", set_name(set),
                                                   WORD[WRITTEN[k]], refused, LEAD[l],
                                                   edge_index);
                            run_point(WRITTEN[k], rx_en_set, edge_index, LEAD[l], outcome);
                            row = {row, $sformatf("%c", outcome)};
                        end
                    end
                    $display("%s, write of 0x%03h%s, E%0d to E%0d at 3.30 and 0.67 ns: %s", set_name(set),
                             WORD[WRITTEN[k]], refused, FIRST_EDGE, LAST_EDGE, row);
                end
            end
            $display("%s: %0d flops held by the skew", set_name(set), held_flops - held_before);
        end

        $display("template words over a skewed rst_n: %0d points, %0d repeated writes, %0d checks, %0d failed", points,
                 repeats, checks, errors);
        if (errors == 0)
            $display("tb_template_reset PASS");
        else
            $display("tb_template_reset FAIL");
        $finish;
    end

    initial begin
        #4ms;
        $display("CHECK FAIL watchdog: run not finished after 4 ms");
        $display("tb_template_reset FAIL");
        $finish;
    end

endmodule
