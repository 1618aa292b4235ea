// Unit testbench of the frame bus: latency, held data and fb_rst_n.
`timescale 1ns/1ps
module tb_frame_bus;

    logic         clk = 1'b0;
    logic         fb_rst_n = 1'b0;
    logic         fbus_rst_n;
    logic         test_mode = 1'b0;
    logic [127:0] fb_in_data = '0;
    logic         fb_in_valid = 1'b0;
    logic [127:0] fb_out_data;
    logic         fb_out_valid;

    int           errors = 0;
    int           frames_out = 0;

    always #3.333 clk = ~clk;

    ppm_reset_sync u_sync (
        .clk         (clk),
        .rst_n_async (fb_rst_n),
        .test_mode   (test_mode),
        .rst_n_sync  (fbus_rst_n)
    );

    ppm_frame_bus dut (
        .clk          (clk),
        .fb_rst_n     (fbus_rst_n),
        .test_mode    (test_mode),
        .fb_in_data   (fb_in_data),
        .fb_in_valid  (fb_in_valid),
        .fb_out_data  (fb_out_data),
        .fb_out_valid (fb_out_valid)
    );

    // REFERENCE
    // A frame counts when it is sampled with the synchronized reset high. The
    // reference stages clear whenever that reset is low. The output data
    // follows every frame that leaves the centre stage valid.
    logic [2:0]   ref_valid = '0;
    logic [127:0] ref_data [3];
    logic         have_data = 1'b0;

    always @(posedge clk or negedge fbus_rst_n) begin
        if (!fbus_rst_n) begin
            ref_valid <= '0;
        end else begin
            ref_valid <= {ref_valid[1:0], fb_in_valid};
            ref_data[0] <= fb_in_data;
            ref_data[1] <= ref_data[0];
            if (ref_valid[1]) begin
                ref_data[2] <= ref_data[1];
                have_data   <= 1'b1;
            end
        end
    end

    // CHECK ON THE FALLING EDGE
    always @(negedge clk) begin
        if (fb_out_valid !== ref_valid[2]) begin
            errors++;
            $error("fb_out_valid %b, expected %b", fb_out_valid, ref_valid[2]);
        end
        if (have_data && fb_out_data !== ref_data[2]) begin
            errors++;
            $error("fb_out_data %h, expected %h", fb_out_data, ref_data[2]);
        end
        if (fb_out_valid) begin
            frames_out++;
        end
    end

    task automatic drive(input int cycles, input int valid_percent);
        repeat (cycles) begin
            @(posedge clk);
            #0.5;
            fb_in_valid = ($urandom_range(99) < valid_percent);
            fb_in_data  = {$urandom, $urandom, $urandom, $urandom};
        end
    endtask

    initial begin
        repeat (5) @(posedge clk);
        #1 fb_rst_n = 1'b1;

        // Back-to-back and sparse frames
        drive(200, 100);
        drive(400, 50);
        drive(200, 10);

        // Reset in the middle of a stream, valid high throughout
        drive(20, 100);
        #1.2 fb_rst_n = 1'b0;
        drive(6, 100);
        #0.7 fb_rst_n = 1'b1;
        drive(50, 100);

        // Short reset with sparse frames, several times
        for (int k = 0; k < 20; k++) begin
            drive($urandom_range(3, 12), 60);
            #0.9 fb_rst_n = 1'b0;
            drive(4, 60);
            #0.9 fb_rst_n = 1'b1;
        end
        drive(100, 70);

        repeat (5) @(posedge clk);
        if (frames_out < 500) begin
            errors++;
            $error("only %0d frames seen", frames_out);
        end
        if (errors == 0) begin
            $display("tb_frame_bus PASS (%0d frames)", frames_out);
        end else begin
            $display("tb_frame_bus FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #100us;
        $display("tb_frame_bus FAIL (watchdog)");
        $finish;
    end

endmodule
