// Unit testbench of the register port and file: handshake, map and resets.
`timescale 1ns/1ps
module tb_reg_port;

    // CLOCKS AND RESETS
    // reg_clk is slightly off 50 ns so its phase drifts against clk.
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic core_rst_n;
    logic port_rst_n;
    logic port_clk_rst_n;

    always #3.333 clk = ~clk;

    initial begin
        #7.1;
        forever #25.0037 reg_clk = ~reg_clk;
    end

    ppm_reset_sync u_rst_sync (
        .clk         (clk),
        .rst_n_async (rst_n),
        .test_mode   (1'b0),
        .rst_n_sync  (core_rst_n)
    );

    ppm_reset_sync u_reg_rst_sync (
        .clk         (reg_clk),
        .rst_n_async (reg_rst_n),
        .test_mode   (1'b0),
        .rst_n_sync  (port_rst_n)
    );

    // The port's clk side takes reg_rst_n through two clk flops, as in the top
    ppm_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_port_clk_rst_sync (
        .clk         (clk),
        .rst_n_async (reg_rst_n),
        .test_mode   (1'b0),
        .rst_n_sync  (port_clk_rst_n)
    );

    // Template path reset of the request flops, from the correlator in the top
    logic tmpl_rst_n;

    ppm_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_tmpl_rst_sync (
        .clk         (clk),
        .rst_n_async (core_rst_n),
        .test_mode   (1'b0),
        .rst_n_sync  (tmpl_rst_n)
    );

    // DUT
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [11:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    logic         access_valid;
    logic         access_we;
    logic [11:0]  access_addr;
    logic [31:0]  access_wdata;
    logic         access_done;
    logic [31:0]  access_rdata;

    logic         rx_en;
    logic         loop_en;
    logic         ctrl_acq_en;
    logic         auto_mode;
    logic         ctrl_manual_hyp;
    logic         mode_write;
    logic [16:0]  mode_wdata;
    logic [15:0]  dwell_len;
    logic [7:0]   loop_threshold;
    logic [3:0]   loop_kp_shift;
    logic [3:0]   loop_ki_shift;
    logic [3:0]   loop_t_shift;
    logic [5:0]   corr_threshold;
    logic [1:0]   corr_miss_limit;
    logic         search_start;
    logic [19:0]  lock_wait;
    logic [47:0]  cw_len;
    logic [319:0] coef;
    logic [63:0]  lane_hyp;
    logic         hdr_write;
    logic [3:0]   hdr_write_word;
    logic [27:0]  hdr_write_data;
    logic [447:0] hdr_symbols;
    logic [27:0]  hdr_read_data;
    logic [5:0]   res_addr;
    logic [31:0]  res_rdata;

    logic         tmpl_req;
    logic         tmpl_we;
    logic         tmpl_sel;
    logic [7:0]   tmpl_addr;
    logic [31:0]  tmpl_wdata;
    logic         tmpl_done = 1'b0;
    logic [31:0]  tmpl_rdata = '0;
    logic         tmpl_refused = 1'b0;

    logic         search_busy = 1'b0;
    logic         search_done = 1'b0;
    logic         locked = 1'b0;
    logic         switch_pending = 1'b0;
    logic         ebuf_overflow = 1'b0;
    logic         search_dropped = 1'b0;
    logic         auto_failed = 1'b0;
    logic         auto_locked = 1'b0;
    logic         no_signal = 1'b0;
    logic [1:0]   cur_order = '0;
    logic [1:0]   cur_width = '0;
    logic [31:0]  fe_gaps = '0;
    logic [31:0]  ebuf_drops = '0;
    logic [12:0]  track_offset = '0;
    logic [23:0]  best = '0;
    logic [12:0]  best_offset = '0;
    logic         lock_lost = 1'b0;
    logic [7:0]   metal_revision = 8'h00;   // the top ties these to metal-programmable cells

    ppm_reg_port u_regport (
        .reg_clk      (reg_clk),
        .reg_rst_n    (port_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk          (clk),
        .rst_n        (port_clk_rst_n),
        .regs_rst_n   (core_rst_n),
        .access_valid (access_valid),
        .access_we    (access_we),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    // Lane row copy of the header table, lane l reading order l
    ppm_hdr_row #(
        .LANES (4)
    ) u_hdr_row (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (1'b0),
        .hdr_write      (hdr_write),
        .hdr_write_word (hdr_write_word),
        .hdr_write_data (hdr_write_data),
        .hdr_read_word  (access_addr[3:0]),
        .hdr_read_data  (hdr_read_data),
        .lane_order     ({2'd3, 2'd2, 2'd1, 2'd0}),
        .lane_symbols   (hdr_symbols)
    );

    ppm_reg_file u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .sram_rst_n      (tmpl_rst_n),
        .access_valid    (access_valid),
        .access_we       (access_we),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .rx_en           (rx_en),
        .loop_en         (loop_en),
        .ctrl_acq_en     (ctrl_acq_en),
        .auto_mode       (auto_mode),
        .ctrl_manual_hyp (ctrl_manual_hyp),
        .mode_write      (mode_write),
        .mode_wdata      (mode_wdata),
        .dwell_len       (dwell_len),
        .loop_threshold  (loop_threshold),
        .loop_kp_shift   (loop_kp_shift),
        .loop_ki_shift   (loop_ki_shift),
        .loop_t_shift    (loop_t_shift),
        .corr_threshold  (corr_threshold),
        .corr_miss_limit (corr_miss_limit),
        .search_start    (search_start),
        .lock_wait       (lock_wait),
        .cw_len          (cw_len),
        .coef            (coef),
        .lane_hyp        (lane_hyp),
        .hdr_write       (hdr_write),
        .hdr_write_word  (hdr_write_word),
        .hdr_write_data  (hdr_write_data),
        .hdr_read_data   (hdr_read_data),
        .res_addr        (res_addr),
        .res_rdata       (res_rdata),
        .best            (best),
        .best_offset     (best_offset),
        .tmpl_req        (tmpl_req),
        .tmpl_we         (tmpl_we),
        .tmpl_sel        (tmpl_sel),
        .tmpl_addr       (tmpl_addr),
        .tmpl_wdata      (tmpl_wdata),
        .tmpl_done       (tmpl_done),
        .tmpl_rdata      (tmpl_rdata),
        .tmpl_refused    (tmpl_refused),
        .search_busy     (search_busy),
        .search_done     (search_done),
        .locked          (locked),
        .switch_pending  (switch_pending),
        .ebuf_overflow   (ebuf_overflow),
        .search_dropped  (search_dropped),
        .auto_failed     (auto_failed),
        .auto_locked     (auto_locked),
        .no_signal       (no_signal),
        .cur_order       (cur_order),
        .cur_width       (cur_width),
        .fe_gaps         (fe_gaps),
        .ebuf_drops      (ebuf_drops),
        .track_offset    (track_offset),
        .lock_lost       (lock_lost),
        .metal_revision  (metal_revision)
    );

    int errors = 0;
    int accesses = 0;
    logic [7:0] metal_values [] = '{8'h01, 8'h80, 8'hA5, 8'hFF};

    task automatic fail(input string message);
        errors++;
        $error("%s", message);
    endtask

    // RESULT STORE
    assign res_rdata = {8'hA5, 2'd0, res_addr, 10'd0, res_addr};

    // TEMPLATE RESPONDER
    // Answers after a programmable number of clk cycles, like the correlator.
    logic [31:0] tmpl_mem [2][256];
    int          tmpl_delay = 3;
    logic        tmpl_refuse_next = 1'b0;
    int          tmpl_requests = 0;
    logic        tmpl_pending = 1'b0;
    int          tmpl_count = 0;
    logic        pend_we;
    logic        pend_sel;
    logic [7:0]  pend_addr;
    logic [31:0] pend_wdata;
    logic        pend_refuse;

    always @(posedge clk) begin
        tmpl_done    <= 1'b0;
        tmpl_refused <= 1'b0;
        if (tmpl_req) begin
            tmpl_requests++;
            if (tmpl_pending) begin
                fail("template request while one is pending");
            end
            tmpl_pending = 1'b1;
            tmpl_count   = tmpl_delay;
            pend_we      = tmpl_we;
            pend_sel     = tmpl_sel;
            pend_addr    = tmpl_addr;
            pend_wdata   = tmpl_wdata;
            pend_refuse  = tmpl_refuse_next;
        end else if (tmpl_pending) begin
            if (tmpl_count <= 1) begin
                tmpl_pending = 1'b0;
                tmpl_done    <= 1'b1;
                tmpl_refused <= pend_refuse;
                tmpl_rdata   <= tmpl_mem[pend_sel][pend_addr];
                if (pend_we && !pend_refuse) begin
                    tmpl_mem[pend_sel][pend_addr] = pend_wdata;
                end
            end else begin
                tmpl_count--;
            end
        end
        if (!core_rst_n) begin
            tmpl_pending = 1'b0;
        end
    end

    // PULSE COUNTERS
    int mode_writes = 0;
    int search_starts = 0;

    always @(posedge clk) begin
        if (mode_write) begin
            mode_writes++;
            if (mode_wdata !== u_regs.mode_q) begin
                fail("mode_wdata differs from MODE with its write pulse");
            end
        end
        if (search_start) begin
            search_starts++;
        end
    end

    // HOST
    task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        int wait_cycles;
        @(posedge reg_clk);
        #2;
        reg_req   = 1'b1;
        reg_we    = we;
        reg_addr  = addr;
        reg_wdata = wdata;
        wait_cycles = 0;
        do begin
            @(posedge reg_clk);
            wait_cycles++;
            if (wait_cycles > 400) begin
                fail($sformatf("no acknowledge for address %h", addr));
                break;
            end
        end while (!reg_ack);
        rdata = reg_rdata;
        #2;
        reg_req   = 1'b0;
        reg_we    = $urandom;
        reg_addr  = $urandom;
        reg_wdata = $urandom;

        // Read data holds while the acknowledge is high
        wait_cycles = 0;
        while (reg_ack) begin
            if (reg_rdata !== rdata) begin
                fail("reg_rdata changed while reg_ack was high");
            end
            @(posedge reg_clk);
            wait_cycles++;
            if (wait_cycles > 400) begin
                fail("reg_ack stuck high");
                break;
            end
        end
        accesses++;
    endtask

    // reg_ack stays high until reg_req falls. reg_ack changes at a reg_clk edge, so it is judged
    // against reg_req as taken at that edge.
    logic req_before = 1'b0;
    logic ack_before = 1'b0;

    always @(posedge reg_clk) begin
        if (port_rst_n && ack_before && !reg_ack && req_before) begin
            fail("reg_ack fell while reg_req was high");
        end
        req_before = reg_req;
        ack_before = reg_ack && port_rst_n;
    end

    // ACCESS EDGE
    // The first clk edge that ends a cycle with access_valid for watch_addr, with the register file
    // out of reset. watch_addr is cleared to stop watching.
    logic [11:0] watch_addr = '0;
    logic        watching = 1'b0;
    realtime     access_edge_time = 0;

    always @(negedge clk) begin
        if (watching && access_edge_time == 0 && access_valid && access_addr == watch_addr && core_rst_n) begin
            access_edge_time = $realtime + 3.333;
        end
    end

    task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
        logic [31:0] rdata;
        access(1'b1, addr, wdata, rdata);
        if (rdata !== 32'd0) begin
            fail($sformatf("write to %h returned %h", addr, rdata));
        end
    endtask

    task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
        logic [31:0] rdata;
        access(1'b0, addr, 32'd0, rdata);
        if (rdata !== expected) begin
            fail($sformatf("read %h returned %h, expected %h", addr, rdata, expected));
        end
    endtask

    // EXPECTED MAP
    logic [31:0] shadow [4096];
    logic        writable [4096];
    logic [31:0] write_mask [4096];

    function automatic void reset_shadow();
        for (int a = 0; a < 4096; a++) begin
            shadow[a]     = '0;
            writable[a]   = 1'b0;
            write_mask[a] = '0;
        end
        shadow[12'h000] = 32'h5050_4D52;
        writable[12'h001] = 1'b1; write_mask[12'h001] = 32'h0000_001F;
        writable[12'h002] = 1'b1; write_mask[12'h002] = 32'h0001_FFFF;
        writable[12'h003] = 1'b1; write_mask[12'h003] = 32'h0000_FFC0; shadow[12'h003] = 32'd8192;
        writable[12'h004] = 1'b1; write_mask[12'h004] = 32'h000F_FFFF; shadow[12'h004] = 32'h0008_6208;
        writable[12'h005] = 1'b1; write_mask[12'h005] = 32'h0000_033F; shadow[12'h005] = 32'h0000_031C;
        writable[12'h007] = 1'b1; write_mask[12'h007] = 32'h000F_FFFF; shadow[12'h007] = 32'h000C_0000;
        shadow[12'h020] = 32'd3812;
        shadow[12'h021] = 32'd3056;
        shadow[12'h022] = 32'd2552;
        shadow[12'h023] = 32'd2192;
        for (int c = 0; c < 4; c++) begin
            writable[12'h020 + c] = 1'b1;
            write_mask[12'h020 + c] = 32'h0000_0FFF;
        end
        for (int h = 0; h < 16; h++) begin
            writable[12'h040 + h] = 1'b1; write_mask[12'h040 + h] = 32'h000F_FFFF; shadow[12'h040 + h] = 32'h10;
            writable[12'h050 + h] = 1'b1; write_mask[12'h050 + h] = 32'h0000_000F;
            writable[12'h080 + h] = 1'b1; write_mask[12'h080 + h] = 32'h7F7F_7F7F;
        end
    endfunction

    function automatic logic [31:0] plain_expected(input logic [11:0] addr);
        if (addr >= 12'h100 && addr <= 12'h13F) begin
            return {8'hA5, 2'd0, addr[5:0], 10'd0, addr[5:0]};
        end
        return shadow[addr];
    endfunction

    // Configuration outputs against the shadow map
    task automatic check_outputs();
        logic [15:0] dwell_raw;
        dwell_raw = shadow[12'h003][15:0];
        if (rx_en !== shadow[1][0] || loop_en !== shadow[1][1] || ctrl_acq_en !== shadow[1][2] ||
            auto_mode !== shadow[1][3] || ctrl_manual_hyp !== shadow[1][4]) begin
            fail("CTRL outputs");
        end
        if (dwell_len !== (dwell_raw < 16'd512 ? 16'd512 : dwell_raw)) begin
            fail($sformatf("dwell_len %0d for DWELL %0d", dwell_len, dwell_raw));
        end
        if ({loop_t_shift, loop_ki_shift, loop_kp_shift, loop_threshold} !== shadow[4][19:0]) begin
            fail("LOOP outputs");
        end
        if (corr_threshold !== shadow[5][5:0] || corr_miss_limit !== shadow[5][9:8]) begin
            fail("CORR outputs");
        end
        if (lock_wait !== shadow[7][19:0]) begin
            fail("LOCK_WAIT output");
        end
        for (int c = 0; c < 4; c++) begin
            if (cw_len[12*c +: 12] !== (shadow[12'h020 + c][11:0] < 12'd64 ? 12'd64 : shadow[12'h020 + c][11:0])) begin
                fail($sformatf("cw_len of order %0d", c));
            end
        end
        for (int h = 0; h < 16; h++) begin
            if (coef[20*h +: 20] !== shadow[12'h040 + h][19:0]) begin
                fail($sformatf("coef of hypothesis %0d", h));
            end
            if (lane_hyp[4*h +: 4] !== shadow[12'h050 + h][3:0]) begin
                fail($sformatf("lane_hyp of lane %0d", h));
            end
            for (int j = 0; j < 4; j++) begin
                if (hdr_symbols[112*(h/4) + 7*(4*(h%4) + j) +: 7] !== shadow[12'h080 + h][8*j +: 7]) begin
                    fail($sformatf("header table word %0d byte %0d", h, j));
                end
            end
        end
    endtask

    // Every listed and a sample of unlisted addresses
    task automatic check_map();
        logic [11:0] addresses [$];
        addresses = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h006, 12'h007,
                      12'h009, 12'h00D, 12'h00F, 12'h012, 12'h01F, 12'h024, 12'h03F, 12'h060,
                      12'h07F, 12'h090, 12'h0FF, 12'h140, 12'h200, 12'h3FF, 12'h600, 12'hFFF};
        for (int c = 0; c < 4; c++) addresses.push_back(12'h020 + c);
        for (int h = 0; h < 16; h++) begin
            addresses.push_back(12'h040 + h);
            addresses.push_back(12'h050 + h);
            addresses.push_back(12'h080 + h);
        end
        for (int r = 0; r < 64; r += 7) addresses.push_back(12'h100 + r);
        addresses.push_back(12'h13F);
        foreach (addresses[k]) begin
            check_reg(addresses[k], plain_expected(addresses[k]));
        end
    endtask

    task automatic write_random_map();
        logic [11:0] addresses [$];
        logic [31:0] value;
        addresses = '{12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h007,
                      12'h000, 12'h008, 12'h00A, 12'h00B, 12'h00C, 12'h010, 12'h011, 12'h00D,
                      12'h100, 12'h13F, 12'h024, 12'h090};
        for (int c = 0; c < 4; c++) addresses.push_back(12'h020 + c);
        for (int h = 0; h < 16; h++) begin
            addresses.push_back(12'h040 + h);
            addresses.push_back(12'h050 + h);
            addresses.push_back(12'h080 + h);
        end
        foreach (addresses[k]) begin
            value = $urandom;
            // Keep RX_EN clear so template accesses go through
            if (addresses[k] == 12'h001) begin
                value[0] = 1'b0;
            end
            write_reg(addresses[k], value);
            if (writable[addresses[k]]) begin
                shadow[addresses[k]] = value & write_mask[addresses[k]];
            end
        end
    endtask

    // STATUS[7:4] all set: overflow, a template read refused with RX_EN set, dropped search, auto fail
    task automatic set_sticky_bits();
        logic [31:0] rdata;
        @(posedge clk); #0.5 ebuf_overflow = 1'b1; search_dropped = 1'b1; auto_failed = 1'b1;
        @(posedge clk); #0.5 ebuf_overflow = 1'b0; search_dropped = 1'b0; auto_failed = 1'b0;
        write_reg(12'h001, 32'h0000_0001);
        access(1'b0, 12'h4C0, 32'd0, rdata);
        write_reg(12'h001, shadow[1]);
    endtask

    // One lock_lost pulse of a clk cycle, then a clk cycle low
    task automatic lose_lock(input int count);
        repeat (count) begin
            @(posedge clk); #0.5 lock_lost = 1'b1;
            @(posedge clk); #0.5 lock_lost = 1'b0;
        end
    endtask

    // SCENARIOS
    int          performed;
    int          skipped;
    logic [31:0] rdata;
    logic [16:0] mode_value;
    int          writes_before;
    int          requests_before;
    logic [44:0] hold_before;

    initial begin
        reset_shadow();
        for (int s = 0; s < 2; s++) begin
            for (int a = 0; a < 256; a++) begin
                tmpl_mem[s][a] = {s[0], 7'd0, 8'(a), 16'hBEEF};
            end
        end

        #40;
        rst_n = 1'b1;
        #30;
        reg_rst_n = 1'b1;
        #200;

        // Reset values and map
        check_map();
        check_outputs();
        check_reg(12'h008, 32'd0);
        check_reg(12'h00A, 32'd0);

        // Random writes, read-only and unlisted writes ignored
        for (int pass = 0; pass < 3; pass++) begin
            writes_before = mode_writes;
            write_random_map();
            if (mode_writes != writes_before + 1) begin
                fail($sformatf("%0d mode_write pulses for one MODE write", mode_writes - writes_before));
            end
            check_map();
            check_outputs();
        end

        // Minimum DWELL and CW_LEN
        write_reg(12'h003, 32'd100);
        shadow[12'h003] = 32'd64;
        write_reg(12'h021, 32'd10);
        shadow[12'h021] = 32'd10;
        write_reg(12'h022, 32'd64);
        shadow[12'h022] = 32'd64;
        check_reg(12'h003, 32'd64);
        check_outputs();
        write_reg(12'h003, 32'hFFFF_FFFF);
        shadow[12'h003] = 32'h0000_FFC0;
        check_outputs();

        // SEARCH pulses only on bit 0
        write_reg(12'h006, 32'h0000_0001);
        write_reg(12'h006, 32'hFFFF_FFFE);
        write_reg(12'h006, 32'h0000_0003);
        check_reg(12'h006, 32'd0);
        repeat (3) @(posedge clk);
        if (search_starts != 2) begin
            fail($sformatf("%0d search_start pulses, expected 2", search_starts));
        end

        // Read-only inputs
        fe_gaps      = 32'hDEAD_BEEF;
        ebuf_drops   = 32'h1234_5678;
        track_offset = 13'h1ABC;
        best         = 24'hABC_DEF;
        best_offset  = 13'h0F0F;
        check_reg(12'h00A, 32'hDEAD_BEEF);
        check_reg(12'h00B, 32'h1234_5678);
        check_reg(12'h00C, 32'h0000_1ABC);
        check_reg(12'h010, 32'h00AB_CDEF);
        check_reg(12'h011, 32'h0000_0F0F);

        // STATUS levels
        {search_busy, search_done, locked, switch_pending, auto_locked, no_signal} = 6'b101010;
        cur_order = 2'd2;
        cur_width = 2'd1;
        check_reg(12'h008, 32'h0000_1905);
        {search_busy, search_done, locked, switch_pending, auto_locked, no_signal} = 6'b010101;
        cur_order = 2'd1;
        cur_width = 2'd2;
        check_reg(12'h008, 32'h0000_260A);
        {search_busy, search_done, locked, switch_pending, auto_locked, no_signal} = 6'b000000;
        cur_order = 2'd0;
        cur_width = 2'd0;

        // Sticky bits and their clear
        @(posedge clk); #0.5 ebuf_overflow = 1'b1;
        @(posedge clk); #0.5 ebuf_overflow = 1'b0;
        @(posedge clk); #0.5 search_dropped = 1'b1;
        @(posedge clk); #0.5 search_dropped = 1'b0;
        @(posedge clk); #0.5 auto_failed = 1'b1;
        @(posedge clk); #0.5 auto_failed = 1'b0;
        check_reg(12'h008, 32'h0000_00D0);
        write_reg(12'h009, 32'h0000_0040);
        check_reg(12'h008, 32'h0000_0090);
        write_reg(12'h009, 32'hFFFF_FFFF);
        check_reg(12'h008, 32'h0000_0000);

        // Set wins over a clear in the same cycle
        fork
            write_reg(12'h009, 32'h0000_0010);
            begin
                wait (u_regs.access_valid);
                #0.5 ebuf_overflow = 1'b1;
                @(posedge clk);
                #0.5 ebuf_overflow = 1'b0;
            end
        join
        check_reg(12'h008, 32'h0000_0010);
        write_reg(12'h009, 32'h0000_0010);
        check_reg(12'h008, 32'h0000_0000);

        // REVISION takes the base field and the metal field, and ignores writes
        check_reg(12'h00E, 32'h0000_3000);
        foreach (metal_values[k]) begin
            metal_revision = metal_values[k];
            check_reg(12'h00E, {16'd0, 8'h30, metal_values[k]});
            write_reg(12'h00E, ~{16'd0, 8'h30, metal_values[k]});
            check_reg(12'h00E, {16'd0, 8'h30, metal_values[k]});
        end
        metal_revision = 8'h00;
        check_reg(12'h00E, 32'h0000_3000);

        // LOCK_LOSSES counts, stops at 0xFFFF and is cleared by a write from there
        check_reg(12'h00D, 32'd0);
        check_reg(12'h008, 32'h0000_0000);
        lose_lock(3);
        check_reg(12'h00D, 32'd3);
        check_reg(12'h008, 32'h0000_4000);
        write_reg(12'h00D, 32'h0000_0000);
        check_reg(12'h00D, 32'd0);
        lose_lock(65534);
        check_reg(12'h00D, 32'h0000_FFFE);
        lose_lock(1);
        check_reg(12'h00D, 32'h0000_FFFF);
        lose_lock(3);
        check_reg(12'h00D, 32'h0000_FFFF);

        // A loss with the count stopped at 0xFFFF still sets STATUS[14]
        write_reg(12'h009, 32'h0000_4000);
        check_reg(12'h008, 32'h0000_0000);
        lose_lock(1);
        check_reg(12'h008, 32'h0000_4000);
        check_reg(12'h00D, 32'h0000_FFFF);
        write_reg(12'h00D, 32'hFFFF_FFFF);
        check_reg(12'h00D, 32'd0);
        lose_lock(65537);
        check_reg(12'h00D, 32'h0000_FFFF);
        write_reg(12'h00D, 32'h0001_0000);
        check_reg(12'h00D, 32'd0);

        // STATUS[14] LOCK LOST
        // It reads on STATUS alone, stays over a relock, a write of STATUS returns 0, and neither a
        // LOCK_LOSSES write nor a STATUS_CLR without bit 14 clears it
        check_reg(12'h008, 32'h0000_4000);
        check_map();
        locked = 1'b1;
        check_reg(12'h008, 32'h0000_4004);
        locked = 1'b0;
        write_reg(12'h008, 32'hFFFF_FFFF);
        write_reg(12'h00D, 32'd0);
        write_reg(12'h009, 32'hFFFF_BFFF);
        check_reg(12'h008, 32'h0000_4000);

        // Cleared together with every bit of 7:4, and apart from them
        set_sticky_bits();
        check_reg(12'h008, 32'h0000_40F0);
        write_reg(12'h009, 32'h0000_40F0);
        check_reg(12'h008, 32'h0000_0000);
        set_sticky_bits();
        lose_lock(1);
        check_reg(12'h008, 32'h0000_40F0);
        write_reg(12'h009, 32'h0000_00F0);
        check_reg(12'h008, 32'h0000_4000);
        set_sticky_bits();
        write_reg(12'h009, 32'h0000_4000);
        check_reg(12'h008, 32'h0000_00F0);
        write_reg(12'h009, 32'h0000_00F0);
        check_reg(12'h00D, 32'd1);

        // A loss in the cycle of the clear sets the bit after it
        fork
            write_reg(12'h009, 32'h0000_4000);
            begin
                wait (u_regs.access_valid);
                #0.5 lock_lost = 1'b1;
                @(posedge clk);
                #0.5 lock_lost = 1'b0;
            end
        join
        check_reg(12'h008, 32'h0000_4000);
        write_reg(12'h009, 32'h0000_4000);
        check_reg(12'h008, 32'h0000_0000);
        write_reg(12'h00D, 32'd0);

        // A pulse in the cycle of the clearing write is counted after it
        fork
            write_reg(12'h00D, 32'd0);
            begin
                wait (u_regs.access_valid);
                #0.5 lock_lost = 1'b1;
                @(posedge clk);
                #0.5 lock_lost = 1'b0;
            end
        join
        check_reg(12'h00D, 32'd1);
        lose_lock(2);
        check_reg(12'h00D, 32'd3);
        check_reg(12'h008, 32'h0000_4000);

        // Template access with RX_EN clear
        for (int k = 0; k < 12; k++) begin
            logic [11:0] addr;
            logic [31:0] value;
            addr = {3'b010, 1'($urandom), 8'($urandom)};
            value = $urandom;
            tmpl_delay = $urandom_range(1, 20);
            write_reg(addr, value);
            tmpl_delay = $urandom_range(1, 20);
            check_reg(addr, value);
        end
        tmpl_delay = 1;
        check_reg(12'h4A7, {1'b0, 7'd0, 8'hA7, 16'hBEEF});
        check_reg(12'h512, {1'b1, 7'd0, 8'h12, 16'hBEEF});

        // Refused by the correlator
        tmpl_refuse_next = 1'b1;
        check_reg(12'h433, 32'd0);
        write_reg(12'h433, 32'h5555_AAAA);
        tmpl_refuse_next = 1'b0;
        check_reg(12'h008, 32'h0000_4020);
        check_reg(12'h433, {1'b0, 7'd0, 8'h33, 16'hBEEF});
        write_reg(12'h009, 32'h0000_0020);

        // Refused here while RX_EN is set, the correlator sees nothing
        write_reg(12'h001, 32'h0000_0001);
        shadow[12'h001] = 32'h1;
        requests_before = tmpl_requests;
        check_reg(12'h455, 32'd0);
        write_reg(12'h555, 32'h1234_5678);
        if (tmpl_requests != requests_before) begin
            fail("template request sent while RX_EN is set");
        end
        check_reg(12'h008, 32'h0000_4020);
        write_reg(12'h001, 32'h0000_0000);
        shadow[12'h001] = 32'h0;
        check_reg(12'h555, {1'b1, 7'd0, 8'h55, 16'hBEEF});
        write_reg(12'h009, 32'h0000_0020);

        // REG_RST_N IN THE MIDDLE OF A WRITE
        // The reset is swept across the whole handshake. Every write must be
        // either performed once with its own value or not at all.
        performed = 0;
        skipped = 0;
        for (int step = 0; step < 120; step++) begin
            logic [31:0] old_value;
            logic [31:0] new_value;
            mode_value = 17'(32'h1_0000 + step * 977);
            check_reg(12'h002, shadow[2]);
            old_value = shadow[2];
            writes_before = mode_writes;
            @(posedge reg_clk);
            #2;
            reg_req   = 1'b1;
            reg_we    = 1'b1;
            reg_addr  = 12'h002;
            reg_wdata = {15'h7FFF, mode_value};
            #(step * 2.13 + 0.4);
            reg_rst_n = 1'b0;
            reg_req   = 1'b0;
            reg_we    = $urandom;
            reg_addr  = $urandom;
            reg_wdata = $urandom;
            repeat (5) @(posedge reg_clk);
            #3 reg_rst_n = 1'b1;
            repeat (3) @(posedge reg_clk);
            access(1'b0, 12'h002, 32'd0, rdata);
            new_value = rdata;
            if (mode_writes - writes_before == 1 && new_value == 32'(mode_value)) begin
                performed++;
                shadow[2] = new_value;
            end else if (mode_writes == writes_before && new_value == old_value) begin
                skipped++;
            end else begin
                fail($sformatf("cut write: %0d pulses, MODE %h, before %h, written %h",
                               mode_writes - writes_before, new_value, old_value, mode_value));
            end
        end
        if (performed == 0 || skipped == 0) begin
            fail($sformatf("reset sweep did not reach both outcomes (%0d performed, %0d not)",
                           performed, skipped));
        end
        $display("reg_rst_n sweep: %0d writes performed, %0d not performed", performed, skipped);

        // A request raised and dropped during reg_rst_n is ignored, and the
        // hold registers keep the last request
        writes_before = mode_writes;
        hold_before = {u_regport.hold_we, u_regport.hold_addr, u_regport.hold_wdata};
        reg_rst_n = 1'b0;
        repeat (2) @(posedge reg_clk);
        #2;
        reg_req = 1'b1; reg_we = 1'b1; reg_addr = 12'h001; reg_wdata = 32'h1F;
        repeat (2) @(posedge reg_clk);
        #2 reg_req = 1'b0;
        repeat (2) @(posedge reg_clk);
        #3 reg_rst_n = 1'b1;
        repeat (3) @(posedge reg_clk);
        if (mode_writes != writes_before || reg_ack) begin
            fail("request during reg_rst_n was performed or acknowledged");
        end
        if ({u_regport.hold_we, u_regport.hold_addr, u_regport.hold_wdata} !== hold_before) begin
            fail("hold registers loaded during reg_rst_n");
        end
        check_reg(12'h001, shadow[1]);
        check_reg(12'h002, shadow[2]);
        check_reg(12'h00D, 32'd3);
        check_reg(12'h008, 32'h0000_4000);

        // reg_rst_n while a template access waits, then a new request at once
        tmpl_delay = 120;
        fork
            begin
                @(posedge reg_clk);
                #2;
                reg_req = 1'b1; reg_we = 1'b0; reg_addr = 12'h4C4; reg_wdata = '0;
                repeat (4) @(posedge reg_clk);
                #1 reg_rst_n = 1'b0;
                reg_req = 1'b0;
                repeat (5) @(posedge reg_clk);
                #3 reg_rst_n = 1'b1;
            end
        join
        if (!u_regs.tmpl_busy) begin
            fail("template access not waiting during the reg_rst_n test");
        end
        tmpl_delay = 2;
        check_reg(12'h000, 32'h5050_4D52);
        check_reg(12'h4C4, {1'b0, 7'd0, 8'hC4, 16'hBEEF});

        // RST_N WITH A PENDING REQUEST
        write_reg(12'h004, 32'h000A_BCDE);
        shadow[4] = 32'h000A_BCDE;
        write_reg(12'h001, 32'h0000_001E);
        @(posedge clk);
        #1 rst_n = 1'b0;
        writes_before = mode_writes;
        fork
            begin
                write_reg(12'h002, 32'h0000_4321);
            end
            begin
                // No acknowledge while the receiver is in reset
                repeat (60) begin
                    @(posedge clk);
                    if (reg_ack) begin
                        fail("acknowledge during rst_n");
                    end
                end
                #1 rst_n = 1'b1;
            end
        join
        if (mode_writes != writes_before + 1) begin
            fail($sformatf("pending MODE write performed %0d times", mode_writes - writes_before));
        end
        reset_shadow();
        shadow[2] = 32'h0000_4321;
        check_map();
        check_outputs();
        check_reg(12'h008, 32'h0000_0000);

        // A read pending across rst_n returns the reset value
        write_reg(12'h005, 32'h0000_0101);
        @(posedge clk);
        #1 rst_n = 1'b0;
        fork
            check_reg(12'h005, 32'h0000_031C);
            begin
                repeat (50) @(posedge clk);
                #1 rst_n = 1'b1;
            end
        join

        // rst_n swept across a MODE write. The write stands when rst_n falls after the clk edge
        // that follows its access edge and the reset then clears MODE, and it is performed again
        // after the release when rst_n falls before. A reset in the cycle after the access edge
        // clears the first pulse before the mode controller takes it, so the write pulses once.
        for (int step = 0; step < 60; step++) begin
            realtime     assert_time;
            logic [31:0] expected;
            mode_value = 17'(step * 1231 + 5);
            writes_before = mode_writes;
            access_edge_time = 0;
            watch_addr = 12'h002;
            watching = 1'b1;
            fork
                write_reg(12'h002, {15'd0, mode_value});
                begin
                    #(step * 4.7 + 1.0);
                    rst_n = 1'b0;
                    assert_time = $realtime;
                    #(40.0);
                    rst_n = 1'b1;
                end
            join
            watching = 1'b0;
            expected = (access_edge_time != 0 && access_edge_time + 6.666 < assert_time) ? 32'h0 : {15'd0, mode_value};
            if (access_edge_time == 0 || (access_edge_time + 6.666 - assert_time > 0.5 || assert_time - access_edge_time - 6.666 > 0.5)) begin
                check_reg(12'h002, expected);
            end
            if (mode_writes != writes_before + 1) begin
                fail($sformatf("MODE write cut by rst_n %0.1f ns after its access edge pulsed %0d times",
                               assert_time - access_edge_time, mode_writes - writes_before));
            end
        end

        // rst_n swept across a LOCK_WAIT read. The read returns the value before the reset when
        // rst_n falls after the second clk edge after its access edge, and the reset value when it
        // falls before that edge.
        performed = 0;
        skipped = 0;
        for (int step = 0; step < 60; step++) begin
            realtime     assert_time;
            logic [31:0] expected;
            write_reg(12'h007, 32'h0001_2345);
            access_edge_time = 0;
            watch_addr = 12'h007;
            watching = 1'b1;
            fork
                access(1'b0, 12'h007, 32'd0, rdata);
                begin
                    #(step * 4.7 + 1.0);
                    rst_n = 1'b0;
                    assert_time = $realtime;
                    #(40.0);
                    rst_n = 1'b1;
                end
            join
            watching = 1'b0;
            if (access_edge_time != 0 && assert_time > access_edge_time + 2 * 6.666) begin
                expected = 32'h0001_2345;
                performed++;
            end else begin
                expected = 32'h000C_0000;
                skipped++;
            end
            if (access_edge_time == 0 || (access_edge_time + 2 * 6.666 - assert_time > 0.5 || assert_time - access_edge_time - 2 * 6.666 > 0.5)) begin
                if (rdata !== expected) begin
                    fail($sformatf("LOCK_WAIT read cut by rst_n %0.1f ns after its access edge returned %h, expected %h",
                                   assert_time - access_edge_time, rdata, expected));
                end
            end
        end
        if (performed == 0 || skipped == 0) begin
            fail($sformatf("read sweep did not reach both outcomes (%0d before the reset, %0d after)", performed, skipped));
        end
        $display("rst_n read sweep: %0d reads answered before the reset, %0d after", performed, skipped);

        // A write whose reg_req is held after reg_ack keeps reg_ack high across rst_n and is not
        // performed again
        for (int hold = 1; hold <= 6; hold++) begin
            for (int cut = 0; cut < 3; cut++) begin
                int wait_cycles = 0;
                writes_before = mode_writes;
                @(posedge reg_clk);
                #2;
                reg_req = 1'b1; reg_we = 1'b1; reg_addr = 12'h002; reg_wdata = 32'h0000_1357;
                do begin
                    @(posedge reg_clk);
                    wait_cycles++;
                end while (!reg_ack && wait_cycles < 400);
                if (!reg_ack) begin
                    fail("no acknowledge for a held MODE write");
                end
                fork
                    begin
                        #(2.0 + cut * 17.0);
                        rst_n = 1'b0;
                        #(30.0);
                        rst_n = 1'b1;
                    end
                    repeat (hold) begin
                        @(posedge reg_clk);
                        if (!reg_ack) begin
                            fail($sformatf("reg_ack fell while a MODE write was held %0d cycles", hold));
                        end
                    end
                join
                #2 reg_req = 1'b0;
                wait_cycles = 0;
                while (reg_ack && wait_cycles < 400) begin
                    @(posedge reg_clk);
                    wait_cycles++;
                end
                repeat (4) @(posedge reg_clk);
                if (mode_writes != writes_before + 1) begin
                    fail($sformatf("held MODE write cut by rst_n pulsed %0d times", mode_writes - writes_before));
                end
                check_reg(12'h002, 32'h0);
            end
        end

        if (errors == 0) begin
            $display("tb_reg_port PASS (%0d accesses)", accesses);
        end else begin
            $display("tb_reg_port FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("tb_reg_port FAIL (watchdog)");
        $finish;
    end

endmodule
