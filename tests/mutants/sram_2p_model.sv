// Two-port 256x32 SRAM macro as ppm_sram_2p uses it: port A reads, port B writes.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    // ARRAY
    // The wrapper ties A_WEN, B_REN and both BIST enables low, so the model has no write on
    // port A, no read on port B and no BIST path. The array has no reset.
    logic [31:0] mem [256];
    logic [31:0] read_data;

    // READ PORT
    // A read takes the word as it was before the edge, also where port B writes it at that edge.
    always_ff @(posedge A_CLK) begin
        if (A_MEN && A_REN) begin
            read_data <= mem[A_ADDR];
        end
    end

    assign A_DOUT = read_data;
    assign B_DOUT = '0;

    // WRITE PORT
    always_ff @(posedge B_CLK) begin
        if (B_MEN && B_WEN) begin
            mem[B_ADDR] <= (mem[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
        end
    end

endmodule
