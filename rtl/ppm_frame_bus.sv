// Frame bus pass-through in three register stages.
module ppm_frame_bus (
    input  logic         clk,
    input  logic         fb_rst_n,
    input  logic         test_mode,
    input  logic [127:0] fb_in_data,
    input  logic         fb_in_valid,
    output logic [127:0] fb_out_data,
    output logic         fb_out_valid
);

    logic         west_valid;
    logic         centre_valid;
    logic [127:0] west_data;
    logic [127:0] centre_data;
    logic         west_clk;
    logic         centre_clk;
    logic         east_clk;

    // VALID BITS
    always_ff @(posedge clk or negedge fb_rst_n) begin
        if (!fb_rst_n) begin
            west_valid   <= 1'b0;
            centre_valid <= 1'b0;
            fb_out_valid <= 1'b0;
        end else begin
            west_valid   <= fb_in_valid;
            centre_valid <= west_valid;
            fb_out_valid <= centre_valid;
        end
    end

    // DATA STAGES
    // Each stage is clocked only when its input frame is valid, so the data
    // registers need neither reset nor load mux.
    ppm_clock_gate u_west_gate (
        .clk       (clk),
        .enable    (fb_in_valid),
        .test_mode (test_mode),
        .gated_clk (west_clk)
    );

    ppm_clock_gate u_centre_gate (
        .clk       (clk),
        .enable    (west_valid),
        .test_mode (test_mode),
        .gated_clk (centre_clk)
    );

    ppm_clock_gate u_east_gate (
        .clk       (clk),
        .enable    (centre_valid),
        .test_mode (test_mode),
        .gated_clk (east_clk)
    );

    always_ff @(posedge west_clk) begin
        west_data <= fb_in_data;
    end

    always_ff @(posedge centre_clk) begin
        centre_data <= west_data;
    end

    always_ff @(posedge east_clk) begin
        fb_out_data <= centre_data;
    end

endmodule
