// Unit testbench of the template SRAM words across a skewed rst_n.
`timescale 1ns/1ps
module tb_template_reset;

    localparam realtime PERIOD = 6.666;
    localparam realtime SKEW = 1.0;
    localparam int      RESET_CYCLES = 4;
    localparam int      ACCESS_TIMEOUT = 32;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #(PERIOD / 2) clk = ~clk;

    // DUT
    logic        tmpl_req = 1'b0;
    logic        tmpl_we = 1'b0;
    logic        tmpl_sel = 1'b0;
    logic [7:0]  tmpl_addr = '0;
    logic [31:0] tmpl_wdata = '0;
    logic        tmpl_done;
    logic [31:0] tmpl_rdata;
    logic        tmpl_refused;
    logic        locked;
    logic        lock_drop;
    logic        lock_lost;
    logic        cw_valid;
    logic [12:0] cw_next;

    ppm_correlator dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .rx_en           (1'b0),
        .slot_restart    (1'b0),
        .slot_valid      ('0),
        .slot_count      ('0),
        .slot_number     ('0),
        .slot_order      ('0),
        .slot_cw         ('0),
        .corr_threshold  (6'd32),
        .corr_miss_limit (2'd0),
        .cw_len          ('0),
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
        .cw_next         (cw_next)
    );

    // SKEWED RESET
    // A flop of a late group that rst_n changes at its fall is forced back to its old value at the
    // same instant, and released with the value the reset gave it SKEW ns later. This stands in for
    // a reset tree that reaches the group last, so the bench has to reach inside the correlator.
    bit   reset_falling = 1'b0;
    bit   control_late = 1'b0;          // tmpl_state, tmpl_we_q
    bit   access_late = 1'b0;           // tmpl_sel_q, tmpl_addr_q, tmpl_wdata_q
    event skew_over;
    int   held_flops = 0;

`define LATE_FLOP(flop, late) \
    logic [31:0] flop``_old; \
    logic [31:0] flop``_reset; \
    bit          flop``_held = 1'b0; \
    always @(dut.flop) begin \
        if (reset_falling && late && !flop``_held && 32'(dut.flop) != flop``_old) begin \
            flop``_reset = 32'(dut.flop); \
            flop``_held = 1'b1; \
            held_flops++; \
            force dut.flop = type(dut.flop)'(flop``_old); \
        end \
    end \
    always @(skew_over) begin \
        if (flop``_held) begin \
            flop``_held = 1'b0; \
            force dut.flop = type(dut.flop)'(flop``_reset); \
            release dut.flop; \
        end \
    end

    `LATE_FLOP(tmpl_state, control_late)
    `LATE_FLOP(tmpl_we_q, control_late)
    `LATE_FLOP(tmpl_sel_q, access_late)
    `LATE_FLOP(tmpl_addr_q, access_late)
    `LATE_FLOP(tmpl_wdata_q, access_late)

`undef LATE_FLOP

    function automatic void take_old_values();
        tmpl_state_old = 32'(dut.tmpl_state);
        tmpl_we_q_old = 32'(dut.tmpl_we_q);
        tmpl_sel_q_old = 32'(dut.tmpl_sel_q);
        tmpl_addr_q_old = 32'(dut.tmpl_addr_q);
        tmpl_wdata_q_old = 32'(dut.tmpl_wdata_q);
    endfunction

    // The register file shares rst_n, so its request outputs clear with it.
    task automatic pulse_reset();
        take_old_values();
        reset_falling = 1'b1;
        rst_n = 1'b0;
        tmpl_req = 1'b0;
        tmpl_we = 1'b0;
        tmpl_sel = 1'b0;
        tmpl_addr = '0;
        tmpl_wdata = '0;
        // The clears land in the time step of the fall, so a window of 1 ps takes them all
        #0.001;
        reset_falling = 1'b0;
        #(SKEW - 0.001);
        -> skew_over;
        #(RESET_CYCLES * PERIOD - SKEW);
        rst_n = 1'b1;
    endtask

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

    // TEMPLATE ACCESS
    // One request cycle with the word held after it, as the register file drives it. The bench
    // waits for tmpl_done, which carries the read word in its own cycle.
    task automatic raise_request(input bit write, input logic [11:0] word, input logic [31:0] wdata);
        tmpl_req = 1'b1;
        tmpl_we = write;
        tmpl_sel = word[8];
        tmpl_addr = word[7:0];
        tmpl_wdata = wdata;
    endtask

    task automatic request(input bit write, input logic [11:0] word, input logic [31:0] wdata);
        @(negedge clk);
        raise_request(write, word, wdata);
        @(negedge clk);
        tmpl_req = 1'b0;
    endtask

    task automatic wait_done(output bit done, output logic [31:0] rdata);
        done = 1'b0;
        rdata = 'x;
        for (int cycle = 0; cycle < ACCESS_TIMEOUT && !done; cycle++) begin
            if (tmpl_done) begin
                done = 1'b1;
                rdata = tmpl_rdata;
            end else begin
                @(negedge clk);
            end
        end
    endtask

    task automatic write_word(input logic [11:0] word, input logic [31:0] value);
        bit          done;
        logic [31:0] rdata;
        request(1'b1, word, value);
        wait_done(done, rdata);
        check(done, $sformatf("write of 0x%03h not completed in %0d cycles", word, ACCESS_TIMEOUT));
    endtask

    task automatic read_word(input logic [11:0] word, output bit done, output logic [31:0] value);
        request(1'b0, word, '0);
        wait_done(done, value);
    endtask

    // WORDS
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
    // The write is taken at edge E1, which follows the falling edge that raises the request, and rst_n
    // falls lead ns before the edge edge_index edges after E1. A reset before the request leaves no
    // request, because the register file is held in reset then.
    int points = 0;

    task automatic run_point(input int set, input int written, input int edge_index, input realtime lead,
                             output byte outcome);
        realtime taken;
        realtime fall;
        @(negedge clk);
        taken = $realtime + 3.5 * PERIOD;
        fall = taken + edge_index * PERIOD - lead;
        control_late = (set == 0);
        access_late = (set == 1);
        fork
            begin
                repeat (3) @(negedge clk);
                if (rst_n)
                    raise_request(1'b1, WORD[written], NEW_VALUE[written]);
                @(negedge clk);
                tmpl_req = 1'b0;
            end
            begin
                #(fall - $realtime);
                pulse_reset();
            end
        join
        repeat (8) @(negedge clk);
        judge_words(written, outcome);
        restore_words();
        points++;
    endtask

    function automatic string set_name(input int set);
        case (set)
            0:       return "tmpl_state and tmpl_we_q 1 ns late";
            1:       return "tmpl_sel_q, tmpl_addr_q and tmpl_wdata_q 1 ns late";
            default: return "no skew";
        endcase
    endfunction

    // RUN
    localparam int          FIRST_EDGE = -2;
    localparam int          LAST_EDGE = 4;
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

        for (int set = 0; set < 3; set++) begin
            int held_before;
            held_before = held_flops;
            foreach (WRITTEN[k]) begin
                string row;
                row = "";
                for (int edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index++) begin
                    foreach (LEAD[l]) begin
                        point_name = $sformatf("%s, write of 0x%03h, rst_n %.2f ns before the edge %0d after the request is taken",
                                               set_name(set), WORD[WRITTEN[k]], LEAD[l], edge_index);
                        run_point(set, WRITTEN[k], edge_index, LEAD[l], outcome);
                        row = {row, $sformatf("%c", outcome)};
                    end
                end
                $display("%s, write of 0x%03h, edges %0d to %0d at 3.30 and 0.67 ns: %s", set_name(set),
                         WORD[WRITTEN[k]], FIRST_EDGE, LAST_EDGE, row);
            end
            $display("%s: %0d flops held by the skew", set_name(set), held_flops - held_before);
        end

        $display("template words over a skewed rst_n: %0d points, %0d checks, %0d failed", points, checks, errors);
        if (errors == 0)
            $display("tb_template_reset PASS");
        else
            $display("tb_template_reset FAIL");
        $finish;
    end

    initial begin
        #2ms;
        $display("CHECK FAIL watchdog: run not finished after 2 ms");
        $display("tb_template_reset FAIL");
        $finish;
    end

endmodule
