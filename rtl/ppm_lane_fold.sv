// Lane fold: slot sums and the histogram read-modify-write.
module ppm_lane_fold (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,

    // BIN BROADCAST
    input  logic [47:0] bin_data,
    input  logic [8:0]  fc,
    input  logic        started,

    // DWELL CONTROL
    input  logic        dwell_start,
    input  logic [3:0]  hyp,
    input  logic [15:0] dwell_len,
    output logic [3:0]  dwell_hyp,          // hypothesis of the dwell being folded

    // HISTOGRAM SRAM
    output logic        hist_read_enable,
    output logic [7:0]  hist_read_addr,
    input  logic [31:0] hist_read_data,
    output logic        hist_write_enable,
    output logic [7:0]  hist_write_addr,
    output logic [31:0] hist_write_data,

    // EVALUATION
    output logic        eval_start,         // previous dwell complete, its half is read next
    output logic [3:0]  eval_hyp,
    output logic [5:0]  eval_first_word,
    output logic [15:0] eval_periods,
    output logic        eval_word_valid,
    output logic [31:0] eval_word,

    // SLOT GROUPS
    output logic        group_marker,       // first cycle of a dwell
    output logic [31:0] group_sums,
    output logic [3:0]  group_enable,
    output logic [5:0]  group_word
);

    // INPUT REGISTER
    logic        start_in;
    logic        start_q;
    logic [47:0] bin_data_q;
    logic [2:0]  block_q;
    logic [3:0]  hyp_q;
    logic [3:0]  prev_hyp_q;
    logic [15:0] dwell_q;
    logic [15:0] dwell_floor;

    assign start_in    = dwell_start & started;
    assign dwell_floor = (dwell_len[15:9] == 7'd0) ? 16'd512 : {dwell_len[15:6], 6'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q    <= 1'b0;
            bin_data_q <= '0;
            block_q    <= '0;
            hyp_q      <= '0;
            prev_hyp_q <= '0;
            dwell_q    <= '0;
        end else begin
            start_q    <= start_in;
            bin_data_q <= bin_data;
            block_q    <= fc[8:6];
            if (start_in) begin
                hyp_q      <= hyp;
                prev_hyp_q <= hyp_q;
                dwell_q    <= dwell_floor;
            end
        end
    end

    assign dwell_hyp = hyp_q;

    // HYPOTHESIS GEOMETRY
    logic [1:0] order;
    logic [1:0] width;
    logic [2:0] shift;
    logic [5:0] words;                      // P
    logic [8:0] period;                     // T in cycles
    logic [2:0] sub_last;

    assign order    = hyp_q[3:2];
    assign width    = hyp_q[1:0];
    assign shift    = {1'b0, order} + {1'b0, width};
    assign words    = 6'd5 << order;
    assign period   = 9'd5 << shift;
    assign sub_last = 3'((4'd1 << width) - 4'd1);

    // Word of the period at a dwell start. Dwells start on fc mod 64 = 0, and
    // 2^4 = 1 mod 5, so (64m mod 5*2^k) >> w reduces to a small table.
    function automatic logic [5:0] start_word(input logic [2:0] block, input logic [1:0] ord, input logic [2:0] k);
        logic [2:0] factor;
        logic [4:0] product;
        logic [2:0] residue;
        case (k)
            3'd0:    factor = 3'd4;
            3'd1:    factor = 3'd2;
            3'd2:    factor = 3'd1;
            3'd3:    factor = 3'd3;
            3'd4:    factor = 3'd4;
            3'd5:    factor = 3'd2;
            default: factor = 3'd1;
        endcase
        product = 5'(block) * 5'(factor);
        residue = 3'(product % 5'd5);
        start_word = 6'(residue) << ord;
    endfunction

    // SLOT SUMS
    logic [4:0] quad_sum [4];
    logic [4:0] quad_e1  [4];
    logic [5:0] pair_e1  [2];
    logic [6:0] cycle_e1;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            quad_sum[k] = 5'(bin_data_q[12*k +: 3]) + 5'(bin_data_q[12*k+3 +: 3]) + 5'(bin_data_q[12*k+6 +: 3]) + 5'(bin_data_q[12*k+9 +: 3]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                quad_e1[k] <= '0;
            end
            pair_e1[0] <= '0;
            pair_e1[1] <= '0;
            cycle_e1   <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                quad_e1[k] <= quad_sum[k];
            end
            pair_e1[0] <= 6'(quad_sum[0]) + 6'(quad_sum[1]);
            pair_e1[1] <= 6'(quad_sum[2]) + 6'(quad_sum[3]);
            cycle_e1   <= 7'(quad_sum[0]) + 7'(quad_sum[1]) + 7'(quad_sum[2]) + 7'(quad_sum[3]);
        end
    end

    // POSITION COUNTERS
    logic [5:0]  word;
    logic [2:0]  sub;
    logic [1:0]  width_e1;
    logic [2:0]  sub_last_e1;
    logic [5:0]  first_word;
    logic [15:0] remaining;                 // dwell cycles after this one
    logic        dwelling;
    logic        in_dwell;                  // cycle lies within the dwell length
    logic        fold_on;
    logic        first_period;
    logic        marker;
    logic        half;
    logic        eval_go;
    logic [5:0]  eval_words;
    logic [5:0]  next_word;
    logic [5:0]  new_first;
    logic        dwell_complete;
    logic        eval_fits;
    logic [15:0] periods_done;

    assign next_word      = (word == words - 6'd1) ? 6'd0 : word + 6'd1;
    assign new_first      = start_word(block_q, order, shift);
    assign dwell_complete = dwelling & (remaining == 16'd0);

    // The old half is read during period 0 of the new dwell, so a new
    // hypothesis with a period shorter than the old P skips the evaluation.
    assign eval_fits = (period >= (9'd5 << prev_hyp_q[3:2]));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word            <= '0;
            sub             <= '0;
            width_e1        <= '0;
            sub_last_e1     <= '0;
            first_word      <= '0;
            remaining       <= '0;
            dwelling        <= 1'b0;
            in_dwell          <= 1'b0;
            fold_on         <= 1'b0;
            first_period    <= 1'b0;
            marker          <= 1'b0;
            half            <= 1'b0;
            eval_go         <= 1'b0;
            eval_words      <= '0;
            eval_hyp        <= '0;
            eval_first_word <= '0;
            eval_periods    <= '0;
        end else begin
            width_e1    <= width;
            sub_last_e1 <= sub_last;
            marker      <= start_q;
            eval_go     <= start_q & dwell_complete & eval_fits;
            if (start_q) begin
                word         <= new_first;
                sub          <= 3'd0;
                first_word   <= new_first;
                remaining    <= dwell_q - 16'd1;
                dwelling     <= 1'b1;
                in_dwell       <= 1'b1;
                fold_on      <= 1'b1;
                first_period <= 1'b1;
                half         <= ~half;
                if (dwell_complete & eval_fits) begin
                    eval_words      <= 6'd5 << prev_hyp_q[3:2];
                    eval_hyp        <= prev_hyp_q;
                    eval_first_word <= first_word;
                    eval_periods    <= periods_done;
                end
            end else begin
                if (remaining != 16'd0) begin
                    remaining <= remaining - 16'd1;
                end else begin
                    in_dwell <= 1'b0;
                end
                if (sub == sub_last) begin
                    sub  <= 3'd0;
                    word <= next_word;
                    if (next_word == first_word) begin
                        first_period <= 1'b0;
                        fold_on      <= fold_on & (remaining >= 16'(period));
                    end
                end else begin
                    sub <= sub + 3'd1;
                end
            end
        end
    end

    assign eval_start = eval_go;

    // WORD ACCUMULATOR
    logic [7:0]  acc [4];
    logic [3:0]  group_mask;
    logic [5:0]  word_e2;
    logic        marker_e2;

    always_comb begin
        case (width_e1)
            2'd0:    group_mask = 4'b1111;
            2'd1:    group_mask = sub[0] ? 4'b1100 : 4'b0011;
            2'd2:    group_mask = 4'b0001 << sub[1:0];
            default: group_mask = sub[0] ? (4'b0001 << sub[2:1]) : 4'b0000;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                acc[k] <= '0;
            end
            group_enable <= '0;
            word_e2      <= '0;
            marker_e2    <= 1'b0;
        end else begin
            group_enable <= in_dwell ? group_mask : 4'b0000;
            word_e2      <= word;
            marker_e2    <= marker;
            for (int k = 0; k < 4; k++) begin
                case (width_e1)
                    2'd0: begin
                        acc[k] <= 8'(quad_e1[k]);
                    end
                    2'd1: begin
                        if (sub[0] == k[1]) begin
                            acc[k] <= 8'(pair_e1[k % 2]);
                        end
                    end
                    2'd2: begin
                        if (sub[1:0] == k[1:0]) begin
                            acc[k] <= 8'(cycle_e1);
                        end
                    end
                    default: begin
                        if (sub[2:1] == k[1:0]) begin
                            acc[k] <= sub[0] ? acc[k] + 8'(cycle_e1) : 8'(cycle_e1);
                        end
                    end
                endcase
            end
        end
    end

    assign group_sums   = {acc[3], acc[2], acc[1], acc[0]};
    assign group_word   = word_e2;
    assign group_marker = marker_e2;

    // READ ISSUE
    logic        word_end;
    logic        stopped;
    logic        read_enable;
    logic [7:0]  read_addr;
    logic [5:0]  eval_left;
    logic [5:0]  eval_ptr;
    logic [5:0]  eval_last;
    logic        entry_e2;
    logic        first_e2;
    logic        pstart_e2;
    logic        dfirst_e2;
    logic        eval_e2;
    logic [7:0]  addr_e2;

    assign word_end  = (sub == sub_last_e1);
    assign eval_last = eval_words - 6'd1;

    // Evaluation reads take port A in cycles 0 to P-1 of a dwell, while period 0
    // folds without reading.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_addr   <= '0;
            eval_left   <= '0;
            eval_ptr    <= '0;
            entry_e2    <= 1'b0;
            first_e2    <= 1'b0;
            pstart_e2   <= 1'b0;
            dfirst_e2   <= 1'b0;
            eval_e2     <= 1'b0;
            addr_e2     <= '0;
        end else begin
            addr_e2   <= {half, 1'b0, word};
            entry_e2  <= word_end & fold_on;
            first_e2  <= first_period;
            pstart_e2 <= (word == first_word);
            dfirst_e2 <= first_period & (word == first_word);
            if (eval_go) begin
                read_enable <= 1'b1;
                read_addr   <= {~half, 1'b0, eval_first_word};
                eval_ptr    <= (eval_first_word == eval_last) ? 6'd0 : eval_first_word + 6'd1;
                eval_left   <= eval_last;
                eval_e2     <= 1'b1;
            end else if (eval_left != 6'd0) begin
                read_enable <= 1'b1;
                read_addr   <= {~half, 1'b0, eval_ptr};
                eval_ptr    <= (eval_ptr == eval_last) ? 6'd0 : eval_ptr + 6'd1;
                eval_left   <= eval_left - 6'd1;
                eval_e2     <= 1'b1;
            end else begin
                read_enable <= word_end & fold_on & ~first_period & ~stopped;
                read_addr   <= {half, 1'b0, word};
                eval_e2     <= 1'b0;
            end
        end
    end

    assign hist_read_enable = read_enable & run;
    assign hist_read_addr   = read_addr;

    // RMW PIPELINE
    logic [31:0] acc_e3;
    logic [31:0] acc_e4;
    logic [7:0]  addr_e3;
    logic [7:0]  addr_e4;
    logic        entry_e3;
    logic        entry_e4;
    logic        first_e3;
    logic        first_e4;
    logic        pstart_e3;
    logic        pstart_e4;
    logic        dfirst_e3;
    logic        dfirst_e4;
    logic        eval_e3;
    logic        eval_e4;
    logic [31:0] read_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_e3    <= '0;
            acc_e4    <= '0;
            addr_e3   <= '0;
            addr_e4   <= '0;
            entry_e3  <= 1'b0;
            entry_e4  <= 1'b0;
            first_e3  <= 1'b0;
            first_e4  <= 1'b0;
            pstart_e3 <= 1'b0;
            pstart_e4 <= 1'b0;
            dfirst_e3 <= 1'b0;
            dfirst_e4 <= 1'b0;
            eval_e3   <= 1'b0;
            eval_e4   <= 1'b0;
            read_q    <= '0;
        end else begin
            acc_e3    <= group_sums;
            acc_e4    <= acc_e3;
            addr_e3   <= addr_e2;
            addr_e4   <= addr_e3;
            entry_e3  <= entry_e2;
            entry_e4  <= entry_e3;
            first_e3  <= first_e2;
            first_e4  <= first_e3;
            pstart_e3 <= pstart_e2;
            pstart_e4 <= pstart_e3;
            dfirst_e3 <= dfirst_e2;
            dfirst_e4 <= dfirst_e3;
            eval_e3   <= eval_e2;
            eval_e4   <= eval_e3;
            read_q    <= hist_read_data;
        end
    end

    assign eval_word_valid = eval_e4;
    assign eval_word       = read_q;

    // SATURATING WRITE
    logic [31:0] sum_word;
    logic        write_enable;
    logic [7:0]  write_addr;
    logic [31:0] write_data;
    logic        written_full;
    logic        saturated;
    logic        stop_now;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [8:0] total;
            total = 9'(read_q[8*k +: 8]) + 9'(acc_e4[8*k +: 8]);
            sum_word[8*k +: 8] = total[8] ? 8'hFF : total[7:0];
        end
    end

    assign written_full = write_enable & ((write_data[7:0] == 8'hFF) | (write_data[15:8] == 8'hFF) |
                                          (write_data[23:16] == 8'hFF) | (write_data[31:24] == 8'hFF));

    // A period that starts after a 255 was written is not folded.
    assign stop_now = stopped | (pstart_e4 & (saturated | written_full));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_addr   <= '0;
            write_data   <= '0;
            stopped      <= 1'b0;
            saturated    <= 1'b0;
            periods_done <= '0;
        end else begin
            write_addr <= addr_e4;
            write_data <= first_e4 ? acc_e4 : sum_word;
            if (entry_e4 & dfirst_e4) begin
                write_enable <= 1'b1;
                stopped      <= 1'b0;
                saturated    <= 1'b0;
                periods_done <= 16'd1;
            end else begin
                write_enable <= entry_e4 & ~stop_now;
                saturated    <= saturated | written_full;
                if (entry_e4 & stop_now) begin
                    stopped <= 1'b1;
                end
                if (entry_e4 & pstart_e4 & ~stop_now) begin
                    periods_done <= periods_done + 16'd1;
                end
            end
        end
    end

    assign hist_write_enable = write_enable & run;
    assign hist_write_addr   = write_addr;
    assign hist_write_data   = write_data;

    // PORT CHECK
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(hist_read_enable && hist_write_enable && (hist_read_addr == hist_write_addr)));
            assert (!(dwell_start && started && (fc[5:0] != 6'd0)));
        end
    end

endmodule
