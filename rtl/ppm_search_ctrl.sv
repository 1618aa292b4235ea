// Search controller: hypothesis assignment, dwell timing, result gather and ranking.
module ppm_search_ctrl #(
    parameter int N_LANES = 16
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_mode,

    // BIN BROADCAST
    input  logic [8:0]             lane_fc,
    input  logic                   lane_started,

    // CONFIGURATION
    input  logic                   search_start,
    input  logic                   acq_en,
    input  logic                   manual_hyp,
    input  logic [15:0]            dwell_len,
    input  logic [63:0]            lane_hyp,

    // LANES
    output logic [N_LANES-1:0]     lane_run,
    output logic                   lane_dwell_start,
    output logic [4*N_LANES-1:0]   lane_hyp_out,
    input  logic [N_LANES-1:0]     lane_result_valid,
    output logic [N_LANES-1:0]     lane_pick,       // one-hot, to the result bus
    input  logic [63:0]            lane_gathered,   // the picked lane's result

    // STATUS AND RESULTS
    output logic                   search_busy,
    output logic                   search_done,
    output logic                   no_signal,
    output logic                   search_dropped,
    output logic [23:0]            best,
    output logic [12:0]            best_offset,
    output logic                   cand_valid,
    input  logic [5:0]             res_addr,
    output logic [31:0]            res_rdata
);

    localparam int PER_ORDER = N_LANES / 4;
    localparam int DWELLS    = (4 + PER_ORDER - 1) / PER_ORDER;

    // LANE ASSIGNMENT
    // Lane l keeps order l / PER_ORDER and steps its width by PER_ORDER each
    // dwell of a search. A lane without a width in a dwell sits it out.
    // Continuous dwells keep the lanes and hypotheses of the last dwell.
    logic [N_LANES-1:0] second_mask;
    logic [3:0]         auto_hyp [N_LANES][2];

    for (genvar l = 0; l < N_LANES; l++) begin : g_assign
        localparam int ORDER  = l / PER_ORDER;
        localparam int WIDTH0 = l % PER_ORDER;
        localparam int WIDTH1 = WIDTH0 + PER_ORDER;

        assign auto_hyp[l][0] = 4'(4 * ORDER + WIDTH0);
        assign auto_hyp[l][1] = (WIDTH1 < 4) ? 4'(4 * ORDER + WIDTH1) : 4'(4 * ORDER + WIDTH0);
        assign second_mask[l] = (DWELLS > 1) && (WIDTH1 < 4);
    end

    // DWELL GRID
    logic       grid;
    logic       pending;
    logic       dwelling;
    logic       in_search;
    logic       manual_q;
    logic       dwell_index;
    logic [9:0] ticks;
    logic [9:0] dwell_ticks;
    logic       dwell_end;
    logic       accept;
    logic       begin_search;
    logic       last_dwell;
    logic       go_on;
    logic       upcoming;

    assign grid         = lane_started & (lane_fc[5:0] == 6'd0);
    assign dwell_end    = grid & dwelling & (ticks == 10'd0);
    assign begin_search = grid & pending;
    assign accept       = search_start & ~search_busy;
    assign dwell_ticks  = (dwell_len[15:9] == 7'd0) ? 10'd7 : dwell_len[15:6] - 10'd1;
    assign last_dwell   = manual_q | (DWELLS == 1) | dwell_index;
    assign go_on        = acq_en;
    assign upcoming     = dwell_index | (in_search & ~last_dwell);

    assign lane_dwell_start = begin_search | dwell_end;

    // LANE STATE
    // A lane that rejoins at a dwell end is clocked from the cycle before, so
    // that it sees the dwell start.
    logic [N_LANES-1:0] active;
    logic [N_LANES-1:0] evaluating;
    logic [N_LANES-1:0] collect;
    logic [N_LANES-1:0] ready;
    logic [N_LANES-1:0] following;          // lanes of the dwell after the current one
    logic [N_LANES-1:0] active_next;
    logic [N_LANES-1:0] evaluating_next;
    logic [N_LANES-1:0] collect_next;
    logic               await_rank;
    logic               rank_start;
    logic               take;
    logic [N_LANES-1:0] ready_next;
    logic [N_LANES-1:0] pick;               // lowest ready lane, one-hot
    logic [N_LANES-1:0] pick_next;

    logic               wake;

    assign take = |ready;

    // The lane to gather next is picked a cycle ahead, from the next ready
    // mask, so the result bus mux has a registered one-hot select.
    assign ready_next = (lane_result_valid & collect) | (ready & ~pick);
    assign pick_next  = ready_next & (~ready_next + N_LANES'(1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick <= '0;
        end else begin
            pick <= pick_next;
        end
    end
    assign wake = lane_started & dwelling & (ticks == 10'd0) & (lane_fc[5:0] == 6'd63);

    always_comb begin
        if (in_search & ~last_dwell) begin
            following = second_mask;
        end else if (go_on) begin
            following = active;
        end else begin
            following = '0;
        end
    end

    always_comb begin
        active_next     = active;
        evaluating_next = evaluating;
        collect_next    = collect;
        if (accept) begin
            active_next = '1;
        end
        if (begin_search) begin
            active_next = '1;
        end else if (dwell_end) begin
            evaluating_next = evaluating | active;
            if (in_search) begin
                collect_next = collect | active;
            end
            active_next = following;
        end
        evaluating_next = evaluating_next & ~lane_result_valid;
        collect_next    = collect_next & ~lane_result_valid;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= 1'b0;
            dwelling    <= 1'b0;
            in_search   <= 1'b0;
            manual_q    <= 1'b0;
            dwell_index <= 1'b0;
            ticks       <= '0;
            active      <= '0;
            evaluating  <= '0;
            collect     <= '0;
            ready       <= '0;
            await_rank  <= 1'b0;
            lane_run    <= '0;
        end else begin
            active     <= active_next;
            evaluating <= evaluating_next;
            collect    <= collect_next;
            lane_run   <= active_next | evaluating_next | lane_result_valid | (wake ? following : '0);
            if (accept) begin
                pending <= 1'b1;
            end
            if (begin_search) begin
                manual_q    <= manual_hyp;
                pending     <= 1'b0;
                dwelling    <= 1'b1;
                in_search   <= 1'b1;
                dwell_index <= 1'b0;
                ticks       <= dwell_ticks;
            end else if (dwell_end) begin
                ticks <= dwell_ticks;
                if (in_search & ~last_dwell) begin
                    dwell_index <= 1'b1;
                end else begin
                    in_search  <= 1'b0;
                    await_rank <= in_search;
                    dwelling   <= go_on;
                end
            end else if (grid & dwelling) begin
                ticks <= ticks - 10'd1;
            end
            if (rank_start) begin
                await_rank <= 1'b0;
            end
            ready <= ready_next;
        end
    end

    // HYPOTHESIS OUTPUT
    // MANUAL_HYP and LANE_HYP are taken at the first dwell start of a search
    // and held, so a lane keeps its order until the search and the dwells
    // after it are evaluated.
    logic [4*N_LANES-1:0] first_hyps;
    logic [4*N_LANES-1:0] held_hyps;

    always_comb begin
        for (int l = 0; l < N_LANES; l++) begin
            first_hyps[4*l +: 4] = manual_hyp ? lane_hyp[4*l +: 4] : auto_hyp[l][0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_hyps <= '0;
        end else begin
            for (int l = 0; l < N_LANES; l++) begin
                if (begin_search) begin
                    held_hyps[4*l +: 4] <= first_hyps[4*l +: 4];
                end else if (~manual_q) begin
                    held_hyps[4*l +: 4] <= auto_hyp[l][upcoming];
                end
            end
        end
    end

    assign lane_hyp_out = pending ? first_hyps : held_hyps;

    // RESULT GATHER
    logic [63:0] bus;
    logic [63:0] bus_next;
    logic        bus_valid;
    logic [15:0] res_valid;
    logic [12:0] res_guard   [16];
    logic [15:0] res_data    [16];
    logic [7:0]  res_phase   [16];
    logic [15:0] res_periods [16];
    logic [4:0]  res_header  [16];
    logic [3:0]  bus_hyp;

    assign bus_hyp = bus[61:58];

    // The result bus is an OR chain through the lane rows, outside this unit.
    assign lane_pick = pick;
    assign bus_next  = lane_gathered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus       <= '0;
            bus_valid <= 1'b0;
        end else begin
            bus_valid <= take;
            bus       <= bus_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= '0;
        end else begin
            if (accept) begin
                res_valid <= '0;
            end else if (bus_valid) begin
                res_valid[bus_hyp] <= 1'b1;
            end
        end
    end

    // Each RES entry has its own clock gate in place of 59 load multiplexers.
    // Lanes are gathered lowest first and an entry is written once per search,
    // so the lowest lane provides a hypothesis that several lanes share.
    for (genvar h = 0; h < 16; h++) begin : g_res
        logic        entry_clk;
        logic [12:0] guard_q;
        logic [15:0] data_q;
        logic [7:0]  phase_q;
        logic [15:0] periods_q;
        logic [4:0]  header_q;

        ppm_clock_gate u_gate (
            .clk       (clk),
            .enable    (bus_valid & (bus_hyp == 4'(h)) & ~res_valid[h]),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                guard_q   <= '0;
                data_q    <= '0;
                phase_q   <= '0;
                periods_q <= '0;
                header_q  <= '0;
            end else begin
                guard_q   <= bus[12:0];
                data_q    <= bus[28:13];
                phase_q   <= bus[36:29];
                periods_q <= bus[52:37];
                header_q  <= bus[57:53];
            end
        end

        assign res_guard[h]   = guard_q;
        assign res_data[h]    = data_q;
        assign res_phase[h]   = phase_q;
        assign res_periods[h] = periods_q;
        assign res_header[h]  = header_q;
    end

    // RANKING
    // Result a beats b when E_a * G_b > E_b * G_a. Both products are formed
    // serially, one bit of G per cycle, so no wide multiplier sits in one cycle.
    typedef enum logic [2:0] {
        RANK_IDLE,
        RANK_SCAN,
        RANK_MULTIPLY,
        RANK_COMPARE,
        RANK_CANDIDATES,
        RANK_PUBLISH
    } rank_state_t;

    rank_state_t rank_state;
    logic [3:0]  scan;
    logic        have_best;
    logic [3:0]  best_hyp;
    logic [15:0] best_data;
    logic [12:0] best_guard;
    logic [7:0]  best_phase;
    logic [15:0] scan_data;
    logic [12:0] scan_guard;
    logic [12:0] shift_best;
    logic [12:0] shift_scan;
    logic [3:0]  bit_count;
    logic [28:0] product_scan;              // E_scan * G_best
    logic [28:0] product_best;              // E_best * G_scan
    logic        scan_live;

    assign rank_start = (rank_state == RANK_IDLE) & await_rank & (collect == '0) & (ready == '0) & ~bus_valid;
    assign scan_live  = res_valid[scan] & (res_data[scan] != 16'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rank_state   <= RANK_IDLE;
            scan         <= '0;
            have_best    <= 1'b0;
            best_hyp     <= '0;
            best_data    <= '0;
            best_guard   <= '0;
            best_phase   <= '0;
            scan_data    <= '0;
            scan_guard   <= '0;
            shift_best   <= '0;
            shift_scan   <= '0;
            bit_count    <= '0;
            product_scan <= '0;
            product_best <= '0;
        end else begin
            case (rank_state)
                RANK_IDLE: begin
                    if (rank_start) begin
                        rank_state <= RANK_SCAN;
                        scan       <= '0;
                        have_best  <= 1'b0;
                    end
                end
                RANK_SCAN: begin
                    if (scan_live & ~have_best) begin
                        have_best  <= 1'b1;
                        best_hyp   <= scan;
                        best_data  <= res_data[scan];
                        best_guard <= res_guard[scan];
                        best_phase <= res_phase[scan];
                    end
                    if (scan_live & have_best) begin
                        rank_state   <= RANK_MULTIPLY;
                        scan_data    <= res_data[scan];
                        scan_guard   <= res_guard[scan];
                        shift_best   <= best_guard;
                        shift_scan   <= res_guard[scan];
                        bit_count    <= 4'd12;
                        product_scan <= '0;
                        product_best <= '0;
                    end else if (scan == 4'd15) begin
                        rank_state <= RANK_CANDIDATES;
                    end else begin
                        scan <= scan + 4'd1;
                    end
                end
                RANK_MULTIPLY: begin
                    product_scan <= {product_scan[27:0], 1'b0} + (shift_best[12] ? 29'(scan_data) : 29'd0);
                    product_best <= {product_best[27:0], 1'b0} + (shift_scan[12] ? 29'(best_data) : 29'd0);
                    shift_best   <= {shift_best[11:0], 1'b0};
                    shift_scan   <= {shift_scan[11:0], 1'b0};
                    bit_count    <= bit_count - 4'd1;
                    if (bit_count == 4'd0) begin
                        rank_state <= RANK_COMPARE;
                    end
                end
                RANK_COMPARE: begin
                    if (product_scan > product_best) begin
                        best_hyp   <= scan;
                        best_data  <= scan_data;
                        best_guard <= scan_guard;
                        best_phase <= res_phase[scan];
                    end
                    if (scan == 4'd15) begin
                        rank_state <= RANK_CANDIDATES;
                    end else begin
                        rank_state <= RANK_SCAN;
                        scan       <= scan + 4'd1;
                    end
                end
                RANK_CANDIDATES: begin
                    rank_state <= RANK_PUBLISH;
                end
                default: begin
                    rank_state <= RANK_IDLE;
                end
            endcase
        end
    end

    // CANDIDATES
    // Hypotheses with the best's M*W have order + width equal to the best's.
    // They are listed by header score, highest first, then by index, which
    // rises with the order.
    logic [2:0] period_code;
    logic [3:0] cand_ok;
    logic [4:0] cand_header [4];
    logic [3:0] cand_hyp    [4];
    logic [3:0] cand_ok_q;
    logic [4:0] cand_header_q [4];
    logic [3:0] cand_hyp_q    [4];
    logic [1:0] cand_rank   [4];
    logic [2:0] cand_count;
    logic [23:0] best_next;

    assign period_code = {1'b0, best_hyp[3:2]} + {1'b0, best_hyp[1:0]};

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            logic [2:0] width;
            width          = period_code - 3'(c);
            cand_hyp[c]    = {2'(c), width[1:0]};
            cand_ok[c]     = (period_code >= 3'(c)) & (width <= 3'd3) & res_valid[cand_hyp[c]];
            cand_header[c] = res_header[cand_hyp[c]];
        end
    end

    always_comb begin
        cand_count = '0;
        for (int c = 0; c < 4; c++) begin
            cand_count = cand_count + 3'(cand_ok_q[c]);
            cand_rank[c] = '0;
            for (int other = 0; other < 4; other++) begin
                if ((other != c) & cand_ok_q[other]) begin
                    if ((cand_header_q[other] > cand_header_q[c]) |
                        ((cand_header_q[other] == cand_header_q[c]) & (other < c))) begin
                        cand_rank[c] = cand_rank[c] + 2'd1;
                    end
                end
            end
        end
        best_next = '0;
        best_next[3:0] = best_hyp;
        best_next[6:4] = cand_count;
        // Constant slices only: a variable part-select here was read differently by synthesis.
        for (int slot = 0; slot < 4; slot++) begin
            for (int c = 0; c < 4; c++) begin
                if (cand_ok_q[c] & (cand_rank[c] == 2'(slot))) begin
                    best_next[8 + 4 * slot +: 4] = cand_hyp_q[c];
                end
            end
        end
    end

    // RES COPY
    // The host reads a copy taken as the search is published, so RES keeps the
    // last search's results while the next one gathers and ranks its own.
    logic        publish;
    logic        copy_clk;
    logic [15:0] shown_valid;
    logic [12:0] shown_guard   [16];
    logic [15:0] shown_data    [16];
    logic [7:0]  shown_phase   [16];
    logic [15:0] shown_periods [16];
    logic [4:0]  shown_header  [16];

    assign publish = (rank_state == RANK_PUBLISH);

    ppm_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (publish),
        .test_mode (test_mode),
        .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            shown_valid <= '0;
            for (int h = 0; h < 16; h++) begin
                shown_guard[h]   <= '0;
                shown_data[h]    <= '0;
                shown_phase[h]   <= '0;
                shown_periods[h] <= '0;
                shown_header[h]  <= '0;
            end
        end else begin
            shown_valid <= res_valid;
            for (int h = 0; h < 16; h++) begin
                shown_guard[h]   <= res_guard[h];
                shown_data[h]    <= res_data[h];
                shown_phase[h]   <= res_phase[h];
                shown_periods[h] <= res_periods[h];
                shown_header[h]  <= res_header[h];
            end
        end
    end

    // RES READ
    logic [3:0] read_hyp;

    assign read_hyp = res_addr[5:2];

    always_comb begin
        res_rdata = '0;
        if (shown_valid[read_hyp]) begin
            case (res_addr[1:0])
                2'd0:    res_rdata = {19'd0, shown_guard[read_hyp]};
                2'd1:    res_rdata = {16'd0, shown_data[read_hyp]};
                2'd2:    res_rdata = {shown_periods[read_hyp], 8'd0, shown_phase[read_hyp]};
                default: res_rdata = {15'd0, 1'b1, 4'd0, read_hyp, 3'd0, shown_header[read_hyp]};
            endcase
        end
    end

    // STATUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_ok_q      <= '0;
            for (int c = 0; c < 4; c++) begin
                cand_header_q[c] <= '0;
                cand_hyp_q[c]    <= '0;
            end
            search_busy    <= 1'b0;
            search_done    <= 1'b0;
            no_signal      <= 1'b0;
            search_dropped <= 1'b0;
            cand_valid     <= 1'b0;
            best           <= '0;
            best_offset    <= '0;
        end else begin
            search_dropped <= search_start & search_busy;
            cand_valid     <= 1'b0;
            if (rank_state == RANK_CANDIDATES) begin
                cand_ok_q <= cand_ok;
                for (int c = 0; c < 4; c++) begin
                    cand_header_q[c] <= cand_header[c];
                    cand_hyp_q[c]    <= cand_hyp[c];
                end
            end
            if (accept) begin
                search_busy <= 1'b1;
                search_done <= 1'b0;
            end
            if (publish) begin
                search_busy <= 1'b0;
                search_done <= 1'b1;
                cand_valid  <= 1'b1;
                no_signal   <= ~have_best;
                if (have_best) begin
                    best        <= best_next;
                    best_offset <= 13'(best_phase) << ({1'b0, best_hyp[1:0]} + 3'd2);
                end else begin
                    best        <= '0;
                    best_offset <= '0;
                end
            end
        end
    end

endmodule
