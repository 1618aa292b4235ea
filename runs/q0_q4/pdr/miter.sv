module miter (
    input         clk,
    input         rst_n_in,
    input         run,
    input  [47:0] bin_data,
    input  [8:0]  fc,
    input         started,
    input         dwell_start,
    input  [3:0]  hyp,
    input  [15:0] dwell_len,
    input  [31:0] hist_read_data
);
    reg init = 1'b1;
    always @(posedge clk) init <= 1'b0;
    wire rst_n = rst_n_in & !init;

    wire [3:0] g_dwell_hyp, c_dwell_hyp, g_eval_hyp, c_eval_hyp, g_group_enable, c_group_enable;
    wire g_hre, c_hre, g_hwe, c_hwe, g_marker, c_marker, g_done, c_done;
    wire [7:0] g_hra, c_hra, g_hwa, c_hwa, g_phase, c_phase;
    wire [31:0] g_hwd, c_hwd, g_sums, c_sums;
    wire [15:0] g_periods, c_periods, g_data, c_data;
    wire [5:0] g_word, c_word;
    wire [12:0] g_guard, c_guard;

    gold_core g (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .run(run), .bin_data(bin_data), .fc(fc),
        .started(started), .dwell_start(dwell_start), .hyp(hyp), .dwell_len(dwell_len), .dwell_hyp(g_dwell_hyp),
        .hist_read_enable(g_hre), .hist_read_addr(g_hra), .hist_read_data(hist_read_data),
        .hist_write_enable(g_hwe), .hist_write_addr(g_hwa), .hist_write_data(g_hwd),
        .eval_hyp(g_eval_hyp), .eval_periods(g_periods), .group_marker(g_marker), .group_sums(g_sums),
        .group_enable(g_group_enable), .group_word(g_word), .eval_done(g_done), .guard_energy(g_guard),
        .data_energy(g_data), .eval_phase(g_phase));

    cand_core c (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .run(run), .bin_data(bin_data), .fc(fc),
        .started(started), .dwell_start(dwell_start), .hyp(hyp), .dwell_len(dwell_len), .dwell_hyp(c_dwell_hyp),
        .hist_read_enable(c_hre), .hist_read_addr(c_hra), .hist_read_data(hist_read_data),
        .hist_write_enable(c_hwe), .hist_write_addr(c_hwa), .hist_write_data(c_hwd),
        .eval_hyp(c_eval_hyp), .eval_periods(c_periods), .group_marker(c_marker), .group_sums(c_sums),
        .group_enable(c_group_enable), .group_word(c_word), .eval_done(c_done), .guard_energy(c_guard),
        .data_energy(c_data), .eval_phase(c_phase));

    always @* begin
        if (!init) begin
            assert ({g_dwell_hyp, g_eval_hyp, g_group_enable, g_hre, g_hwe, g_marker, g_done, g_hra, g_hwa, g_phase,
                     g_hwd, g_sums, g_periods, g_data, g_word, g_guard}
                 == {c_dwell_hyp, c_eval_hyp, c_group_enable, c_hre, c_hwe, c_marker, c_done, c_hra, c_hwa, c_phase,
                     c_hwd, c_sums, c_periods, c_data, c_word, c_guard});
        end
    end
endmodule
