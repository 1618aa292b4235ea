// Lane evaluator: sliding guard window over the folded histogram.
module ppm_lane_eval (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        start,
    input  logic [1:0]  order,
    input  logic [5:0]  first_word,
    input  logic        word_valid,
    input  logic [31:0] word,

    output logic        done,
    output logic [12:0] guard_energy,
    output logic [15:0] data_energy,
    output logic [7:0]  phase
);

    // SETTINGS
    logic [1:0] order_q;
    logic [5:0] words;                      // P
    logic [3:0] window_words;               // M/16, the window in words
    logic [7:0] positions;                  // N
    logic [7:0] window;                     // M/4

    assign words        = 6'd5 << order_q;
    assign window_words = 4'd1 << order_q;
    assign positions    = 8'd20 << order_q;
    assign window       = 8'd4 << order_q;

    // STREAM SEQUENCER
    logic        running;
    logic [5:0]  index;
    logic [5:0]  stream_end;
    logic        replay;
    logic        take;
    logic [31:0] first_buffer [8];
    logic [31:0] delay_line   [8];
    logic [2:0]  tap;
    logic [31:0] first_tap;
    logic [31:0] delay_tap;
    logic [31:0] word_v1;
    logic        valid_v1;
    logic        init_v1;
    logic        step_v1;
    logic        sum_v1;
    logic        last_v1;

    assign stream_end = words + 6'(window_words) - 6'd1;
    assign replay     = running & (index >= words);
    assign take       = running & (replay | word_valid);
    assign tap        = 3'(window_words - 4'd1);
    assign first_tap  = first_buffer[tap];
    assign delay_tap  = delay_line[tap];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_q  <= '0;
            running  <= 1'b0;
            index    <= '0;
            word_v1  <= '0;
            valid_v1 <= 1'b0;
            init_v1  <= 1'b0;
            step_v1  <= 1'b0;
            sum_v1   <= 1'b0;
            last_v1  <= 1'b0;
        end else begin
            if (start) begin
                order_q <= order;
                running <= 1'b1;
                index   <= '0;
            end else if (take) begin
                index <= index + 6'd1;
                if (index == stream_end) begin
                    running <= 1'b0;
                end
            end
            valid_v1 <= take;
            init_v1  <= take & (index < 6'(window_words));
            step_v1  <= take & (index >= 6'(window_words));
            sum_v1   <= take & ~replay;
            last_v1  <= take & (index == stream_end);
            word_v1  <= replay ? first_tap : word;
        end
    end

    // The first M/4 positions are kept so that windows can wrap past the end of
    // the stream. The buffer has its own clock gate in place of 256 load
    // multiplexers. The delay line gives the position leaving the window. It
    // shifts every cycle, which is safe because stream words come back to back.
    logic first_shift;
    logic first_clk;

    assign first_shift = (valid_v1 & init_v1) | (take & replay);

    ppm_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (first_shift),
        .test_mode (test_mode),
        .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                first_buffer[k] <= '0;
            end
        end else begin
            first_buffer[0] <= word_v1;
            for (int k = 1; k < 8; k++) begin
                first_buffer[k] <= first_buffer[k-1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                delay_line[k] <= '0;
            end
        end else begin
            delay_line[0] <= word_v1;
            for (int k = 1; k < 8; k++) begin
                delay_line[k] <= delay_line[k-1];
            end
        end
    end

    // DIFFERENCES
    logic signed [8:0] diff_v2 [4];
    logic [9:0]        word_sum_v2;
    logic              init_v2;
    logic              step_v2;
    logic              sum_v2;
    logic              last_v2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                diff_v2[k] <= '0;
            end
            word_sum_v2 <= '0;
            init_v2     <= 1'b0;
            step_v2     <= 1'b0;
            sum_v2      <= 1'b0;
            last_v2     <= 1'b0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                diff_v2[k] <= $signed({1'b0, word_v1[8*k +: 8]}) - $signed({1'b0, delay_tap[8*k +: 8]});
            end
            word_sum_v2 <= 10'(word_v1[7:0]) + 10'(word_v1[15:8]) + 10'(word_v1[23:16]) + 10'(word_v1[31:24]);
            init_v2     <= init_v1;
            step_v2     <= step_v1;
            sum_v2      <= sum_v1;
            last_v2     <= last_v1;
        end
    end

    // PREFIX SUMS AND TOTALS
    logic signed [10:0] prefix_v3 [4];
    logic signed [10:0] pair_low;
    logic [12:0]        guard_run;
    logic [15:0]        total;
    logic               step_v3;
    logic               last_v3;

    assign pair_low = 11'(diff_v2[0]) + 11'(diff_v2[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                prefix_v3[k] <= '0;
            end
            total   <= '0;
            step_v3 <= 1'b0;
            last_v3 <= 1'b0;
        end else begin
            prefix_v3[0] <= 11'(diff_v2[0]);
            prefix_v3[1] <= pair_low;
            prefix_v3[2] <= pair_low + 11'(diff_v2[2]);
            prefix_v3[3] <= pair_low + (11'(diff_v2[2]) + 11'(diff_v2[3]));
            step_v3      <= step_v2;
            last_v3      <= last_v2;
            if (start) begin
                total <= '0;
            end else if (sum_v2) begin
                total <= total + 16'(word_sum_v2);
            end
        end
    end

    // WINDOW SUMS
    // guard_run holds the first window sum after the init words and then the
    // sum of the window that ends the last step.
    logic [12:0] window_v4 [4];
    logic [7:0]  start_v4  [4];
    logic [7:0]  base;
    logic        step_v4;
    logic        last_v4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_run <= '0;
            base      <= '0;
            for (int k = 0; k < 4; k++) begin
                window_v4[k] <= '0;
                start_v4[k]  <= '0;
            end
            step_v4 <= 1'b0;
            last_v4 <= 1'b0;
        end else begin
            step_v4 <= step_v3;
            last_v4 <= last_v3;
            if (start) begin
                guard_run <= '0;
                base      <= {first_word, 2'b00};
            end else if (init_v2) begin
                guard_run <= guard_run + 13'(word_sum_v2);
            end else if (step_v3) begin
                guard_run <= guard_run + 13'(prefix_v3[3]);
                base      <= (base + 8'd4 >= positions) ? base + 8'd4 - positions : base + 8'd4;
            end
            for (int k = 0; k < 4; k++) begin
                window_v4[k] <= guard_run + 13'(prefix_v3[k]);
                start_v4[k]  <= (base + 8'(k + 1) >= positions) ? base + 8'(k + 1) - positions : base + 8'(k + 1);
            end
        end
    end

    // MINIMUM
    function automatic logic below(input logic [12:0] value_a, input logic [7:0] start_a,
                                   input logic [12:0] value_b, input logic [7:0] start_b);
        below = (value_a < value_b) | ((value_a == value_b) & (start_a < start_b));
    endfunction

    logic [12:0] pair_value_v5 [2];
    logic [7:0]  pair_start_v5 [2];
    logic        step_v5;
    logic        last_v5;
    logic [12:0] quad_value_v6;
    logic [7:0]  quad_start_v6;
    logic        step_v6;
    logic        last_v6;
    logic [12:0] min_value;
    logic [7:0]  min_start;
    logic        last_v7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 2; k++) begin
                pair_value_v5[k] <= '0;
                pair_start_v5[k] <= '0;
            end
            step_v5       <= 1'b0;
            last_v5       <= 1'b0;
            quad_value_v6 <= '0;
            quad_start_v6 <= '0;
            step_v6       <= 1'b0;
            last_v6       <= 1'b0;
            min_value     <= '0;
            min_start     <= '0;
            last_v7       <= 1'b0;
        end else begin
            for (int k = 0; k < 2; k++) begin
                if (below(window_v4[2*k+1], start_v4[2*k+1], window_v4[2*k], start_v4[2*k])) begin
                    pair_value_v5[k] <= window_v4[2*k+1];
                    pair_start_v5[k] <= start_v4[2*k+1];
                end else begin
                    pair_value_v5[k] <= window_v4[2*k];
                    pair_start_v5[k] <= start_v4[2*k];
                end
            end
            step_v5 <= step_v4;
            last_v5 <= last_v4;
            if (below(pair_value_v5[1], pair_start_v5[1], pair_value_v5[0], pair_start_v5[0])) begin
                quad_value_v6 <= pair_value_v5[1];
                quad_start_v6 <= pair_start_v5[1];
            end else begin
                quad_value_v6 <= pair_value_v5[0];
                quad_start_v6 <= pair_start_v5[0];
            end
            step_v6 <= step_v5;
            last_v6 <= last_v5;
            if (start) begin
                min_value <= 13'h1FFF;
                min_start <= 8'hFF;
            end else if (step_v6 & below(quad_value_v6, quad_start_v6, min_value, min_start)) begin
                min_value <= quad_value_v6;
                min_start <= quad_start_v6;
            end
            last_v7 <= last_v6;
        end
    end

    // RESULT
    logic [7:0] phase_sum;

    assign phase_sum = min_start + window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done         <= 1'b0;
            guard_energy <= '0;
            data_energy  <= '0;
            phase        <= '0;
        end else begin
            done <= last_v7;
            if (last_v7) begin
                guard_energy <= min_value;
                data_energy  <= total - 16'(min_value);
                phase        <= (phase_sum >= positions) ? phase_sum - positions : phase_sum;
            end
        end
    end

endmodule
