// Register map of the receiver in the clk domain.
module ppm_reg_file (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          sram_rst_n,       // template path reset, asserted and released on clk edges

    // Access from the register port
    input  logic          access_valid,
    input  logic          access_we,
    input  logic [11:0]   access_addr,
    input  logic [31:0]   access_wdata,
    output logic          access_done,
    output logic [31:0]   access_rdata,

    // Control
    output logic          rx_en,
    output logic          loop_en,
    output logic          ctrl_acq_en,
    output logic          auto_mode,
    output logic          ctrl_manual_hyp,
    output logic          mode_write,
    output logic [16:0]   mode_wdata,
    output logic [15:0]   dwell_len,
    output logic [7:0]    loop_threshold,
    output logic [3:0]    loop_kp_shift,
    output logic [3:0]    loop_ki_shift,
    output logic [3:0]    loop_t_shift,
    output logic [5:0]    corr_threshold,
    output logic [1:0]    corr_miss_limit,
    output logic          search_start,
    output logic [19:0]   lock_wait,
    output logic [47:0]   cw_len,
    output logic [319:0]  coef,
    output logic [63:0]   lane_hyp,
    output logic          hdr_write,        // to the lane rows' copies
    output logic [3:0]    hdr_write_word,
    output logic [27:0]   hdr_write_data,
    input  logic [27:0]   hdr_read_data,    // from lane row 0's copy, word access_addr[3:0]

    // Search results
    output logic [5:0]    res_addr,
    input  logic [31:0]   res_rdata,
    input  logic [23:0]   best,
    input  logic [12:0]   best_offset,

    // Template access
    output logic          tmpl_req,
    output logic          tmpl_we,
    output logic          tmpl_sel,
    output logic [7:0]    tmpl_addr,
    output logic [31:0]   tmpl_wdata,
    input  logic          tmpl_done,
    input  logic [31:0]   tmpl_rdata,
    input  logic          tmpl_refused,

    // Status
    input  logic          search_busy,
    input  logic          search_done,
    input  logic          locked,
    input  logic          switch_pending,
    input  logic          ebuf_overflow,
    input  logic          search_dropped,
    input  logic          auto_failed,
    input  logic          auto_locked,
    input  logic          no_signal,
    input  logic [1:0]    cur_order,
    input  logic [1:0]    cur_width,
    input  logic [31:0]   fe_gaps,
    input  logic [31:0]   ebuf_drops,
    input  logic [12:0]   track_offset,
    input  logic          lock_lost,        // one cycle after each lock loss
    input  logic [7:0]    metal_revision    // from the metal-programmable ties
);

    // ADDRESSES
    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_CTRL         = 12'h001;
    localparam logic [11:0] ADDR_MODE         = 12'h002;
    localparam logic [11:0] ADDR_DWELL        = 12'h003;
    localparam logic [11:0] ADDR_LOOP         = 12'h004;
    localparam logic [11:0] ADDR_CORR         = 12'h005;
    localparam logic [11:0] ADDR_SEARCH       = 12'h006;
    localparam logic [11:0] ADDR_LOCK_WAIT    = 12'h007;
    localparam logic [11:0] ADDR_STATUS       = 12'h008;
    localparam logic [11:0] ADDR_STATUS_CLR   = 12'h009;
    localparam logic [11:0] ADDR_FE_GAPS      = 12'h00A;
    localparam logic [11:0] ADDR_EBUF_DROPS   = 12'h00B;
    localparam logic [11:0] ADDR_TRACK_OFFSET = 12'h00C;
    localparam logic [11:0] ADDR_LOCK_LOSSES  = 12'h00D;
    localparam logic [11:0] ADDR_REVISION     = 12'h00E;
    localparam logic [11:0] ADDR_BEST         = 12'h010;
    localparam logic [11:0] ADDR_BEST_OFFSET  = 12'h011;
    localparam logic [9:0]  PAGE_CW_LEN       = 10'h008;    // 0x020 to 0x023
    localparam logic [7:0]  PAGE_COEF         = 8'h04;      // 0x040 to 0x04F
    localparam logic [7:0]  PAGE_LANE_HYP     = 8'h05;      // 0x050 to 0x05F
    localparam logic [7:0]  PAGE_HDR          = 8'h08;      // 0x080 to 0x08F
    localparam logic [5:0]  PAGE_RES          = 6'h04;      // 0x100 to 0x13F
    localparam logic [2:0]  PAGE_TMPL         = 3'b010;     // 0x400 to 0x5FF

    // RESET VALUES
    localparam logic [31:0]       BLOCK_ID         = 32'h5050_4D52;
    localparam logic [7:0]        BASE_REVISION    = 8'h30;         // release 3.0
    localparam logic [15:6]       DWELL_RESET      = 10'd128;       // 8192 cycles
    localparam logic [19:0]       LOOP_RESET       = 20'h8_6208;
    localparam logic [5:0]        CORR_THR_RESET   = 6'h1C;
    localparam logic [1:0]        CORR_MISS_RESET  = 2'd3;
    localparam logic [19:0]       LOCK_WAIT_RESET  = 20'hC_0000;
    localparam logic [3:0][11:0]  CW_LEN_RESET     = {12'd2192, 12'd2552, 12'd3056, 12'd3812};
    localparam logic [19:0]       COEF_RESET       = 20'h0_0010;

    // STORAGE
    logic [4:0]             ctrl_q;
    logic [16:0]            mode_q;
    logic [15:6]            dwell_q;
    logic [19:0]            loop_q;
    logic [5:0]             corr_threshold_q;
    logic [1:0]             corr_miss_q;
    logic [19:0]            lock_wait_q;
    logic [7:4]             sticky_q;
    logic [3:0][11:0]       cw_len_q;
    logic [15:0][19:0]      coef_q;
    logic [15:0][3:0]       lane_hyp_q;
    logic [15:0]            lock_losses_q;

    logic                   write;
    logic                   tmpl_hit;
    logic                   tmpl_busy;
    logic                   tmpl_local_refuse;
    logic                   tmpl_zero_rdata;
    logic [31:0]            status_word;
    logic [31:0]            register_rdata;
    logic [31:0]            table_rdata;
    logic [31:0]            result_rdata;
    logic                   read_busy;
    logic [31:0]            read_register_q;
    logic [31:0]            read_table_q;
    logic [31:0]            read_result_q;
    logic [15:0]            read_losses_q;
    logic [31:0]            read_data;
    logic [7:4]             sticky_set;
    logic [7:4]             sticky_clear;
    logic                   lost_sticky_q;          // STATUS[14]

    // DECODE
    assign write             = access_valid && access_we;
    assign tmpl_hit          = access_addr[11:9] == PAGE_TMPL;
    assign tmpl_local_refuse = access_valid && tmpl_hit && rx_en;
    assign res_addr          = access_addr[5:0];

    // CONTROL REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_q           <= '0;
            mode_q           <= '0;
            dwell_q          <= DWELL_RESET;
            loop_q           <= LOOP_RESET;
            corr_threshold_q <= CORR_THR_RESET;
            corr_miss_q      <= CORR_MISS_RESET;
            lock_wait_q      <= LOCK_WAIT_RESET;
        end else if (write) begin
            if (access_addr == ADDR_CTRL) begin
                ctrl_q <= access_wdata[4:0];
            end
            if (access_addr == ADDR_MODE) begin
                mode_q <= access_wdata[16:0];
            end
            if (access_addr == ADDR_DWELL) begin
                dwell_q <= access_wdata[15:6];
            end
            if (access_addr == ADDR_LOOP) begin
                loop_q <= access_wdata[19:0];
            end
            if (access_addr == ADDR_CORR) begin
                corr_threshold_q <= access_wdata[5:0];
                corr_miss_q      <= access_wdata[9:8];
            end
            if (access_addr == ADDR_LOCK_WAIT) begin
                lock_wait_q <= access_wdata[19:0];
            end
        end
    end

    // Write pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_write   <= 1'b0;
            search_start <= 1'b0;
        end else begin
            mode_write   <= write && access_addr == ADDR_MODE;
            search_start <= write && access_addr == ADDR_SEARCH && access_wdata[0];
        end
    end

    // TABLES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw_len_q   <= CW_LEN_RESET;
            coef_q     <= {16{COEF_RESET}};
            lane_hyp_q <= '0;
        end else if (write) begin
            for (int c = 0; c < 4; c++) begin
                if (access_addr[11:2] == PAGE_CW_LEN && access_addr[1:0] == 2'(c)) begin
                    cw_len_q[c] <= access_wdata[11:0];
                end
            end
            for (int h = 0; h < 16; h++) begin
                if (access_addr[11:4] == PAGE_COEF && access_addr[3:0] == 4'(h)) begin
                    coef_q[h] <= access_wdata[19:0];
                end
                if (access_addr[11:4] == PAGE_LANE_HYP && access_addr[3:0] == 4'(h)) begin
                    lane_hyp_q[h] <= access_wdata[3:0];
                end
            end
        end
    end

    // STICKY STATUS
    // A set in the same cycle as its clear wins, so no event is lost.
    assign sticky_set   = {auto_failed, search_dropped, tmpl_local_refuse || (tmpl_done && tmpl_refused), ebuf_overflow};
    assign sticky_clear = (write && access_addr == ADDR_STATUS_CLR) ? access_wdata[7:4] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_q <= '0;
        end else begin
            sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
        end
    end

    // LOCK LOST, STICKY
    // A loss in the cycle of its clear sets the bit again, so no loss is lost to a clear.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_sticky_q <= 1'b0;
        end else begin
            lost_sticky_q <= lock_lost || (lost_sticky_q && !(write && access_addr == ADDR_STATUS_CLR && access_wdata[14]));
        end
    end

    assign status_word = {17'd0, lost_sticky_q, cur_width, cur_order, no_signal, auto_locked, sticky_q, switch_pending, locked, search_done, search_busy};

    // LOCK LOSSES
    // A write clears the count, and a loss in the same cycle is counted after the clear, so that no
    // loss is lost. The count stops at its largest value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_losses_q <= '0;
        end else if (write && access_addr == ADDR_LOCK_LOSSES) begin
            lock_losses_q <= {15'd0, lock_lost};
        end else if (lock_lost && lock_losses_q != '1) begin
            lock_losses_q <= lock_losses_q + 16'd1;
        end
    end

    // TEMPLATE ACCESS
    // The request flops feed the correlator's template state machine, which
    // drives the template SRAMs, so they take the correlator's template path
    // reset, which asserts and releases on clk edges (LINZ-PPMRX plan, Fine correlator).
    always_ff @(posedge clk or negedge sram_rst_n) begin
        if (!sram_rst_n) begin
            tmpl_req   <= 1'b0;
            tmpl_we    <= 1'b0;
            tmpl_sel   <= 1'b0;
            tmpl_addr  <= '0;
            tmpl_wdata <= '0;
        end else begin
            tmpl_req <= access_valid && tmpl_hit && !rx_en;
            if (access_valid && tmpl_hit && !rx_en) begin
                tmpl_we    <= access_we;
                tmpl_sel   <= access_addr[8];
                tmpl_addr  <= access_addr[7:0];
                tmpl_wdata <= access_wdata;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_busy <= 1'b0;
        end else if (access_valid && tmpl_hit && !rx_en) begin
            tmpl_busy <= 1'b1;
        end else if (tmpl_done) begin
            tmpl_busy <= 1'b0;
        end
    end

    assign tmpl_zero_rdata = tmpl_refused || tmpl_we;

    // READ
    // The mux is split in three parts, registered apart and ORed in the
    // answering cycle. The lock-loss count has a fourth part of its own, so that adding it left the
    // register part's paths as they were.
    always_comb begin
        register_rdata = '0;
        if (access_addr == ADDR_ID) begin
            register_rdata = BLOCK_ID;
        end
        if (access_addr == ADDR_CTRL) begin
            register_rdata[4:0] = ctrl_q;
        end
        if (access_addr == ADDR_MODE) begin
            register_rdata[16:0] = mode_q;
        end
        if (access_addr == ADDR_DWELL) begin
            register_rdata[15:6] = dwell_q;
        end
        if (access_addr == ADDR_LOOP) begin
            register_rdata[19:0] = loop_q;
        end
        if (access_addr == ADDR_CORR) begin
            register_rdata[5:0] = corr_threshold_q;
            register_rdata[9:8] = corr_miss_q;
        end
        if (access_addr == ADDR_LOCK_WAIT) begin
            register_rdata[19:0] = lock_wait_q;
        end
        if (access_addr == ADDR_STATUS) begin
            register_rdata = status_word;
        end
        if (access_addr == ADDR_FE_GAPS) begin
            register_rdata = fe_gaps;
        end
        if (access_addr == ADDR_EBUF_DROPS) begin
            register_rdata = ebuf_drops;
        end
        if (access_addr == ADDR_TRACK_OFFSET) begin
            register_rdata[12:0] = track_offset;
        end
        if (access_addr == ADDR_BEST) begin
            register_rdata[23:0] = best;
        end
        if (access_addr == ADDR_BEST_OFFSET) begin
            register_rdata[12:0] = best_offset;
        end
        if (access_addr == ADDR_REVISION) begin
            register_rdata[15:0] = {BASE_REVISION, metal_revision};
        end
    end

    always_comb begin
        table_rdata = '0;
        if (access_addr[11:2] == PAGE_CW_LEN) begin
            table_rdata[11:0] = cw_len_q[access_addr[1:0]];
        end
        if (access_addr[11:4] == PAGE_COEF) begin
            table_rdata[19:0] = coef_q[access_addr[3:0]];
        end
        if (access_addr[11:4] == PAGE_LANE_HYP) begin
            table_rdata[3:0] = lane_hyp_q[access_addr[3:0]];
        end
        if (access_addr[11:4] == PAGE_HDR) begin
            for (int j = 0; j < 4; j++) begin
                table_rdata[8*j +: 7] = hdr_read_data[7*j +: 7];
            end
        end
    end

    assign result_rdata = (access_addr[11:6] == PAGE_RES) ? res_rdata : 32'd0;

    // Read register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy        <= 1'b0;
            read_register_q  <= '0;
            read_table_q     <= '0;
            read_result_q    <= '0;
            read_losses_q    <= '0;
        end else begin
            read_busy <= access_valid && !access_we && !tmpl_hit;
            if (access_valid) begin
                read_register_q <= register_rdata;
                read_table_q    <= table_rdata;
                read_result_q   <= result_rdata;
                read_losses_q   <= (access_addr == ADDR_LOCK_LOSSES) ? lock_losses_q : 16'd0;
            end
        end
    end

    assign read_data = read_register_q | read_table_q | read_result_q | {16'd0, read_losses_q};

    // A register read ends one cycle after its access, a template access with
    // the correlator's answer, anything else at once. Writes and refused reads
    // return 0.
    assign access_done  = (access_valid && (access_we || tmpl_hit) && !(tmpl_hit && !rx_en)) || read_busy || (tmpl_busy && tmpl_done);
    assign access_rdata = read_busy ? read_data : ((tmpl_busy && !tmpl_zero_rdata) ? tmpl_rdata : 32'd0);

    // OUTPUTS
    assign rx_en           = ctrl_q[0];
    assign loop_en         = ctrl_q[1];
    assign ctrl_acq_en     = ctrl_q[2];
    assign auto_mode       = ctrl_q[3];
    assign ctrl_manual_hyp = ctrl_q[4];
    assign mode_wdata      = mode_q;
    assign dwell_len       = (dwell_q[15:9] == '0) ? 16'd512 : {dwell_q, 6'd0};
    assign loop_threshold  = loop_q[7:0];
    assign loop_kp_shift   = loop_q[11:8];
    assign loop_ki_shift   = loop_q[15:12];
    assign loop_t_shift    = loop_q[19:16];
    assign corr_threshold  = corr_threshold_q;
    assign corr_miss_limit = corr_miss_q;
    assign lock_wait       = lock_wait_q;
    assign coef            = coef_q;
    assign lane_hyp        = lane_hyp_q;

    // HEADER TABLE COPIES
    // The table is held only in the lane rows, one copy a row, so that only the write crosses the
    // SRAM strips. Reads come from row 0's copy.
    assign hdr_write      = write && access_addr[11:4] == PAGE_HDR;
    assign hdr_write_word = access_addr[3:0];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            hdr_write_data[7*j +: 7] = access_wdata[8*j +: 7];
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            cw_len[12*c +: 12] = (cw_len_q[c][11:6] == '0) ? 12'd64 : cw_len_q[c];
        end
    end

endmodule
