// Symbol offset in the global frame, (16 * frame_count - position) mod NW, two cycles late.
module ppm_frame_offset (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [8:0]  frame_count,
    input  logic [12:0] position,
    input  logic [2:0]  span,          // order code plus width code
    output logic [12:0] offset
);

    // Ten frames (10240 bins) keep the difference positive for any 13-bit position.
    logic [13:0] difference;
    logic [9:0]  quotient;
    logic [9:0]  low_mask;
    logic [9:0]  quotient_q;
    logic [9:0]  low_q;
    logic [2:0]  span_q;
    logic [5:0]  nibble_sum;
    logic [4:0]  fold_sum;
    logic [2:0]  residue;
    logic [12:0] result;

    // STAGE 1
    assign difference = {1'b0, frame_count, 4'b0000} + 14'd10240 - {1'b0, position};
    assign quotient = 10'(difference >> (4'd4 + {1'b0, span}));
    assign low_mask = (10'd16 << span) - 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quotient_q <= '0;
            low_q <= '0;
            span_q <= '0;
        end else begin
            quotient_q <= quotient;
            low_q <= difference[9:0] & low_mask;
            span_q <= span;
        end
    end

    // STAGE 2
    // 16 and 256 are both 1 mod 5, so nibbles add up to the same residue.
    assign nibble_sum = {2'b00, quotient_q[3:0]} + {2'b00, quotient_q[7:4]} + {4'b0000, quotient_q[9:8]};
    assign fold_sum = {1'b0, nibble_sum[3:0]} + {3'b000, nibble_sum[5:4]};

    always_comb begin
        if (fold_sum >= 5'd15) begin
            residue = 3'(fold_sum - 5'd15);
        end else if (fold_sum >= 5'd10) begin
            residue = 3'(fold_sum - 5'd10);
        end else if (fold_sum >= 5'd5) begin
            residue = 3'(fold_sum - 5'd5);
        end else begin
            residue = fold_sum[2:0];
        end
    end

    assign result = ({10'd0, residue} << (4'd4 + {1'b0, span_q})) | {3'b000, low_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= '0;
        end else begin
            offset <= result;
        end
    end

endmodule
