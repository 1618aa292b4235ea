// Slot former: frames stage-1 bins into slots and completes up to five slots a cycle.
module ppm_slot_former (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [47:0]     trk_bins,
    input  logic [8:0]      trk_fc,
    input  logic            rx_en,
    input  logic            restart,
    input  logic [1:0]      restart_order,
    input  logic [1:0]      restart_width,
    input  logic [12:0]     restart_sym,
    input  logic [12:0]     restart_rem,
    input  logic            pend_valid,
    input  logic [1:0]      pend_order,
    input  logic [1:0]      pend_width,
    input  logic            move_later,
    input  logic            move_earlier,
    input  logic            locked,
    input  logic            cw_valid,
    input  logic [12:0]     cw_next,
    output logic            switch_taken,
    output logic            track_active,
    output logic [12:0]     track_offset,
    output logic            slot_restart,
    output logic [4:0]      slot_valid,
    output logic [4:0][7:0] slot_count,
    output logic [4:0][8:0] slot_error,
    output logic [4:0][7:0] slot_number,
    output logic [4:0][1:0] slot_order,
    output logic [4:0][1:0] slot_width,
    output logic [4:0]      slot_cw,
    output logic [4:0]      slot_send
);

    // FRAMING STATE, ALIGNED WITH STAGE 1
    logic [12:0] sym;              // index of bin 0
    logic [12:0] rem;              // bins from bin 0 to the next symbol start
    logic [1:0]  order0;
    logic [1:0]  width0;
    logic [1:0]  order1;           // mode after the next symbol start
    logic [1:0]  width1;
    logic        cw0;              // symbol at bin 0 starts a codeword
    logic        cw1;
    logic        send0;
    logic        send1;
    logic        decided;
    logic [15:0] bin_end;
    logic [15:0] bin_late;
    logic        flush;
    logic        drop;
    logic        first;
    logic        active;

    // CARRIED SLOT
    logic [7:0]  carry_count;
    logic [8:0]  carry_error;
    logic [7:0]  carry_slot;
    logic [1:0]  carry_order;
    logic [1:0]  carry_width;
    logic        carry_cw;
    logic        carry_send;

    // CODEWORD PREDICTION
    logic [12:0] seq;
    logic [12:0] seq_next;         // always seq + 1
    logic        next_is_cw;
    logic        cw_armed;

    // MODE DECODE
    logic [4:0]  mask0;
    logic [2:0]  shift0;
    logic [2:0]  shift1_reg;

    assign mask0 = (5'd4 << width0) - 5'd1;
    assign shift0 = 3'd2 + {1'b0, width0};
    assign shift1_reg = 3'd2 + {1'b0, width1};

    // NEXT SYMBOL DECISION
    logic       decide_now;
    logic       switch_now;
    logic [1:0] order1_next;
    logic [1:0] width1_next;
    logic       cw1_next;
    logic       send1_next;
    logic [4:0] mask1;
    logic [12:0] span1;

    assign decide_now = active & ~decided & (rem <= 13'd32);
    assign switch_now = decide_now & ~drop & next_is_cw & pend_valid;
    assign order1_next = decided ? order1 : (switch_now ? pend_order : order0);
    assign width1_next = decided ? width1 : (switch_now ? pend_width : width0);
    assign cw1_next = decided ? cw1 : (decide_now & next_is_cw);
    assign send1_next = decided ? send1 : (decide_now & locked & (next_is_cw | send0));
    assign mask1 = (5'd4 << width1_next) - 5'd1;
    assign span1 = 13'd80 << ({1'b0, order1_next} + {1'b0, width1_next});
    assign switch_taken = switch_now;

    // WINDOW OF POSITIONS 15 TO 32 AFTER BIN 0
    logic [17:0] win_end;
    logic [17:0] win_late;

    always_comb begin
        for (int q = 0; q < 18; q++) begin
            logic [5:0] pos;
            logic       post;
            logic [4:0] index;
            logic [4:0] mask;
            pos = 6'(q + 15);
            post = (rem <= {7'd0, pos});
            mask = post ? mask1 : mask0;
            index = post ? (pos[4:0] - rem[4:0]) : (sym[4:0] + pos[4:0]);
            index = index & mask;
            win_end[q] = (index == mask);
            win_late[q] = |(index & mask & ~(mask >> 1));
        end
    end

    // NEXT CYCLE, ONE CANDIDATE PER STEP OF 15, 16 AND 17 BINS
    logic             step_later;
    logic             step_earlier;
    logic [2:0][12:0] cand_sym;
    logic [2:0][12:0] cand_rem;
    logic [2:0]       cand_wrap;
    logic [15:0]      next_end;
    logic [15:0]      next_late;
    logic             next_flush;
    logic [12:0]      next_sym;
    logic [12:0]      next_rem;
    logic             next_wrap;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic [4:0] wrapped;
            cand_wrap[k] = (rem <= 13'(15 + k));
            wrapped = 5'(15 + k) - rem[4:0];
            cand_sym[k] = cand_wrap[k] ? {8'd0, wrapped} : (sym + 13'(15 + k));
            cand_rem[k] = cand_wrap[k] ? (span1 - {8'd0, wrapped}) : (rem - 13'(15 + k));
        end
    end

    // A virtual cycle after a restart always steps by 16.
    assign step_later = move_later & ~drop;
    assign step_earlier = move_earlier & ~drop;

    always_comb begin
        next_end = win_end[16:1];
        next_late = win_late[16:1];
        next_sym = cand_sym[1];
        next_rem = cand_rem[1];
        next_wrap = cand_wrap[1];
        next_flush = 1'b0;
        if (step_later) begin
            next_end = win_end[15:0];
            next_late = win_late[15:0];
            next_sym = cand_sym[0];
            next_rem = cand_rem[0];
            next_wrap = cand_wrap[0];
        end
        if (step_earlier) begin
            next_end = win_end[17:2];
            next_late = win_late[17:2];
            next_sym = cand_sym[2];
            next_rem = cand_rem[2];
            next_wrap = cand_wrap[2];
            next_flush = win_end[1];
        end
    end

    // FRAMING REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym <= '0;
            rem <= 13'd80;
            order0 <= '0;
            width0 <= '0;
            order1 <= '0;
            width1 <= '0;
            cw0 <= 1'b0;
            cw1 <= 1'b0;
            send0 <= 1'b0;
            send1 <= 1'b0;
            decided <= 1'b0;
            bin_end <= '0;
            bin_late <= '0;
            flush <= 1'b0;
            drop <= 1'b1;
            first <= 1'b0;
            active <= 1'b0;
        end else if (restart) begin
            sym <= restart_sym;
            rem <= restart_rem;
            order0 <= restart_order;
            width0 <= restart_width;
            order1 <= restart_order;
            width1 <= restart_width;
            cw0 <= 1'b0;
            cw1 <= 1'b0;
            send0 <= 1'b0;
            send1 <= 1'b0;
            decided <= 1'b0;
            flush <= 1'b0;
            drop <= 1'b1;
            first <= 1'b0;
            active <= 1'b1;
        end else begin
            sym <= next_sym;
            rem <= next_rem;
            bin_end <= next_end;
            bin_late <= next_late;
            flush <= next_flush & ~drop;
            drop <= 1'b0;
            first <= drop;
            active <= active & rx_en;
            order1 <= order1_next;
            width1 <= width1_next;
            cw1 <= cw1_next;
            send1 <= send1_next;
            if (next_wrap) begin
                order0 <= order1_next;
                width0 <= width1_next;
                cw0 <= cw1_next;
                send0 <= send1_next;
                decided <= 1'b0;
            end else begin
                decided <= decided | decide_now;
            end
        end
    end

    assign track_active = active;

    // STAGE 1: GROUP SUMS
    logic [15:0][2:0]  bin;
    logic [15:0][3:0]  signed_bin;
    logic [15:0]       pre_mask;
    logic [3:0]        has_end;
    logic [3:0][5:0]   pre_count;
    logic [3:0][5:0]   fwd_count;
    logic [3:0][6:0]   pre_error;
    logic [3:0][6:0]   fwd_error;

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            bin[b] = trk_bins[3 * b +: 3];
            signed_bin[b] = bin_late[b] ? {1'b0, bin[b]} : (4'd0 - {1'b0, bin[b]});
        end
        for (int g = 0; g < 4; g++) begin
            has_end[g] = |bin_end[4 * g +: 4];
            pre_mask[4 * g + 3] = bin_end[4 * g + 3];
            pre_mask[4 * g + 2] = |bin_end[4 * g + 2 +: 2];
            pre_mask[4 * g + 1] = |bin_end[4 * g + 1 +: 3];
            pre_mask[4 * g] = has_end[g];
        end
        for (int g = 0; g < 4; g++) begin
            pre_count[g] = '0;
            fwd_count[g] = '0;
            pre_error[g] = '0;
            fwd_error[g] = '0;
            for (int j = 0; j < 4; j++) begin
                if (pre_mask[4 * g + j]) begin
                    pre_count[g] = pre_count[g] + 6'(bin[4 * g + j]);
                    pre_error[g] = pre_error[g] + 7'(signed'(signed_bin[4 * g + j]));
                end else begin
                    fwd_count[g] = fwd_count[g] + 6'(bin[4 * g + j]);
                    fwd_error[g] = fwd_error[g] + 7'(signed'(signed_bin[4 * g + j]));
                end
            end
        end
    end

    // STAGE 1: SLOT SUMS
    // Lane 0 is the slot left over by a skipped index, lane g + 1 ends in group g.
    logic            carry_in;
    logic [4:0]      take_carry;
    logic [4:0][3:0] take_fwd;
    logic [4:0][7:0] sum_count;
    logic [4:0][8:0] sum_error;
    logic            fold_last;

    assign carry_in = ~first & ~flush;
    assign fold_last = move_later & bin_end[15];

    always_comb begin
        for (int g = 0; g < 5; g++) begin
            take_carry[g] = carry_in;
            for (int h = 0; h < g; h++) begin
                take_carry[g] = take_carry[g] & ~has_end[h];
            end
            for (int h = 0; h < 4; h++) begin
                take_fwd[g][h] = (h < g);
                for (int x = h + 1; x < g; x++) begin
                    take_fwd[g][h] = take_fwd[g][h] & ~has_end[x];
                end
            end
        end
        for (int g = 0; g < 5; g++) begin
            sum_count[g] = take_carry[g] ? carry_count : 8'd0;
            sum_error[g] = take_carry[g] ? carry_error : 9'd0;
            for (int h = 0; h < 4; h++) begin
                if (take_fwd[g][h]) begin
                    sum_count[g] = sum_count[g] + 8'(fwd_count[h]);
                    sum_error[g] = sum_error[g] + 9'(signed'(fwd_error[h]));
                end
            end
            if (g < 4) begin
                sum_count[g] = sum_count[g] + 8'(pre_count[g]);
                sum_error[g] = sum_error[g] + 9'(signed'(pre_error[g]));
            end
        end
    end

    // STAGE 1: SLOT TAGS
    // Bin 4g lies in the slot that ends in group g, and bin 15 in the carried slot.
    logic [7:0]      slot_base;
    logic [4:0]      offset_base;
    logic [4:0][7:0] tag_slot;
    logic [4:0]      tag_post;
    logic [4:0][1:0] tag_order;
    logic [4:0][1:0] tag_width;
    logic [4:0]      tag_cw;
    logic [4:0]      tag_send;

    assign slot_base = 8'(sym >> shift0);
    assign offset_base = sym[4:0] & mask0;

    always_comb begin
        for (int t = 0; t < 5; t++) begin
            logic [3:0] pos;
            logic [5:0] ahead;
            logic [4:0] after;
            logic [7:0] data_slots;
            pos = (t == 4) ? 4'd15 : 4'(4 * t);
            tag_post[t] = (rem <= {9'd0, pos});
            ahead = ({1'b0, offset_base} + {2'b00, pos}) >> shift0;
            after = (5'(pos) - rem[4:0]) >> shift1_reg;
            tag_slot[t] = tag_post[t] ? {3'b000, after} : (slot_base + {2'b00, ahead});
            tag_order[t] = tag_post[t] ? order1 : order0;
            tag_width[t] = tag_post[t] ? width1 : width0;
            tag_cw[t] = (tag_post[t] ? cw1 : cw0) & (tag_slot[t] == 8'd0);
            data_slots = 8'd16 << tag_order[t];
            tag_send[t] = (tag_post[t] ? send1 : send0) & (tag_slot[t] < data_slots);
        end
    end

    // STAGE 1: LANES
    logic [4:0]      lane_valid;
    logic [4:0][7:0] lane_slot;
    logic [4:0][1:0] lane_order;
    logic [4:0][1:0] lane_width;
    logic [4:0]      lane_cw;
    logic [4:0]      lane_send;
    logic            emit;

    assign emit = active & ~drop;

    always_comb begin
        lane_valid[0] = emit & flush & ~first;
        lane_slot[0] = carry_slot;
        lane_order[0] = carry_order;
        lane_width[0] = carry_width;
        lane_cw[0] = carry_cw;
        lane_send[0] = carry_send;
        for (int g = 0; g < 4; g++) begin
            lane_valid[g + 1] = emit & has_end[g];
            lane_slot[g + 1] = tag_slot[g];
            lane_order[g + 1] = tag_order[g];
            lane_width[g + 1] = tag_width[g];
            lane_cw[g + 1] = tag_cw[g];
            lane_send[g + 1] = tag_send[g];
        end
        // A repeated last index keeps the slot open into the next cycle.
        if (fold_last) begin
            lane_valid[4] = 1'b0;
        end
    end

    logic [12:0] seq_hold;
    logic [12:0] seq_step;
    logic [12:0] seq_step_next;
    logic        slot_zero;

    // Both outcomes of the symbol count are formed from registers, and the
    // slot-zero decode only picks one, so no adder follows it.
    assign seq_hold      = first ? 13'd0 : seq;
    assign seq_step      = first ? 13'd1 : seq_next;
    assign seq_step_next = first ? 13'd2 : seq_next + 13'd1;

    always_comb begin
        slot_zero = 1'b0;
        for (int l = 0; l < 5; l++) begin
            slot_zero = slot_zero | (lane_valid[l] & (lane_slot[l] == 8'd0));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_restart <= 1'b0;
            slot_valid <= '0;
            slot_count <= '0;
            slot_error <= '0;
            slot_number <= '0;
            slot_order <= '0;
            slot_width <= '0;
            slot_cw <= '0;
            slot_send <= '0;
            carry_count <= '0;
            carry_error <= '0;
            carry_slot <= '0;
            carry_order <= '0;
            carry_width <= '0;
            carry_cw <= 1'b0;
            carry_send <= 1'b0;
            seq <= '0;
            seq_next <= 13'd1;
            next_is_cw <= 1'b0;
            cw_armed <= 1'b0;
        end else begin
            slot_restart <= emit & first;
            slot_valid <= lane_valid;
            slot_count[0] <= carry_count;
            slot_error[0] <= carry_error;
            for (int l = 1; l < 5; l++) begin
                slot_count[l] <= sum_count[l - 1];
                slot_error[l] <= sum_error[l - 1];
            end
            slot_number <= lane_slot;
            slot_order <= lane_order;
            slot_width <= lane_width;
            slot_cw <= lane_cw & lane_valid;
            slot_send <= lane_send & lane_valid;
            carry_count <= fold_last ? sum_count[3] : sum_count[4];
            carry_error <= fold_last ? sum_error[3] : sum_error[4];
            carry_slot <= tag_slot[4];
            carry_order <= tag_order[4];
            carry_width <= tag_width[4];
            carry_cw <= tag_cw[4];
            carry_send <= tag_send[4];
            seq <= slot_zero ? seq_step : seq_hold;
            seq_next <= slot_zero ? seq_step_next : seq_step;
            next_is_cw <= cw_armed & cw_valid & (seq_next == cw_next);
            // A prediction is trusted only once the correlator has dropped the old one.
            if (restart) begin
                next_is_cw <= 1'b0;
                cw_armed <= 1'b0;
            end else if (!cw_valid) begin
                cw_armed <= 1'b1;
            end
        end
    end

    // TRACK OFFSET
    logic [12:0] frame_offset;

    ppm_frame_offset u_offset (
        .clk         (clk),
        .rst_n       (rst_n),
        .frame_count (trk_fc),
        .position    (sym),
        .span        ({1'b0, order0} + {1'b0, width0}),
        .offset      (frame_offset)
    );

    assign track_offset = rx_en ? frame_offset : 13'd0;

    // INVARIANTS
    always @(posedge clk) begin
        if (rst_n && active && !drop) begin
            for (int g = 0; g < 4; g++) begin
                assert ($countones(bin_end[4 * g +: 4]) <= 1);
            end
            assert (sym + rem == (13'd80 << ({1'b0, order0} + {1'b0, width0})));
        end
    end

endmodule
