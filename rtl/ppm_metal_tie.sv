// Constant bit that a change of wires and vias alone can flip.
module ppm_metal_tie #(
    parameter bit VALUE = 1'b0
) (
    output logic value
);

    logic high;
    logic low;

    // Both tie cells stay in every release, so that flipping the bit moves only the output's
    // connection from one cell's pin to the other's.
    (* keep *) sg13g2_tiehi u_high (
        .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
        .L_LO (low)
    );

    assign value = VALUE ? high : low;

endmodule
