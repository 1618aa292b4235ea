// Unit testbench of the design's assertions over a reset from a random start state.
`timescale 1ns/1ps
module tb_reset_start;

    localparam realtime PERIOD = 6.666;
    localparam realtime REG_PERIOD = 50.0;
    localparam int      HOLD_REG_CYCLES = 5;
    localparam int      RUN_CYCLES = 100;
    localparam int      ACK_TIMEOUT = 64;

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b1;
    logic fb_rst_n = 1'b1;
    logic reg_rst_n = 1'b1;

    always #(PERIOD / 2) clk = ~clk;

    initial begin
        #7.1;
        forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end

    // DUT
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [39:0]  dec_data;
    logic         dec_valid;
    logic         dec_first;
    logic [1:0]   dec_order;
    logic [127:0] fb_out_data;
    logic         fb_out_valid;
    logic [15:0]  scan_out;

    ppmrx dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .fb_rst_n     (fb_rst_n),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .fe_bins      (48'd0),
        .fe_valid     (1'b0),
        .dec_data     (dec_data),
        .dec_valid    (dec_valid),
        .dec_ready    (1'b1),
        .dec_first    (dec_first),
        .dec_order    (dec_order),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .fb_in_data   (128'd0),
        .fb_in_valid  (1'b0),
        .fb_out_data  (fb_out_data),
        .fb_out_valid (fb_out_valid),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (16'h0000),
        .scan_out     (scan_out)
    );

    // CHECKS
    int errors = 0;

    function automatic void check(input bit ok, input string message);
        if (!ok) begin
            errors++;
            $display("CHECK FAIL %s", message);
        end
    endfunction

    // HOST
    task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        int cycles;
        @(posedge reg_clk);
        #2;
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = addr;
        reg_wdata = wdata;
        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (!reg_ack && cycles < ACK_TIMEOUT);
        check(reg_ack, $sformatf("access of 0x%03h not acknowledged in %0d reg_clk cycles", addr, ACK_TIMEOUT));
        rdata = reg_rdata;
        #2;
        reg_req = 1'b0;
        cycles = 0;
        while (reg_ack && cycles < ACK_TIMEOUT) begin
            @(posedge reg_clk);
            cycles++;
        end
        check(!reg_ack, $sformatf("reg_ack of 0x%03h still high %0d reg_clk cycles after reg_req fell", addr, ACK_TIMEOUT));
    endtask

    // RUN
    // +start=reg_clk holds the resets high for three reg_clk edges before they fall, any other value
    // for three clk edges. The start state is not judged, so the design's assertions are switched on
    // in the time step in which the resets fall.
    localparam logic [31:0] BLOCK_ID = 32'h5050_4D52;
    localparam logic [11:0] WORD = 12'h445;
    localparam logic [31:0] VALUE = 32'h1234_5678;

    initial begin
        string       start;
        int          seed;
        logic [31:0] rdata;
        $assertoff;
        if (!$value$plusargs("start=%s", start))
            start = "clk";
        if (!$value$plusargs("verilator+seed+%d", seed))
            seed = 0;

        if (start == "reg_clk")
            repeat (3) @(posedge reg_clk);
        else
            repeat (3) @(posedge clk);
        @(negedge clk);
        $asserton;
        rst_n = 1'b0;
        fb_rst_n = 1'b0;
        reg_rst_n = 1'b0;

        repeat (HOLD_REG_CYCLES) @(posedge reg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        fb_rst_n = 1'b1;
        reg_rst_n = 1'b1;

        fork
            repeat (RUN_CYCLES) @(posedge clk);
            begin
                access(1'b0, 12'h000, '0, rdata);
                check(rdata === BLOCK_ID, $sformatf("ID read %08h, expected %08h", rdata, BLOCK_ID));
                access(1'b1, WORD, VALUE, rdata);
                access(1'b0, WORD, '0, rdata);
                check(rdata === VALUE, $sformatf("template word 0x%03h read %08h, expected %08h", WORD, rdata, VALUE));
            end
        join
        repeat (8) @(posedge clk);

        $display("reset from a random start, seed %0d, resets high for three %s edges: %0d checks failed", seed, start,
                 errors);
        if (errors == 0)
            $display("tb_reset_start PASS");
        else
            $display("tb_reset_start FAIL");
        $finish;
    end

    initial begin
        #200us;
        $display("CHECK FAIL watchdog: run not finished after 200 us");
        $display("tb_reset_start FAIL");
        $finish;
    end

endmodule
