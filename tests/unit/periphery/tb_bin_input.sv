// Unit testbench of the bin input: zeroing, frame counter, broadcast and gap count.
`timescale 1ns/1ps
module tb_bin_input;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [47:0] fe_bins = '0;
    logic        fe_valid = 1'b0;
    logic [47:0] trk_bins;
    logic [8:0]  trk_fc;
    logic        trk_started;
    logic [47:0] lane_bins;
    logic [8:0]  lane_fc;
    logic        lane_started;
    logic [31:0] fe_gaps;

    int          errors = 0;
    int          cycles_checked = 0;
    logic        check_gaps = 1'b1;

    always #3.333 clk = ~clk;

    ppm_bin_input dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .fe_bins      (fe_bins),
        .fe_valid     (fe_valid),
        .trk_bins     (trk_bins),
        .trk_fc       (trk_fc),
        .trk_started  (trk_started),
        .lane_bins    (lane_bins),
        .lane_fc      (lane_fc),
        .lane_started (lane_started),
        .fe_gaps      (fe_gaps)
    );

    // REFERENCE
    // Input cycle i counts from the first cycle with fe_valid high after reset.
    longint      input_cycle = -1;
    logic [47:0] exp_bins [3];
    logic [8:0]  exp_fc [3];
    logic        exp_started [3];
    longint      exp_gaps = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_cycle = -1;
            exp_gaps    = 0;
            for (int s = 0; s < 3; s++) begin
                exp_bins[s]    = '0;
                exp_fc[s]      = '0;
                exp_started[s] = 1'b0;
            end
        end else begin
            if (exp_started[0] && !last_valid) begin
                exp_gaps = exp_gaps + 1;
            end
            if (input_cycle >= 0 || fe_valid) begin
                input_cycle = input_cycle + 1;
            end
            for (int s = 2; s > 0; s--) begin
                exp_bins[s]    = exp_bins[s-1];
                exp_fc[s]      = exp_fc[s-1];
                exp_started[s] = exp_started[s-1];
            end
            exp_bins[0]    = fe_valid ? fe_bins : '0;
            exp_started[0] = input_cycle >= 0;
            exp_fc[0]      = (input_cycle >= 0) ? 9'(input_cycle % 320) : 9'd0;
        end
    end

    logic last_valid = 1'b0;
    always @(posedge clk) begin
        last_valid <= rst_n && fe_valid;
    end

    always @(negedge clk) begin
        if (rst_n) begin
            cycles_checked++;
            if (trk_bins !== exp_bins[0] || trk_fc !== exp_fc[0] || trk_started !== exp_started[0]) begin
                errors++;
                $error("stage 1: bins %h fc %0d started %b, expected %h %0d %b",
                       trk_bins, trk_fc, trk_started, exp_bins[0], exp_fc[0], exp_started[0]);
            end
            if (lane_bins !== exp_bins[2] || lane_fc !== exp_fc[2] || lane_started !== exp_started[2]) begin
                errors++;
                $error("stage 3: bins %h fc %0d started %b, expected %h %0d %b",
                       lane_bins, lane_fc, lane_started, exp_bins[2], exp_fc[2], exp_started[2]);
            end
            if (check_gaps && fe_gaps !== 32'(exp_gaps)) begin
                errors++;
                $error("fe_gaps %0d, expected %0d", fe_gaps, exp_gaps);
            end
        end
    end

    task automatic drive(input int cycles, input int valid_percent);
        repeat (cycles) begin
            @(posedge clk);
            #0.5;
            fe_valid = ($urandom_range(99) < valid_percent);
            fe_bins  = {$urandom, $urandom};
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;

        // Idle before the first valid bins, then a long run with gaps
        drive(37, 0);
        drive(1000, 80);
        drive(300, 100);

        // Reset, then the counter restarts at the next valid bins
        #1 rst_n = 1'b0;
        drive(5, 50);
        #1 rst_n = 1'b1;
        drive(3, 0);
        drive(700, 30);

        // Gap counter saturation
        @(posedge clk);
        check_gaps = 1'b0;
        #0.2 force dut.fe_gaps = 32'hFFFF_FFFD;
        @(posedge clk);
        #0.2 release dut.fe_gaps;
        fe_valid = 1'b0;
        repeat (6) @(posedge clk);
        #0.5;
        if (fe_gaps !== 32'hFFFF_FFFF) begin
            errors++;
            $error("fe_gaps did not saturate: %h", fe_gaps);
        end

        if (errors == 0) begin
            $display("tb_bin_input PASS (%0d cycles)", cycles_checked);
        end else begin
            $display("tb_bin_input FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #100us;
        $display("tb_bin_input FAIL (watchdog)");
        $finish;
    end

endmodule
