// Register port: four-phase handshake from reg_clk into the clk domain.
module ppm_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        clk,
    input  logic        rst_n,            // reg_rst_n, synchronized into clk
    input  logic        regs_rst_n,       // reset of the register file
    output logic        access_valid,
    output logic        access_we,
    output logic [11:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    logic        request;
    logic        hold_we;
    logic [11:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;

    ppm_reg_port_host u_host (
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .request    (request),
        .hold_we    (hold_we),
        .hold_addr  (hold_addr),
        .hold_wdata (hold_wdata),
        .core_ack   (core_ack),
        .core_rdata (core_rdata)
    );

    ppm_reg_port_core u_core (
        .clk          (clk),
        .rst_n        (rst_n),
        .regs_rst_n   (regs_rst_n),
        .request      (request),
        .hold_we      (hold_we),
        .hold_addr    (hold_addr),
        .hold_wdata   (hold_wdata),
        .core_ack     (core_ack),
        .core_rdata   (core_rdata),
        .access_valid (access_valid),
        .access_we    (access_we),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

endmodule
