`timescale 1ns/1ps

// Top-level bench wrapper that dumps the receiver over one window of the run.
module ppm_activity_top;

    ppmrx_tb bench ();

    // ASSERTIONS AFTER RESET
    // The design's assertions are held off until rst_n has been low and has risen, as in the bench.
    // The reset pins start high, so the synchronized resets are known well before the first reset,
    // and an assertion switched on then judges the unknown start state of the core.
    initial begin
        $assertoff(0, bench.dut);
        wait (bench.rst_n === 1'b0);
        wait (bench.rst_n === 1'b1);
        $asserton(0, bench.dut);
        $display("ACTIVITY assertions on at %0.3f ns", $realtime);
    end

    // DUMP WINDOW
    // Without +activity_from_ns and +activity_to_ns the run dumps nothing.
    realtime from_ns;
    realtime to_ns;
    string   dump_file;

    initial begin
        if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)) begin
            if (!$value$plusargs("activity_vcd=%s", dump_file))
                dump_file = "activity.vcd";
            $display("ACTIVITY window %0.3f to %0.3f ns into %s", from_ns, to_ns, dump_file);
            #(from_ns);
            $dumpfile(dump_file);
            $dumpvars(0, bench.dut);
            $display("ACTIVITY dump opened at %0.3f ns", $realtime);
            #(to_ns - from_ns);
            $dumpoff;
            $dumpflush;
            $display("ACTIVITY dump closed at %0.3f ns", $realtime);
        end
    end

endmodule
