// Mode controller: applies mode requests, holds locked switches and runs the auto-mode trial.
module ppm_mode_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rx_en,
    input  logic        auto_mode,
    input  logic        mode_write,
    input  logic [16:0] mode_value,
    input  logic [8:0]  trk_fc,
    input  logic        trk_started,
    input  logic        locked,
    input  logic        switch_taken,
    input  logic        cand_valid,
    input  logic [2:0]  cand_count,
    input  logic [15:0] cand_list,
    input  logic [12:0] best_offset,
    input  logic [19:0] lock_wait,
    output logic        restart,
    output logic [1:0]  restart_order,
    output logic [1:0]  restart_width,
    output logic [12:0] restart_sym,
    output logic [12:0] restart_rem,
    output logic        pend_valid,
    output logic [1:0]  pend_order,
    output logic [1:0]  pend_width,
    output logic        switch_pending,
    output logic        auto_failed,
    output logic        auto_locked,
    output logic [1:0]  cur_order,
    output logic [1:0]  cur_width
);

    // Lock that is still reported for an earlier mode is ignored this long.
    localparam logic [4:0] BLANK_CYCLES = 5'd24;

    // REQUEST SOURCES
    // mode_value already holds the written MODE in the cycle of mode_write.
    logic rx_en_seen;
    logic rx_rise;
    logic user_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_en_seen <= 1'b0;
        end else begin
            rx_en_seen <= rx_en;
        end
    end

    assign rx_rise = rx_en & ~rx_en_seen;
    assign user_request = mode_write & rx_en;

    // AUTO-MODE TRIAL
    logic        trial;
    logic [2:0]  trial_index;
    logic [2:0]  trial_count;
    logic [15:0] trial_hyps;
    logic [12:0] trial_offset;
    logic [19:0] trial_wait;
    logic [4:0]  trial_blank;
    logic        trial_issue;
    logic [3:0]  trial_hyp;
    logic        trial_end;

    assign trial_hyp = trial_hyps[4 * trial_index[1:0] +: 4];
    assign trial_end = mode_write | ~rx_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trial <= 1'b0;
            trial_index <= '0;
            trial_count <= '0;
            trial_hyps <= '0;
            trial_offset <= '0;
            trial_wait <= '0;
            trial_blank <= '0;
            trial_issue <= 1'b0;
            auto_failed <= 1'b0;
            auto_locked <= 1'b0;
        end else begin
            trial_issue <= 1'b0;
            auto_failed <= 1'b0;
            if (cand_valid && auto_mode && rx_en && !mode_write) begin
                trial_count <= cand_count;
                trial_hyps <= cand_list;
                trial_offset <= best_offset;
                trial_index <= '0;
                auto_locked <= 1'b0;
                if (cand_count == 3'd0) begin
                    trial <= 1'b0;
                    auto_failed <= 1'b1;
                end else begin
                    trial <= 1'b1;
                    trial_issue <= 1'b1;
                    trial_wait <= lock_wait;
                    trial_blank <= BLANK_CYCLES;
                end
            end else if (trial) begin
                if (trial_end) begin
                    trial <= 1'b0;
                end else if (trial_blank != 5'd0) begin
                    trial_blank <= trial_blank - 5'd1;
                end else if (locked) begin
                    trial <= 1'b0;
                    auto_locked <= 1'b1;
                end else if (trial_wait != 20'd0) begin
                    trial_wait <= trial_wait - 20'd1;
                end else if (trial_index + 3'd1 == trial_count) begin
                    trial <= 1'b0;
                    auto_failed <= 1'b1;
                end else begin
                    trial_index <= trial_index + 3'd1;
                    trial_issue <= 1'b1;
                    trial_wait <= lock_wait;
                    trial_blank <= BLANK_CYCLES;
                end
            end
            if (mode_write) begin
                auto_locked <= 1'b0;
            end
        end
    end

    // ARBITRATION
    // A write or RX_EN rising wins over the trial, and a locked write waits
    // for the codeword boundary.
    logic        take_user;
    logic        take_trial;
    logic        take_pending;
    logic        hold_user;
    logic [1:0]  new_order;
    logic [1:0]  new_width;
    logic [12:0] new_offset;
    logic        queue_valid;
    logic [1:0]  queue_order;
    logic [1:0]  queue_width;
    logic [12:0] queue_offset;
    logic [12:0] pend_offset;

    assign hold_user = user_request & locked;
    assign take_user = (user_request & ~locked) | rx_rise;
    assign take_trial = ~take_user & ~hold_user & trial_issue & trial;
    assign take_pending = ~take_user & ~hold_user & ~take_trial & pend_valid & ~locked & ~switch_taken & rx_en;

    always_comb begin
        new_order = mode_value[1:0];
        new_width = mode_value[3:2];
        new_offset = mode_value[16:4];
        if (take_trial) begin
            new_order = trial_hyp[3:2];
            new_width = trial_hyp[1:0];
            new_offset = trial_offset;
        end
        if (take_pending) begin
            new_order = pend_order;
            new_width = pend_width;
            new_offset = pend_offset;
        end
    end

    // PENDING SWITCH
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
            pend_order <= '0;
            pend_width <= '0;
            pend_offset <= '0;
        end else begin
            if (switch_taken || take_pending || take_user || take_trial || !rx_en) begin
                pend_valid <= 1'b0;
            end
            if (hold_user) begin
                pend_valid <= 1'b1;
                pend_order <= mode_value[1:0];
                pend_width <= mode_value[3:2];
                pend_offset <= mode_value[16:4];
            end
        end
    end

    assign switch_pending = pend_valid;

    // CONVERSION TO THE SLOT FORMER'S INDEX
    // A request launches at once, or from the queue once the frame has
    // started. The result frames the input cycle that enters stage 1 four
    // edges after launch.
    logic        take_any;
    logic        launch;
    logic [8:0]  target_fc;
    logic [2:0]  launch_span;
    logic [1:0]  launch_order;
    logic [1:0]  launch_width;
    logic [12:0] launch_offset;
    logic [1:0]  flight_valid;
    logic [1:0][1:0] flight_order;
    logic [1:0][1:0] flight_width;
    logic [12:0] converted;
    logic [12:0] flight_span;

    assign take_any = take_user | take_trial | take_pending;
    assign launch = (take_any | queue_valid) & trk_started & rx_en;
    assign launch_order = take_any ? new_order : queue_order;
    assign launch_width = take_any ? new_width : queue_width;
    assign launch_offset = take_any ? new_offset : queue_offset;
    assign target_fc = (trk_fc >= 9'd316) ? (trk_fc - 9'd316) : (trk_fc + 9'd4);
    assign launch_span = {1'b0, launch_order} + {1'b0, launch_width};
    assign flight_span = 13'd80 << ({1'b0, flight_order[1]} + {1'b0, flight_width[1]});

    ppm_frame_offset u_convert (
        .clk         (clk),
        .rst_n       (rst_n),
        .frame_count (target_fc),
        .position    (launch_offset),
        .span        (launch_span),
        .offset      (converted)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 1'b0;
            queue_order <= '0;
            queue_width <= '0;
            queue_offset <= '0;
            flight_valid <= '0;
            flight_order <= '0;
            flight_width <= '0;
            restart <= 1'b0;
            restart_order <= '0;
            restart_width <= '0;
            restart_sym <= '0;
            restart_rem <= 13'd80;
            cur_order <= '0;
            cur_width <= '0;
        end else begin
            if (launch || !rx_en) begin
                queue_valid <= 1'b0;
            end else if (take_any) begin
                queue_valid <= 1'b1;
                queue_order <= new_order;
                queue_width <= new_width;
                queue_offset <= new_offset;
            end
            flight_valid <= {flight_valid[0], launch};
            flight_order <= {flight_order[0], launch_order};
            flight_width <= {flight_width[0], launch_width};
            restart <= flight_valid[1] & rx_en;
            restart_order <= flight_order[1];
            restart_width <= flight_width[1];
            restart_sym <= converted;
            restart_rem <= flight_span - converted;
            if (flight_valid[1]) begin
                cur_order <= flight_order[1];
                cur_width <= flight_width[1];
            end else if (switch_taken) begin
                cur_order <= pend_order;
                cur_width <= pend_width;
            end
        end
    end

    // INVARIANTS
    always @(posedge clk) begin
        if (rst_n && flight_valid[1]) begin
            assert (converted < flight_span);
        end
    end

endmodule
