// Timing loop against its formulas, then slot former and loop on a one-bin step of a clean PPM stream.
module tb_loop_step;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    int errors = 0;

    // PART 1: LOOP ALONE
    logic            loop_en = 1'b1;
    logic            restart_a = 1'b0;
    logic [7:0]      threshold = 8'd8;
    logic [3:0]      kp_shift = 4'd2;
    logic [3:0]      ki_shift = 4'd6;
    logic [3:0]      t_shift = 4'd8;
    logic [4:0]      lane_valid = '0;
    logic [4:0][7:0] lane_count = '0;
    logic [4:0][8:0] lane_error = '0;
    logic            later_a;
    logic            earlier_a;

    ppm_timing_loop u_loop_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .loop_en      (loop_en),
        .track_active (1'b1),
        .restart      (restart_a),
        .threshold    (threshold),
        .kp_shift     (kp_shift),
        .ki_shift     (ki_shift),
        .t_shift      (t_shift),
        .slot_valid   (lane_valid),
        .slot_count   (lane_count),
        .slot_error   (lane_error),
        .move_later   (later_a),
        .move_earlier (earlier_a)
    );

    function automatic longint sat24(longint value);
        if (value > 64'sd8388607) begin
            return 64'sd8388607;
        end
        if (value < -64'sd8388608) begin
            return -64'sd8388608;
        end
        return value;
    endfunction

    longint ref_acc = 0;
    longint ref_integ = 0;
    longint ref_integ_shifted = 0;   // shifted when integ is written, as in the design
    longint ref_error = 0;
    longint ref_error_scaled = 0;    // KP_SHIFT and T_SHIFT are registered, as in the design
    int     ref_t = 8;
    int     clear_left = 0;
    int     saturations = 0;
    int     moves_a = 0;

    task automatic run_loop_alone();
        for (int cycle = 0; cycle < 40000; cycle++) begin
            longint dec;
            longint total;
            longint next_acc;
            @(negedge clk);
            if (u_loop_a.acc != 24'(ref_acc) || u_loop_a.integ != 24'(ref_integ)) begin
                if (errors < 10) begin
                    $display("loop cycle %0d: acc %0d integ %0d, want %0d %0d", cycle,
                             $signed(u_loop_a.acc), $signed(u_loop_a.integ), ref_acc, ref_integ);
                end
                errors++;
            end
            dec = (ref_acc >= (64'sd1 << ref_t)) ? 1 : ((ref_acc <= -(64'sd1 << ref_t)) ? -1 : 0);
            if ((later_a != (dec == 1)) || (earlier_a != (dec == -1))) begin
                errors++;
            end
            // New stimulus.
            restart_a = ($urandom_range(0, 999) == 0);
            if (cycle % 4000 == 0) begin
                kp_shift = 4'($urandom_range(0, 15));
                ki_shift = 4'($urandom_range(0, 15));
                t_shift = 4'($urandom_range(0, 15));
                threshold = 8'($urandom_range(0, 40));
            end
            loop_en = ($urandom_range(0, 199) != 0) ? loop_en : ~loop_en;
            for (int l = 0; l < 5; l++) begin
                int k;
                int e;
                k = $urandom_range(0, 238);
                e = $urandom_range(0, (k < 238 ? k : 238) * 2) - k;
                lane_valid[l] = ($urandom_range(0, 3) != 0);
                lane_count[l] = 8'(k);
                lane_error[l] = 9'(e);
            end
            dec = (ref_acc >= (64'sd1 << ref_t)) ? 1 : ((ref_acc <= -(64'sd1 << ref_t)) ? -1 : 0);
            if (dec != 0) begin
                moves_a++;
            end
            // Update as the registers will at the next edge.
            next_acc = sat24(ref_acc - dec * (64'sd1 << ref_t) + ref_error_scaled + ref_integ_shifted);
            if (next_acc == 64'sd8388607 || next_acc == -64'sd8388608) begin
                saturations++;
            end
            if (!loop_en || restart_a || clear_left > 0) begin
                ref_acc = 0;
                ref_integ = 0;
                ref_integ_shifted = 0;
            end else begin
                ref_integ = sat24(ref_integ + ref_error);
                ref_integ_shifted = ref_integ >>> ki_shift;
                ref_acc = next_acc;
            end
            if (restart_a) begin
                clear_left = 3;
            end else if (clear_left > 0) begin
                clear_left--;
            end
            total = 0;
            for (int l = 0; l < 5; l++) begin
                if (lane_valid[l] && lane_count[l] >= threshold) begin
                    total += longint'($signed(lane_error[l]));
                end
            end
            ref_error = total;
            ref_error_scaled = total * (64'sd1 << kp_shift);
            ref_t = t_shift;
        end
        $display("loop alone: %0d moves, %0d saturated updates", moves_a, saturations);
        if (moves_a == 0 || saturations == 0) begin
            $display("loop alone: stimulus too weak");
            errors++;
        end
    endtask

    // PART 2: SLOT FORMER AND LOOP
    logic [47:0]     trk_bins = '0;
    logic [8:0]      trk_fc = '0;
    logic            restart = 1'b0;
    logic [1:0]      restart_order = '0;
    logic [1:0]      restart_width = '0;
    logic [12:0]     restart_sym = '0;
    logic [12:0]     restart_rem = '0;
    logic            move_later;
    logic            move_earlier;
    logic            track_active;
    logic [12:0]     track_offset;
    logic            slot_restart;
    logic [4:0]      slot_valid;
    logic [4:0][7:0] slot_count;
    logic [4:0][8:0] slot_error;
    logic [4:0][7:0] slot_number;
    logic [4:0][1:0] slot_order;
    logic [4:0][1:0] slot_width;
    logic [4:0]      slot_cw;
    logic [4:0]      slot_send;
    logic            switch_taken;

    ppm_slot_former u_slot (
        .clk           (clk),
        .rst_n         (rst_n),
        .trk_bins      (trk_bins),
        .trk_fc        (trk_fc),
        .rx_en         (1'b1),
        .restart       (restart),
        .restart_order (restart_order),
        .restart_width (restart_width),
        .restart_sym   (restart_sym),
        .restart_rem   (restart_rem),
        .pend_valid    (1'b0),
        .pend_order    (2'd0),
        .pend_width    (2'd0),
        .move_later    (move_later),
        .move_earlier  (move_earlier),
        .locked        (1'b0),
        .cw_valid      (1'b0),
        .cw_next       (13'd0),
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

    logic [7:0] step_threshold = 8'd4;

    ppm_timing_loop u_loop (
        .clk          (clk),
        .rst_n        (rst_n),
        .loop_en      (1'b1),
        .track_active (track_active),
        .restart      (restart),
        .threshold    (step_threshold),
        .kp_shift     (4'd15),
        .ki_shift     (4'd15),
        .t_shift      (4'd0),
        .slot_valid   (slot_valid),
        .slot_count   (slot_count),
        .slot_error   (slot_error),
        .move_later   (move_later),
        .move_earlier (move_earlier)
    );

    // Clean stream: the symbol value's slot holds two photons in each bin.
    task automatic run_step(input int order, input int width, input int offset, input int shift);
        int span;
        int w_bins;
        int data_slots;
        int values[int];
        int step_cycle;
        int error_cycle;
        int move_cycle;
        int prev_sym;
        int base;
        int cycle;
        int got_errors;
        span = 80 << (order + width);
        w_bins = 4 << width;
        data_slots = 16 << order;
        step_cycle = -1;
        error_cycle = -1;
        move_cycle = -1;
        got_errors = 0;
        base = 0;
        step_threshold = 8'(w_bins);
        for (cycle = 0; cycle < 400 + 3 * span / 16; cycle++) begin
            int sym_now;
            @(negedge clk);
            // Lanes seen now belong to the previous cycle.
            if (cycle > 0 && error_cycle < 0 && step_cycle >= 0) begin
                for (int l = 0; l < 5; l++) begin
                    if (slot_valid[l] && slot_count[l] >= step_threshold && slot_error[l] != 9'd0) begin
                        error_cycle = cycle - 1;
                    end
                end
            end
            sym_now = u_slot.sym;
            if (cycle > 2 && move_cycle < 0 && sym_now != (prev_sym + 16) % span && !restart) begin
                move_cycle = cycle;
                if ((shift > 0 && sym_now != (prev_sym + 15) % span) || (shift < 0 && sym_now != (prev_sym + 17) % span)) begin
                    $display("step: sym moved from %0d to %0d", prev_sym, sym_now);
                    errors++;
                end
            end
            if (cycle > 2 && step_cycle < 0 && (move_later || move_earlier)) begin
                $display("step: move before the step (order %0d width %0d)", order, width);
                errors++;
            end
            prev_sym = sym_now;
            restart = (cycle == 1);
            restart_order = 2'(order);
            restart_width = 2'(width);
            // The restart frames the cycle loaded at the next edge.
            restart_sym = 13'((((16 * (cycle + 1) - offset) % span) + span) % span);
            restart_rem = 13'(span) - restart_sym;
            if (step_cycle < 0 && cycle == 200 + span / 16) begin
                step_cycle = cycle;
            end
            for (int b = 0; b < 16; b++) begin
                int absolute;
                int position;
                int symbol;
                int photons;
                absolute = 16 * cycle + b - ((step_cycle >= 0 && cycle >= step_cycle) ? shift : 0);
                position = (((absolute - offset) % span) + span) % span;
                symbol = (absolute - offset - position) / span;
                if (!values.exists(symbol)) begin
                    values[symbol] = $urandom_range(0, data_slots - 1);
                end
                photons = (cycle >= 60 && position / w_bins == values[symbol]) ? 2 : 0;
                trk_bins[3 * b +: 3] = 3'(photons);
            end
            trk_fc = 9'(cycle % 320);
        end
        if (error_cycle < 0 || move_cycle != error_cycle + 4) begin
            $display("step order %0d width %0d shift %0d: error in cycle %0d, move in cycle %0d", order, width, shift,
                     error_cycle, move_cycle);
            errors++;
        end else begin
            $display("step order %0d width %0d shift %0d: error in cycle %0d, move in cycle %0d", order, width, shift,
                     error_cycle, move_cycle);
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        run_loop_alone();
        for (int c = 0; c < 4; c++) begin
            for (int w = 0; w < 4; w++) begin
                run_step(c, w, $urandom_range(0, (80 << (c + w)) - 1), (c + w) % 2 == 0 ? 1 : -1);
            end
        end
        if (errors != 0) begin
            $display("FAIL %0d errors", errors);
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

endmodule
