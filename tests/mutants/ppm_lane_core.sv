// Fold and evaluator of one lane, joined as ppm_lane joins them.
module ppm_lane_core (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         run,

    input  logic [47:0]  bin_data,
    input  logic [8:0]   fc,
    input  logic         started,
    input  logic         dwell_start,
    input  logic [3:0]   hyp,
    input  logic [15:0]  dwell_len,
    output logic [3:0]   dwell_hyp,

    output logic         hist_read_enable,
    output logic [7:0]   hist_read_addr,
    input  logic [31:0]  hist_read_data,
    output logic         hist_write_enable,
    output logic [7:0]   hist_write_addr,
    output logic [31:0]  hist_write_data,

    output logic [3:0]   eval_hyp,
    output logic [15:0]  eval_periods,
    output logic         group_marker,
    output logic [31:0]  group_sums,
    output logic [3:0]   group_enable,
    output logic [5:0]   group_word,

    output logic         eval_done,
    output logic [12:0]  guard_energy,
    output logic [15:0]  data_energy,
    output logic [7:0]   eval_phase
);

    logic        eval_start;
    logic [5:0]  eval_first_word;
    logic        eval_word_valid;
    logic [31:0] eval_word;

    ppm_lane_fold u_fold (
        .clk               (clk),
        .rst_n             (rst_n),
        .run               (run),
        .bin_data          (bin_data),
        .fc                (fc),
        .started           (started),
        .dwell_start       (dwell_start),
        .hyp               (hyp),
        .dwell_len         (dwell_len),
        .dwell_hyp         (dwell_hyp),
        .hist_read_enable  (hist_read_enable),
        .hist_read_addr    (hist_read_addr),
        .hist_read_data    (hist_read_data),
        .hist_write_enable (hist_write_enable),
        .hist_write_addr   (hist_write_addr),
        .hist_write_data   (hist_write_data),
        .eval_start        (eval_start),
        .eval_hyp          (eval_hyp),
        .eval_first_word   (eval_first_word),
        .eval_periods      (eval_periods),
        .eval_word_valid   (eval_word_valid),
        .eval_word         (eval_word),
        .group_marker      (group_marker),
        .group_sums        (group_sums),
        .group_enable      (group_enable),
        .group_word        (group_word)
    );

    ppm_lane_eval u_eval (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .start        (eval_start),
        .order        (eval_hyp[3:2]),
        .first_word   (eval_first_word),
        .word_valid   (eval_word_valid),
        .word         (eval_word),
        .done         (eval_done),
        .guard_energy (guard_energy),
        .data_energy  (data_energy),
        .phase        (eval_phase)
    );

endmodule
