// Fine correlator: symbol decisions, sync-marker match, lock and codeword prediction.
module ppm_correlator (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,
    input  logic            rx_en,
    input  logic            slot_restart,
    input  logic [4:0]      slot_valid,
    input  logic [4:0][7:0] slot_count,
    input  logic [4:0][7:0] slot_number,
    input  logic [4:0][1:0] slot_order,
    input  logic [4:0]      slot_cw,
    input  logic [5:0]      corr_threshold,
    input  logic [1:0]      corr_miss_limit,
    input  logic [47:0]     cw_len,
    input  logic            tmpl_req,
    input  logic            tmpl_we,
    input  logic            tmpl_sel,
    input  logic [7:0]      tmpl_addr,
    input  logic [31:0]     tmpl_wdata,
    output logic            tmpl_done,
    output logic [31:0]     tmpl_rdata,
    output logic            tmpl_refused,
    output logic            sram_rst_n,       // template path reset, also to the register file's request flops
    output logic            locked,
    output logic            lock_drop,
    output logic            lock_lost,
    output logic            cw_valid,
    output logic [12:0]     cw_next
);

    // TEMPLATE SRAM RESET
    // The template SRAMs keep their words across rst_n. sram_rst_n asserts and
    // releases on clk edges. It resets every flop that drives an SRAM's enable,
    // write enable, address or data, and every flop that those sample: the
    // register file's request flops, the pair and peak stages of the decision.
    // A value that rst_n changes between edges E0 and E1 can be taken at E1 by
    // the sampled flops and at E2 by the driving ones; sram_rst_n clears both
    // right after E2, so no such value is at an SRAM input at an edge.
    // The driving flops also read RX_EN, which rst_n clears between edges:
    // the state machine sees a request only while RX_EN is clear (the register
    // file refuses one while it is set, and no write sets it before the access
    // ends), and run_d1 only adds to a gate that run_d2 or the state machine
    // holds open whenever an SRAM is enabled (the assertion below).
    ppm_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_sram_rst_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (sram_rst_n)
    );

    // CLOCK GATE
    // Two extra edges after RX_EN falls let the gated logic clear itself.
    logic run_d1;
    logic run_d2;
    logic gate_en;
    logic gated_clk;

    typedef enum logic [1:0] {
        TMPL_IDLE,
        TMPL_ACCESS,
        TMPL_CAPTURE,
        TMPL_DONE
    } tmpl_state_t;

    tmpl_state_t tmpl_state;

    assign gate_en = rx_en | run_d1 | run_d2 | (tmpl_state != TMPL_IDLE);

    ppm_clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_en),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // TEMPLATE ACCESS FROM THE REGISTER FILE
    logic        tmpl_we_q;
    logic        tmpl_sel_q;
    logic [7:0]  tmpl_addr_q;
    logic [31:0] tmpl_wdata_q;
    logic [31:0] capture0;
    logic [31:0] capture1;

    always_ff @(posedge clk or negedge sram_rst_n) begin
        if (!sram_rst_n) begin
            run_d1 <= 1'b0;
            run_d2 <= 1'b0;
            tmpl_state <= TMPL_IDLE;
            tmpl_we_q <= 1'b0;
            tmpl_sel_q <= 1'b0;
            tmpl_addr_q <= '0;
            tmpl_wdata_q <= '0;
        end else begin
            run_d1 <= rx_en;
            run_d2 <= run_d1;
            case (tmpl_state)
                TMPL_IDLE: begin
                    if (tmpl_req && !rx_en) begin
                        tmpl_state <= TMPL_ACCESS;
                        tmpl_we_q <= tmpl_we;
                        tmpl_sel_q <= tmpl_sel;
                        tmpl_addr_q <= tmpl_addr;
                        tmpl_wdata_q <= tmpl_wdata;
                    end
                end
                TMPL_ACCESS: begin
                    tmpl_state <= TMPL_CAPTURE;
                end
                TMPL_CAPTURE: begin
                    tmpl_state <= TMPL_DONE;
                end
                default: begin
                    tmpl_state <= TMPL_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_done <= 1'b0;
            tmpl_refused <= 1'b0;
            tmpl_rdata <= '0;
        end else begin
            tmpl_done <= 1'b0;
            tmpl_refused <= 1'b0;
            if (tmpl_state == TMPL_IDLE && tmpl_req && rx_en) begin
                tmpl_done <= 1'b1;
                tmpl_refused <= 1'b1;
                tmpl_rdata <= '0;
            end else if (tmpl_state == TMPL_DONE) begin
                tmpl_done <= 1'b1;
                if (tmpl_we_q) begin
                    tmpl_rdata <= '0;
                end else if (tmpl_sel_q) begin
                    tmpl_rdata <= capture1;
                end else begin
                    tmpl_rdata <= capture0;
                end
            end
        end
    end

    // LANES
    logic            run;
    logic            clear;
    logic [4:0]      data_lane;
    logic [4:0]      last_lane;
    logic [4:0]      start_lane;
    logic            symbol_start;
    logic            symbol_end;
    logic            cw_start;
    logic [1:0]      lane_order;

    assign run = rx_en;
    assign clear = ~run | slot_restart;

    always_comb begin
        symbol_start = 1'b0;
        symbol_end = 1'b0;
        cw_start = 1'b0;
        lane_order = slot_order[4];
        for (int l = 4; l >= 0; l--) begin
            logic [7:0] data_slots;
            data_slots = 8'd16 << slot_order[l];
            data_lane[l] = slot_valid[l] & (slot_number[l] < data_slots);
            last_lane[l] = slot_valid[l] & (slot_number[l] == data_slots - 8'd1);
            start_lane[l] = slot_valid[l] & (slot_number[l] == 8'd0);
            symbol_start = symbol_start | start_lane[l];
            symbol_end = symbol_end | last_lane[l];
            cw_start = cw_start | (start_lane[l] & slot_cw[l]);
            if (data_lane[l]) begin
                lane_order = slot_order[l];
            end
        end
    end

    // PEAK, FIRST HALF
    // Lanes arrive in slot order, so a later lane wins only when strictly larger.
    logic [12:0] seq;
    logic [2:0]  pair_valid;
    logic [2:0][7:0] pair_count;
    logic [2:0][6:0] pair_slot;
    logic        pair_end;
    logic [1:0]  pair_order;
    logic        pair_clear;

    function automatic logic later_wins(input logic first_valid, input logic [7:0] first_count,
                                        input logic second_valid, input logic [7:0] second_count);
        return second_valid & (~first_valid | (second_count > first_count));
    endfunction

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq <= '0;
        end else begin
            seq <= (slot_restart ? 13'd0 : seq) + {12'd0, symbol_start};
        end
    end

    // The decision's enable and address come from these (TEMPLATE SRAM RESET).
    always_ff @(posedge gated_clk or negedge sram_rst_n) begin
        if (!sram_rst_n) begin
            pair_valid <= '0;
            pair_count <= '0;
            pair_slot <= '0;
            pair_end <= 1'b0;
            pair_order <= '0;
            pair_clear <= 1'b0;
        end else begin
            pair_clear <= clear;
            pair_end <= symbol_end & run;
            pair_order <= lane_order;
            if (later_wins(data_lane[0], slot_count[0], data_lane[1], slot_count[1])) begin
                pair_count[0] <= slot_count[1];
                pair_slot[0] <= slot_number[1][6:0];
            end else begin
                pair_count[0] <= slot_count[0];
                pair_slot[0] <= slot_number[0][6:0];
            end
            if (later_wins(data_lane[2], slot_count[2], data_lane[3], slot_count[3])) begin
                pair_count[1] <= slot_count[3];
                pair_slot[1] <= slot_number[3][6:0];
            end else begin
                pair_count[1] <= slot_count[2];
                pair_slot[1] <= slot_number[2][6:0];
            end
            pair_count[2] <= slot_count[4];
            pair_slot[2] <= slot_number[4][6:0];
            pair_valid[0] <= (data_lane[0] | data_lane[1]) & run;
            pair_valid[1] <= (data_lane[2] | data_lane[3]) & run;
            pair_valid[2] <= data_lane[4] & run;
        end
    end

    // PEAK, SECOND HALF
    logic [7:0]  cycle_count;
    logic [6:0]  cycle_slot;
    logic        cycle_valid;
    logic [7:0]  peak_count;
    logic [6:0]  peak_slot;
    logic        peak_valid;
    logic [12:0] pair_seq;
    logic        pair_decide;
    logic        decide_valid;
    logic [6:0]  decide_value;
    logic [1:0]  decide_order;
    logic [12:0] decide_seq;

    always_comb begin
        cycle_count = pair_count[0];
        cycle_slot = pair_slot[0];
        cycle_valid = pair_valid[0];
        if (later_wins(cycle_valid, cycle_count, pair_valid[1], pair_count[1])) begin
            cycle_count = pair_count[1];
            cycle_slot = pair_slot[1];
        end
        cycle_valid = cycle_valid | pair_valid[1];
        if (later_wins(cycle_valid, cycle_count, pair_valid[2], pair_count[2])) begin
            cycle_count = pair_count[2];
            cycle_slot = pair_slot[2];
        end
        cycle_valid = cycle_valid | pair_valid[2];
    end

    // The template lookup's enable and address come from these three.
    always_ff @(posedge gated_clk or negedge sram_rst_n) begin
        if (!sram_rst_n) begin
            decide_valid <= 1'b0;
            decide_value <= '0;
            decide_order <= '0;
        end else begin
            // pair_end holds run of the edge before; once RX_EN has fallen the lookup
            // is made, and read_valid drops its word.
            decide_valid <= pair_end & pair_decide & ~pair_clear;
            decide_order <= pair_order;
            // Slots before a restart count as zero, so the peak starts at slot 0 with 0.
            if (later_wins(peak_valid | pair_clear, pair_clear ? 8'd0 : peak_count, cycle_valid, cycle_count)) begin
                decide_value <= cycle_slot;
            end else begin
                decide_value <= pair_clear ? 7'd0 : peak_slot;
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_seq <= '0;
            decide_seq <= '0;
        end else begin
            pair_seq <= (slot_restart ? 13'd0 : seq) + {12'd0, symbol_start};
            decide_seq <= pair_seq;
        end
    end

    always_ff @(posedge gated_clk or negedge sram_rst_n) begin
        if (!sram_rst_n) begin
            pair_decide <= 1'b0;
            peak_count <= '0;
            peak_slot <= '0;
            peak_valid <= 1'b0;
        end else begin
            pair_decide <= symbol_end;
            if (pair_end) begin
                peak_valid <= 1'b0;
            end else if (pair_clear) begin
                peak_valid <= 1'b1;
                peak_count <= '0;
                peak_slot <= '0;
                if (later_wins(1'b1, 8'd0, cycle_valid, cycle_count)) begin
                    peak_count <= cycle_count;
                    peak_slot <= cycle_slot;
                end
            end else if (later_wins(peak_valid, peak_count, cycle_valid, cycle_count)) begin
                peak_valid <= 1'b1;
                peak_count <= cycle_count;
                peak_slot <= cycle_slot;
            end
        end
    end

    // TEMPLATE LOOKUP
    logic        lookup;
    logic [1:0]  sram_enable;
    logic        sram_write;
    logic [7:0]  sram_addr;
    logic [31:0] sram_wdata;
    logic [31:0] read_data0;
    logic [31:0] read_data1;

    assign lookup = decide_valid & (tmpl_state != TMPL_ACCESS);

    always_comb begin
        sram_write = 1'b0;
        sram_addr = {decide_order[0], decide_value};
        sram_wdata = tmpl_wdata_q;
        sram_enable[0] = lookup & ~decide_order[1];
        sram_enable[1] = lookup & decide_order[1];
        if (tmpl_state == TMPL_ACCESS) begin
            sram_write = tmpl_we_q;
            sram_addr = tmpl_addr_q;
            sram_enable[0] = ~tmpl_sel_q;
            sram_enable[1] = tmpl_sel_q;
        end
    end

    // An SRAM is enabled only while flops that change at clk edges hold the
    // gate open, so RX_EN cleared by rst_n between edges cannot cut its clock.
    // Judged in every cycle in which neither reset is asserted.
    always_ff @(posedge clk) begin
        if (rst_n & sram_rst_n & ~test_mode) begin
            assert (~|sram_enable | run_d1 | run_d2 | (tmpl_state != TMPL_IDLE));
        end
    end

    ppm_sram_1p u_tmpl0 (
        .clk          (gated_clk),
        .enable       (sram_enable[0]),
        .write_enable (sram_write),
        .addr         (sram_addr),
        .write_data   (sram_wdata),
        .read_data    (read_data0)
    );

    ppm_sram_1p u_tmpl1 (
        .clk          (gated_clk),
        .enable       (sram_enable[1]),
        .write_enable (sram_write),
        .addr         (sram_addr),
        .write_data   (sram_wdata),
        .read_data    (read_data1)
    );

    logic        read_valid;
    logic        read_sel;
    logic [1:0]  read_order;
    logic [12:0] read_seq;
    logic        mask_valid;
    logic        mask_sel;
    logic [1:0]  mask_order;
    logic [12:0] mask_seq;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_sel <= 1'b0;
            read_order <= '0;
            read_seq <= '0;
            capture0 <= '0;
            capture1 <= '0;
            mask_valid <= 1'b0;
            mask_sel <= 1'b0;
            mask_order <= '0;
            mask_seq <= '0;
        end else begin
            read_valid <= lookup & run & ~slot_restart;
            read_sel <= decide_order[1];
            read_order <= decide_order;
            read_seq <= decide_seq;
            capture0 <= read_data0;
            capture1 <= read_data1;
            mask_valid <= read_valid & run & ~slot_restart;
            mask_sel <= read_sel;
            mask_order <= read_order;
            mask_seq <= read_seq;
        end
    end

    // MATCH COUNTERS AND LOCK
    logic [31:0]      mask;
    logic [31:0][5:0] match;
    logic             hit_if_set;
    logic             hit_if_clear;
    logic             marker_hit;
    logic [1:0]       misses;
    logic [12:0]      cw_check;        // symbol count of symbol 31 of the codeword
    logic [11:0]      lock_len;
    logic [11:0]      tag_len;
    logic [1:0]       tag_order;
    logic             check_due;
    logic [2:0]       flush_count;     // decisions framed before a clear
    logic             mask_use;

    assign mask = mask_sel ? capture1 : capture0;
    // Both outcomes of the match count come from registers, so the mask bit only picks one.
    assign hit_if_set = (match[30] + 6'd1 >= corr_threshold);
    assign hit_if_clear = (match[30] >= corr_threshold);
    assign marker_hit = mask[31] ? hit_if_set : hit_if_clear;
    assign check_due = (mask_seq == cw_check);
    assign mask_use = mask_valid & (flush_count == 3'd0);

    // High in the cycle before lock falls, so that the metric unit can drop what follows symbol 31.
    assign lock_drop = ~clear & mask_use & locked & check_due & ~marker_hit & (misses >= corr_miss_limit);

    // A lock loss as the register file counts it, one cycle after lock fell, on the free clock as the
    // register file is.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_lost <= 1'b0;
        end else begin
            lock_lost <= lock_drop;
        end
    end

    function automatic logic [11:0] codeword_length(input logic [47:0] table_in, input logic [1:0] order);
        logic [11:0] length;
        length = table_in[12 * order +: 12];
        return (length < 12'd64) ? 12'd64 : length;
    endfunction

    always_comb begin
        tag_order = slot_order[0];
        for (int l = 4; l >= 0; l--) begin
            if (start_lane[l]) begin
                tag_order = slot_order[l];
            end
        end
    end

    assign lock_len = codeword_length(cw_len, mask_order);
    assign tag_len = codeword_length(cw_len, tag_order);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            match <= '0;
            misses <= '0;
            locked <= 1'b0;
            cw_valid <= 1'b0;
            cw_next <= '0;
            cw_check <= '0;
            flush_count <= '0;
        end else if (clear) begin
            flush_count <= 3'd5;
            match <= '0;
            misses <= '0;
            locked <= 1'b0;
            cw_valid <= 1'b0;
        end else begin
            if (flush_count != 3'd0) begin
                flush_count <= flush_count - 3'd1;
            end
            if (mask_use) begin
                match[0] <= {5'd0, mask[0]};
                for (int j = 1; j < 32; j++) begin
                    match[j] <= match[j - 1] + {5'd0, mask[j]};
                end
            end
            // A tagged slot 0 opens the codeword the slot former was told of.
            if (cw_start && locked) begin
                cw_check <= seq + 13'd32;
                cw_next <= seq + 13'd1 + {1'b0, tag_len};
            end
            if (mask_use && !locked && marker_hit) begin
                locked <= 1'b1;
                cw_valid <= 1'b1;
                misses <= '0;
                cw_check <= mask_seq;
                cw_next <= mask_seq - 13'd31 + {1'b0, lock_len};
            end
            if (mask_use && locked && check_due) begin
                if (marker_hit) begin
                    misses <= '0;
                end else if (misses >= corr_miss_limit) begin
                    locked <= 1'b0;
                    cw_valid <= 1'b0;
                end else begin
                    misses <= misses + 2'd1;
                end
            end
        end
    end

endmodule
