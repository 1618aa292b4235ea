// Slot former and timing loop replaying bins from a file, for comparison with the reference model.
module tb_replay;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic [47:0]     trk_bins = '0;
    logic [8:0]      trk_fc = '0;
    logic            restart = 1'b0;
    logic [1:0]      restart_order = '0;
    logic [1:0]      restart_width = '0;
    logic [12:0]     restart_sym = '0;
    logic [12:0]     restart_rem = '0;
    logic            move_later;
    logic            move_earlier;
    logic            track_active;
    logic [12:0]     track_offset;
    logic            slot_restart;
    logic [4:0]      slot_valid;
    logic [4:0][7:0] slot_count;
    logic [4:0][8:0] slot_error;
    logic [4:0][7:0] slot_number;
    logic [4:0][1:0] slot_order;
    logic [4:0][1:0] slot_width;
    logic [4:0]      slot_cw;
    logic [4:0]      slot_send;
    logic            switch_taken;
    logic [31:0]     loop_word = 32'h0008_6208;

    ppm_slot_former u_slot (
        .clk           (clk),
        .rst_n         (rst_n),
        .trk_bins      (trk_bins),
        .trk_fc        (trk_fc),
        .rx_en         (1'b1),
        .restart       (restart),
        .restart_order (restart_order),
        .restart_width (restart_width),
        .restart_sym   (restart_sym),
        .restart_rem   (restart_rem),
        .pend_valid    (1'b0),
        .pend_order    (2'd0),
        .pend_width    (2'd0),
        .move_later    (move_later),
        .move_earlier  (move_earlier),
        .locked        (1'b0),
        .cw_valid      (1'b0),
        .cw_next       (13'd0),
        .switch_taken  (switch_taken),
        .track_active  (track_active),
        .track_offset  (track_offset),
        .slot_restart  (slot_restart),
        .slot_valid    (slot_valid),
        .slot_count    (slot_count),
        .slot_error    (slot_error),
        .slot_number   (slot_number),
        .slot_order    (slot_order),
        .slot_width    (slot_width),
        .slot_cw       (slot_cw),
        .slot_send     (slot_send)
    );

    ppm_timing_loop u_loop (
        .clk          (clk),
        .rst_n        (rst_n),
        .loop_en      (1'b1),
        .track_active (track_active),
        .restart      (restart),
        .threshold    (loop_word[7:0]),
        .kp_shift     (loop_word[11:8]),
        .ki_shift     (loop_word[15:12]),
        .t_shift      (loop_word[19:16]),
        .slot_valid   (slot_valid),
        .slot_count   (slot_count),
        .slot_error   (slot_error),
        .move_later   (move_later),
        .move_earlier (move_earlier)
    );

    // Input: one line per input cycle, 48-bit bins in hex. The restart frames
    // input cycle start_cycle as the first counted one.
    initial begin
        int     file_in;
        int     file_out;
        int     order;
        int     width;
        int     offset;
        int     start_cycle;
        int     cycles;
        int     span;
        string  in_name;
        string  out_name;
        logic [47:0] line_bins;
        void'($value$plusargs("in=%s", in_name));
        void'($value$plusargs("out=%s", out_name));
        void'($value$plusargs("order=%d", order));
        void'($value$plusargs("width=%d", width));
        void'($value$plusargs("offset=%d", offset));
        void'($value$plusargs("start=%d", start_cycle));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("loop=%h", loop_word));
        span = 80 << (order + width);
        file_in = $fopen(in_name, "r");
        file_out = $fopen(out_name, "w");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            // Lanes seen now belong to the previous input cycle.
            for (int l = 0; l < 5; l++) begin
                if (slot_valid[l]) begin
                    $fwrite(file_out, "slot %0d %0d %0d %0d\n", cycle - 1, slot_number[l], slot_count[l], $signed(slot_error[l]));
                end
            end
            $fwrite(file_out, "index %0d %0d\n", cycle, u_slot.sym);
            void'($fscanf(file_in, "%h\n", line_bins));
            trk_bins = line_bins;
            trk_fc = 9'(cycle % 320);
            restart = (cycle == start_cycle - 2);
            restart_order = 2'(order);
            restart_width = 2'(width);
            restart_sym = 13'((((16 * (start_cycle - 1) - offset) % span) + span) % span);
            restart_rem = 13'(span) - restart_sym;
        end
        $fclose(file_out);
        $finish;
    end

endmodule
