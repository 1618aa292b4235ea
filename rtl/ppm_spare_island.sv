// Spare gates and reset flops for later changes in metal alone.
module ppm_spare_island #(
    parameter int FLOPS      = 8,
    parameter int INVERTERS  = 4,
    parameter int NANDS      = 6,
    parameter int NORS       = 6,
    parameter int ANDS       = 2,
    parameter int ORS        = 2,
    parameter int XORS       = 2,
    parameter int MUXES      = 10,
    parameter int BUFFERS_2  = 4,
    parameter int BUFFERS_4  = 2,
    parameter int BUFFERS_8  = 2,
    parameter int DELAYS     = 0
) (
    input  logic clk,
    input  logic rst_n
);

    // The inputs of each cell are held by a tie cell of its own, and every output is left open, so
    // that a change cuts one tie net and leaves the others as they are. The flops run on a free
    // clock, so the multiplexers outnumber them, one to hold each flop in a unit behind a clock gate.

    // FLOPS
    for (genvar i = 0; i < FLOPS; i++) begin : g_flop
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_dfrbpq_1 u_cell (.CLK (clk), .D (tie), .RESET_B (rst_n), .Q ());
    end

    // GATES
    for (genvar i = 0; i < INVERTERS; i++) begin : g_inv
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_inv_1 u_cell (.A (tie), .Y ());
    end

    for (genvar i = 0; i < NANDS; i++) begin : g_nand
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_nand2_1 u_cell (.A (tie), .B (tie), .Y ());
    end

    for (genvar i = 0; i < NORS; i++) begin : g_nor
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_nor2_1 u_cell (.A (tie), .B (tie), .Y ());
    end

    for (genvar i = 0; i < ANDS; i++) begin : g_and
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_and2_1 u_cell (.A (tie), .B (tie), .X ());
    end

    for (genvar i = 0; i < ORS; i++) begin : g_or
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_or2_1 u_cell (.A (tie), .B (tie), .X ());
    end

    for (genvar i = 0; i < XORS; i++) begin : g_xor
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_xor2_1 u_cell (.A (tie), .B (tie), .X ());
    end

    for (genvar i = 0; i < MUXES; i++) begin : g_mux
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_mux2_1 u_cell (.A0 (tie), .A1 (tie), .S (tie), .X ());
    end

    // BUFFERS
    for (genvar i = 0; i < BUFFERS_2; i++) begin : g_buf2
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_buf_2 u_cell (.A (tie), .X ());
    end

    for (genvar i = 0; i < BUFFERS_4; i++) begin : g_buf4
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_buf_4 u_cell (.A (tie), .X ());
    end

    for (genvar i = 0; i < BUFFERS_8; i++) begin : g_buf8
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_buf_8 u_cell (.A (tie), .X ());
    end

    // HOLD DELAYS
    for (genvar i = 0; i < DELAYS; i++) begin : g_delay
        logic tie;
        (* keep *) sg13g2_tielo u_tie (.L_LO (tie));
        (* keep *) sg13g2_dlygate4sd3_1 u_cell (.A (tie), .X ());
    end

endmodule
