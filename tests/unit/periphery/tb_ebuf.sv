// Unit testbench of the elastic buffer: order, back-pressure, full rate and drops.
`timescale 1ns/1ps
module tb_ebuf;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        beat_valid = 1'b0;
    logic [39:0] beat_data = '0;
    logic        beat_first = 1'b0;
    logic [1:0]  beat_order = '0;
    logic [39:0] dec_data;
    logic        dec_valid;
    logic        dec_ready = 1'b0;
    logic        dec_first;
    logic [1:0]  dec_order;
    logic        overflow;
    logic [31:0] drops;

    int          errors = 0;
    int          sent = 0;
    int          received = 0;
    int          dropped = 0;
    int          total_dropped = 0;

    always #3.333 clk = ~clk;

    ppm_ebuf dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_first (beat_first),
        .beat_order (beat_order),
        .dec_data   (dec_data),
        .dec_valid  (dec_valid),
        .dec_ready  (dec_ready),
        .dec_first  (dec_first),
        .dec_order  (dec_order),
        .overflow   (overflow),
        .drops      (drops)
    );

    // SCOREBOARD
    // The buffer holds 256 beats counted from acceptance to transfer, so the
    // reference drops a beat exactly when 256 are held.
    logic [42:0] expected [$];
    int          held = 0;
    logic        drop_seen = 1'b0;
    logic        last_valid = 1'b0;
    logic        last_ready = 1'b0;
    logic [42:0] last_entry;
    longint      ready_cycles = 0;
    longint      transfer_cycles = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            // Beat offered to the decoder must stay until taken
            if (last_valid && !last_ready) begin
                if (!dec_valid || {dec_order, dec_first, dec_data} !== last_entry) begin
                    errors++;
                    $error("beat changed or withdrawn before it was accepted");
                end
            end

            // With eight beats held the oldest has passed the SRAM, and the
            // link must offer a beat in every cycle.
            if (held >= 8 && !dec_valid) begin
                errors++;
                $error("no beat offered with %0d beats held", held);
            end

            if (dec_valid && dec_ready) begin
                if (expected.size() == 0) begin
                    errors++;
                    $error("beat %h transferred with none expected", dec_data);
                end else begin
                    if ({dec_order, dec_first, dec_data} !== expected[0]) begin
                        errors++;
                        $error("beat %h, expected %h", {dec_order, dec_first, dec_data}, expected[0]);
                    end
                    void'(expected.pop_front());
                end
                received++;
                held--;
            end

            drop_seen = 1'b0;
            if (beat_valid) begin
                sent++;
                if (held + (dec_valid && dec_ready ? 1 : 0) == 256) begin
                    dropped++;
                    total_dropped++;
                    drop_seen = 1'b1;
                end else begin
                    expected.push_back({beat_order, beat_first, beat_data});
                    held++;
                end
            end

            if (dec_ready) begin
                ready_cycles++;
            end
            if (dec_valid && dec_ready) begin
                transfer_cycles++;
            end
            last_valid = dec_valid;
            last_ready = dec_ready;
            last_entry = {dec_order, dec_first, dec_data};
        end else begin
            last_valid = 1'b0;
            drop_seen  = 1'b0;
        end
        overflow_expected <= rst_n && drop_seen;
    end

    logic overflow_expected = 1'b0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (overflow !== overflow_expected) begin
                errors++;
                $error("overflow %b, expected %b", overflow, overflow_expected);
            end
            if (drops !== 32'(dropped)) begin
                errors++;
                $error("drops %0d, expected %0d", drops, dropped);
            end
        end
    end

    // STIMULUS
    logic [39:0] counter = 40'h10_0000_0000;

    task automatic run(input int cycles, input int beat_percent, input int ready_percent);
        repeat (cycles) begin
            @(posedge clk);
            #0.5;
            beat_valid = ($urandom_range(99) < beat_percent);
            if (beat_valid) begin
                counter    = counter + 40'h01_0001_0001;
                beat_data  = counter;
                beat_first = counter[4];
                beat_order = counter[6:5];
            end
            dec_ready = ($urandom_range(99) < ready_percent);
        end
    endtask

    task automatic drain();
        beat_valid = 1'b0;
        dec_ready  = 1'b1;
        repeat (400) @(posedge clk);
        #0.5;
        if (expected.size() != 0 || dec_valid) begin
            errors++;
            $error("%0d beats left after draining", expected.size());
        end
    endtask

    initial begin
        longint start_received;
        longint start_ready;
        int     start_dropped;

        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;

        // Full rate, decoder always ready
        start_received = received;
        run(2000, 100, 100);
        if (received - start_received < 2000 - 10) begin
            errors++;
            $error("full rate: %0d beats in 2000 cycles", received - start_received);
        end
        drain();

        // Decoder ready in random cycles, beats at full rate
        start_received = received;
        start_ready = ready_cycles;
        run(3000, 100, 50);
        drain();

        // Mixed random traffic
        run(3000, 40, 60);
        run(3000, 70, 30);
        drain();

        // Fill to exactly 256, then drop, then drain in order
        start_dropped = dropped;
        dec_ready = 1'b0;
        run(256, 100, 0);
        @(posedge clk);
        #0.5 beat_valid = 1'b0;
        repeat (4) @(posedge clk);
        if (dropped != start_dropped) begin
            errors++;
            $error("%0d beats dropped before the buffer was full", dropped - start_dropped);
        end
        run(20, 100, 0);
        @(posedge clk);
        #0.5 beat_valid = 1'b0;
        @(posedge clk);
        #0.5;
        if (dropped - start_dropped != 20) begin
            errors++;
            $error("expected 20 drops, saw %0d", dropped - start_dropped);
        end

        // Full buffer with the decoder at full rate: one beat in, one out
        run(500, 100, 100);
        run(2000, 100, 95);
        drain();

        // Reset empties the buffer and clears the counter
        run(100, 100, 0);
        #1 rst_n = 1'b0;
        expected.delete();
        held = 0;
        dropped = 0;
        repeat (4) @(posedge clk);
        #0.5;
        if (dec_valid || drops != 0) begin
            errors++;
            $error("buffer not cleared by reset");
        end
        #1 rst_n = 1'b1;
        run(1000, 60, 60);
        drain();

        if (errors == 0) begin
            $display("tb_ebuf PASS (%0d beats sent, %0d received, %0d dropped)", sent, received, total_dropped);
        end else begin
            $display("tb_ebuf FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #500us;
        $display("tb_ebuf FAIL (watchdog)");
        $finish;
    end

endmodule
