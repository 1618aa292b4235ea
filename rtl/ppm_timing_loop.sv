// Timing loop: proportional-integral filter on the slot early-late errors.
module ppm_timing_loop (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            loop_en,
    input  logic            track_active,
    input  logic            restart,
    input  logic [7:0]      threshold,
    input  logic [3:0]      kp_shift,
    input  logic [3:0]      ki_shift,
    input  logic [3:0]      t_shift,
    input  logic [4:0]      slot_valid,
    input  logic [4:0][7:0] slot_count,
    input  logic [4:0][8:0] slot_error,
    output logic            move_later,
    output logic            move_earlier
);

    // Bins of input cycle i sit in stage 1 after edge 1. The slot sums of
    // cycle i are registered at edge 2, their error sum at edge 3 and acc at
    // edge 4. The slot former turns acc into a move while it frames cycle
    // i + 4, which it loads at edge 5.

    localparam int ACC_MAX = (1 << 23) - 1;
    localparam int ACC_MIN = -(1 << 23);

    // ERROR SUM
    logic [4:0]         qualified;
    logic signed [11:0] error_total;
    logic signed [11:0] error_sum;
    logic signed [29:0] error_scaled;

    always_comb begin
        error_total = '0;
        for (int l = 0; l < 5; l++) begin
            qualified[l] = slot_valid[l] & (slot_count[l] >= threshold);
            if (qualified[l]) begin
                error_total = error_total + 12'(signed'(slot_error[l]));
            end
        end
    end

    // HOLD
    // A restart zeroes the loop for four updates, so the moves for the first
    // three cycles after it are zero and errors framed before it are dropped.
    logic [1:0] clear_count;
    logic       hold;

    assign hold = ~loop_en | ~track_active | restart | (clear_count != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_count <= '0;
        end else if (restart) begin
            clear_count <= 2'd3;
        end else if (clear_count != 2'd0) begin
            clear_count <= clear_count - 2'd1;
        end
    end

    // FILTER
    logic signed [23:0] acc;
    logic signed [23:0] integ;
    logic signed [23:0] integ_shifted;
    logic signed [29:0] step_size;
    logic [23:0]        high_mask;     // bits at and above T_SHIFT
    logic [23:0]        acc_bits;
    logic signed [29:0] integ_sum;
    logic signed [23:0] acc_next;
    logic signed [23:0] integ_next;

    // acc >= 2^T and acc <= -2^T as bit tests on decoded shift masks
    assign acc_bits = acc;
    assign move_later = ~acc_bits[23] & |(acc_bits & high_mask);
    assign move_earlier = acc_bits[23] & (|(~acc_bits & high_mask) | &(~acc_bits | high_mask));

    // The three moves are summed in parallel and picked late, because the move
    // decode from acc is as deep as the carry-save stage.
    logic [29:0]      partial_sum;
    logic [29:0]      partial_carry;
    logic [2:0][29:0] move_step;
    logic [2:0][29:0] candidate;

    assign partial_sum = 30'(acc) ^ 30'(integ_shifted) ^ error_scaled;
    assign partial_carry = ((30'(acc) & 30'(integ_shifted)) | (30'(acc) & error_scaled) | (30'(integ_shifted) & error_scaled)) << 1;
    assign move_step[0] = -step_size;
    assign move_step[1] = '0;
    assign move_step[2] = step_size;

    // Each candidate is saturated on its own, and the move only picks one.
    logic [2:0][23:0] candidate_sat;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic [29:0] sum_bits;
            logic [29:0] carry_bits;
            sum_bits = partial_sum ^ partial_carry ^ move_step[k];
            carry_bits = ((partial_sum & partial_carry) | (partial_sum & move_step[k]) | (partial_carry & move_step[k])) << 1;
            candidate[k] = sum_bits + carry_bits;
            if (signed'(candidate[k]) > 30'sd8388607) begin
                candidate_sat[k] = 24'(ACC_MAX);
            end else if (signed'(candidate[k]) < -30'sd8388608) begin
                candidate_sat[k] = 24'(ACC_MIN);
            end else begin
                candidate_sat[k] = candidate[k][23:0];
            end
        end
    end

    // The integrator is shifted before its saturation, which then picks
    // between the shifted sum and the shifted limits.
    logic signed [23:0] integ_sum_shifted;
    logic               integ_high;
    logic               integ_low;
    logic signed [23:0] integ_max_shifted;
    logic signed [23:0] integ_min_shifted;
    logic signed [23:0] integ_shifted_next;

    assign integ_max_shifted = 24'sd8388607 >>> ki_shift;
    assign integ_min_shifted = -24'sd8388608 >>> ki_shift;

    always_comb begin
        acc_next = candidate_sat[1];
        if (move_later) begin
            acc_next = candidate_sat[0];
        end
        if (move_earlier) begin
            acc_next = candidate_sat[2];
        end
        integ_sum = 30'(integ) + 30'(error_sum);
        integ_high = integ_sum > 30'sd8388607;
        integ_low = integ_sum < -30'sd8388608;
        integ_sum_shifted = 24'(integ_sum >>> ki_shift);
        if (integ_high) begin
            integ_next = 24'(ACC_MAX);
            integ_shifted_next = integ_max_shifted;
        end else if (integ_low) begin
            integ_next = 24'(ACC_MIN);
            integ_shifted_next = integ_min_shifted;
        end else begin
            integ_next = 24'(integ_sum);
            integ_shifted_next = integ_sum_shifted;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_sum <= '0;
            error_scaled <= '0;
            step_size <= 30'sd256;
            high_mask <= 24'hFFFF00;
            acc <= '0;
            integ <= '0;
            integ_shifted <= '0;
        end else begin
            error_sum <= error_total;
            error_scaled <= 30'(error_total) <<< kp_shift;
            step_size <= 30'sd1 <<< t_shift;
            high_mask <= 24'hFFFFFF << t_shift;
            if (hold) begin
                acc <= '0;
                integ <= '0;
                integ_shifted <= '0;
            end else begin
                acc <= acc_next;
                integ <= integ_next;
                integ_shifted <= integ_shifted_next;
            end
        end
    end

endmodule
