// Bin input register, frame counter and broadcast to the lanes.
module ppm_bin_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [47:0] fe_bins,
    input  logic        fe_valid,
    output logic [47:0] trk_bins,
    output logic [8:0]  trk_fc,
    output logic        trk_started,
    output logic [47:0] lane_bins,
    output logic [8:0]  lane_fc,
    output logic        lane_started,
    output logic [31:0] fe_gaps
);

    localparam logic [8:0] FRAME_LAST = 9'd319;

    logic        valid_q;
    logic [47:0] mid_bins;
    logic [8:0]  mid_fc;
    logic        mid_started;

    // STAGE 1 AT THE PINS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_bins <= '0;
            valid_q  <= 1'b0;
        end else begin
            trk_bins <= fe_valid ? fe_bins : '0;
            valid_q  <= fe_valid;
        end
    end

    // Frame counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trk_started <= 1'b0;
            trk_fc      <= '0;
        end else if (!trk_started) begin
            trk_started <= fe_valid;
            trk_fc      <= '0;
        end else if (trk_fc == FRAME_LAST) begin
            trk_fc <= '0;
        end else begin
            trk_fc <= trk_fc + 9'd1;
        end
    end

    // Gap counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_gaps <= '0;
        end else if (trk_started && !valid_q && fe_gaps != '1) begin
            fe_gaps <= fe_gaps + 32'd1;
        end
    end

    // STAGES 2 AND 3 TO THE LANES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mid_bins     <= '0;
            mid_fc       <= '0;
            mid_started  <= 1'b0;
            lane_bins    <= '0;
            lane_fc      <= '0;
            lane_started <= 1'b0;
        end else begin
            mid_bins     <= trk_bins;
            mid_fc       <= trk_fc;
            mid_started  <= trk_started;
            lane_bins    <= mid_bins;
            lane_fc      <= mid_fc;
            lane_started <= mid_started;
        end
    end

endmodule
