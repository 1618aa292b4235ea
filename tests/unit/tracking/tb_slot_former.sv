// Slot former against a bin-by-bin reference of the framing rules.
module tb_slot_former;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // DUT
    logic [47:0]     trk_bins = '0;
    logic [8:0]      trk_fc = '0;
    logic            rx_en = 1'b1;
    logic            restart = 1'b0;
    logic [1:0]      restart_order = '0;
    logic [1:0]      restart_width = '0;
    logic [12:0]     restart_sym = '0;
    logic [12:0]     restart_rem = '0;
    logic            pend_valid = 1'b0;
    logic [1:0]      pend_order = '0;
    logic [1:0]      pend_width = '0;
    logic            move_later = 1'b0;
    logic            move_earlier = 1'b0;
    logic            locked = 1'b0;
    logic            cw_valid = 1'b0;
    logic [12:0]     cw_next = '0;
    logic            switch_taken;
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

    ppm_slot_former u_dut (.*);

    // REFERENCE
    typedef struct {
        int count;
        int error;
        int slot;
        int order;
        int width;
        bit cw;
        bit send;
    } slot_t;

    slot_t expected[$];
    slot_t partial;
    bit    partial_valid;
    bit    flush_pending;
    int    index;           // index of the next bin
    int    order;
    int    width;
    int    seq_count;
    bit    symbol_cw;
    bit    symbol_send;
    bit    ref_pend;
    int    ref_pend_order;
    int    ref_pend_width;
    int    ref_cw_next;
    bit    ref_cw_valid;
    bit    ref_locked;
    int    errors = 0;
    int    checked = 0;
    int    five_slot_cycles = 0;
    int    switches = 0;
    int    offsets_checked = 0;
    int    cycle = 0;
    bit    live = 1'b0;
    int    hist_fc[$];
    int    hist_sym[$];
    int    hist_span[$];

    function automatic int span_of(int c, int w);
        return 80 << (c + w);
    endfunction

    function automatic void start_symbol();
        symbol_cw = ref_cw_valid && (seq_count + 1 == ref_cw_next);
        if (symbol_cw && ref_pend) begin
            order = ref_pend_order;
            width = ref_pend_width;
            ref_pend = 1'b0;
            switches++;
        end
        symbol_send = ref_locked && (symbol_cw || symbol_send);
    endfunction

    function automatic void emit();
        if (partial.slot == 0) begin
            seq_count++;
        end
        expected.push_back(partial);
        partial_valid = 1'b0;
    endfunction

    // Frame one input cycle, step is the distance to the next cycle's bin 0.
    function automatic void frame_cycle(input int bin_values[16], input int step);
        if (flush_pending) begin
            emit();
            flush_pending = 1'b0;
        end
        for (int b = 0; b < 16; b++) begin
            int w_bins;
            int lw;
            int next;
            bit differs;
            if (index >= span_of(order, width)) begin
                index = index - span_of(order, width);
                start_symbol();
            end
            w_bins = 4 << width;
            lw = 2 + width;
            if (!partial_valid) begin
                partial.count = 0;
                partial.error = 0;
                partial.slot = index >> lw;
                partial.order = order;
                partial.width = width;
                partial.cw = symbol_cw && (index >> lw) == 0;
                partial.send = symbol_send && (index >> lw) < (16 << order);
                partial_valid = 1'b1;
            end
            partial.count += bin_values[b];
            if ((index % w_bins) >= w_bins / 2) begin
                partial.error += bin_values[b];
            end else begin
                partial.error -= bin_values[b];
            end
            next = (b == 15) ? index + step - 15 : index + 1;
            differs = (next >= span_of(order, width)) || ((next >> lw) != (index >> lw));
            if (differs) begin
                if ((index % w_bins) == w_bins - 1) begin
                    emit();
                end else begin
                    flush_pending = 1'b1;
                end
            end
            index = next;
        end
    endfunction

    // CHECK
    task automatic check_lanes();
        int n;
        n = 0;
        for (int l = 0; l < 5; l++) begin
            if (slot_valid[l]) begin
                slot_t e;
                n++;
                if (expected.size() == 0) begin
                    $display("cycle %0d lane %0d: unexpected slot %0d", cycle, l, slot_number[l]);
                    errors++;
                    continue;
                end
                e = expected.pop_front();
                checked++;
                if (slot_count[l] != 8'(e.count) || slot_error[l] != 9'(e.error) || slot_number[l] != 8'(e.slot)
                    || slot_order[l] != 2'(e.order) || slot_width[l] != 2'(e.width)
                    || slot_cw[l] != e.cw || slot_send[l] != e.send) begin
                    if (errors < 20) begin
                        $display("cycle %0d lane %0d: got k=%0d e=%0d s=%0d m=%0d/%0d cw=%0d send=%0d, want k=%0d e=%0d s=%0d m=%0d/%0d cw=%0d send=%0d",
                                 cycle, l, slot_count[l], $signed(slot_error[l]), slot_number[l], slot_order[l], slot_width[l],
                                 slot_cw[l], slot_send[l], e.count, e.error, e.slot, e.order, e.width, e.cw, e.send);
                    end
                    errors++;
                end
            end
        end
        if (n == 5) begin
            five_slot_cycles++;
        end
        if (expected.size() != 0) begin
            $display("cycle %0d: %0d slots missing", cycle, expected.size());
            errors++;
            expected.delete();
        end
    endtask

    // STIMULUS
    int  restart_at;
    int  bin_values[16];
    int  step;
    int  move_rate;
    int  mode_c;
    int  mode_w;
    int  density;
    bit  switch_phase;
    int  start_in = 0;

    always @(posedge clk) begin
        if (switch_taken) begin
            pend_valid <= 1'b0;
        end
    end

    initial begin
        restart_at = 5;
        move_rate = 30;
        density = 8;
        switch_phase = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (cycle = 0; cycle < 60000; cycle++) begin
            @(negedge clk);
            check_lanes();
            if (cycle > 3) begin
                int fc;
                int sp;
                int sy;
                int want;
                fc = hist_fc[hist_fc.size() - 2];
                sy = hist_sym[hist_sym.size() - 2];
                sp = hist_span[hist_span.size() - 2];
                want = ((16 * fc - sy) % sp + sp) % sp;
                if (track_offset != 13'(want)) begin
                    $display("cycle %0d: track offset %0d, want %0d", cycle, track_offset, want);
                    errors++;
                end
                offsets_checked++;
            end
            restart = 1'b0;
            // Switch phase: the testbench plays the correlator.
            if (cycle == 30000) begin
                switch_phase = 1'b1;
            end
            if (switch_phase && cycle % 2000 == 1000) begin
                ref_locked = 1'b1;
                locked = 1'b1;
                ref_cw_valid = 1'b1;
                cw_valid = 1'b1;
                ref_cw_next = seq_count + 3;
                cw_next = 13'(ref_cw_next);
                pend_order = 2'($urandom_range(0, 3));
                pend_width = 2'($urandom_range(0, 3));
                ref_pend_order = pend_order;
                ref_pend_width = pend_width;
                ref_pend = 1'b1;
                pend_valid = 1'b1;
            end
            for (int b = 0; b < 16; b++) begin
                bin_values[b] = ($urandom_range(0, 15) < density) ? $urandom_range(0, 7) : 0;
            end
            move_later = 1'b0;
            move_earlier = 1'b0;
            step = 16;
            if (live && $urandom_range(0, 99) < move_rate) begin
                if ($urandom_range(0, 1) == 1) begin
                    move_later = 1'b1;
                    step = 15;
                end else begin
                    move_earlier = 1'b1;
                    step = 17;
                end
            end
            trk_fc = 9'((cycle + 7) % 320);
            for (int b = 0; b < 16; b++) begin
                trk_bins[3 * b +: 3] = 3'(bin_values[b]);
            end
            hist_fc.push_back(trk_fc);
            hist_sym.push_back(u_dut.sym);
            hist_span.push_back(span_of(u_dut.order0, u_dut.width0));
            if (live) begin
                frame_cycle(bin_values, step);
            end
            if (cycle == restart_at) begin
                int sym_start;
                mode_c = $urandom_range(0, 3);
                mode_w = $urandom_range(0, 3);
                sym_start = $urandom_range(0, span_of(mode_c, mode_w) - 1);
                restart = 1'b1;
                restart_order = 2'(mode_c);
                restart_width = 2'(mode_w);
                restart_sym = 13'(sym_start);
                restart_rem = 13'(span_of(mode_c, mode_w) - sym_start);
                move_rate = $urandom_range(0, 3) * 15;
                density = $urandom_range(1, 16);
                // The loaded cycle is dropped and the next one is the first.
                live = 1'b0;
                index = sym_start + 16;
                order = mode_c;
                width = mode_w;
                partial_valid = 1'b0;
                flush_pending = 1'b0;
                seq_count = 0;
                symbol_cw = 1'b0;
                symbol_send = 1'b0;
                ref_pend = 1'b0;
                pend_valid = 1'b0;
                ref_cw_valid = 1'b0;
                cw_valid = 1'b0;
                ref_locked = 1'b0;
                locked = 1'b0;
                restart_at = cycle + ((switch_phase) ? 2000 : $urandom_range(20, 1500));
                start_in = 2;
            end else if (start_in > 0) begin
                start_in--;
                if (start_in == 0) begin
                    live = 1'b1;
                    frame_cycle(bin_values, step);
                end
            end
        end
        $display("slot former: %0d slots checked, %0d five-slot cycles, %0d switches, %0d offsets, %0d errors",
                 checked, five_slot_cycles, switches, offsets_checked, errors);
        if (errors != 0 || checked < 10000 || five_slot_cycles == 0 || switches < 5) begin
            $display("FAIL");
            $fatal(1);
        end
        $display("PASS");
        $finish;
    end

endmodule
