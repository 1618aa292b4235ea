// One hypothesis lane as the top level builds it: clock gate, lane logic and histogram SRAM.
module ppm_lane_slice (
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

    output logic [1:0]   header_order,
    input  logic [111:0] header_symbols,
    output logic [63:0]  result,
    output logic         result_valid
);

    logic        lane_clk;
    logic        hist_read_enable;
    logic [7:0]  hist_read_addr;
    logic [31:0] hist_read_data;
    logic        hist_write_enable;
    logic [7:0]  hist_write_addr;
    logic [31:0] hist_write_data;

    ppm_clock_gate u_gate (
        .clk       (clk),
        .enable    (run),
        .test_mode (test_mode),
        .gated_clk (lane_clk)
    );

    ppm_lane u_logic (
        .clk               (lane_clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .hist_read_enable  (hist_read_enable),
        .hist_read_addr    (hist_read_addr),
        .hist_read_data    (hist_read_data),
        .hist_write_enable (hist_write_enable),
        .hist_write_addr   (hist_write_addr),
        .hist_write_data   (hist_write_data),
        .bin_data          (bin_data),
        .fc                (fc),
        .started           (started),
        .run               (run),
        .dwell_start       (dwell_start),
        .hyp               (hyp),
        .dwell_len         (dwell_len),
        .header_order      (header_order),
        .header_symbols    (header_symbols),
        .result            (result),
        .result_valid      (result_valid)
    );

    ppm_sram_2p u_hist (
        .clk          (lane_clk),
        .read_enable  (hist_read_enable),
        .read_addr    (hist_read_addr),
        .read_data    (hist_read_data),
        .write_enable (hist_write_enable),
        .write_addr   (hist_write_addr),
        .write_data   (hist_write_data)
    );

endmodule
