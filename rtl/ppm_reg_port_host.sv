// Register port, host side on reg_clk.
module ppm_reg_port_host (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        request,          // to the clk side
    output logic        hold_we,
    output logic [11:0] hold_addr,
    output logic [31:0] hold_wdata,
    input  logic        core_ack,         // from the clk side
    input  logic [31:0] core_rdata
);

    logic ack_sync;
    logic start;
    logic acked;                          // this request has been answered
    logic out_of_reset;
    logic ack_rise;

    // ACKNOWLEDGE RETURN
    ppm_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (reg_rst_n),
        .async_in (core_ack),
        .sync_out (ack_sync)
    );

    // REQUEST
    // A new request waits until the clk side has dropped its acknowledge,
    // so the hold registers never change under an access in progress. The
    // hold registers have no reset, so starts are also blocked during
    // reg_rst_n to keep a cut request intact.
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            out_of_reset <= 1'b0;
        end else begin
            out_of_reset <= 1'b1;
        end
    end

    assign start    = reg_req && !request && !ack_sync && out_of_reset;
    assign ack_rise = ack_sync && request && !acked;

    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (!reg_req) begin
            request <= 1'b0;
        end
    end

    // Hold registers
    // No reset: a request cut by reg_rst_n must still find its address and
    // data here when the clk side performs it.
    always_ff @(posedge reg_clk) begin
        if (start) begin
            hold_we    <= reg_we;
            hold_addr  <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    // ACKNOWLEDGE AND READ DATA
    // Each request is acknowledged once. An rst_n on the clk side clears its
    // acknowledge and then performs the held request again, and that second
    // acknowledge must not answer the host twice or answer its next request.
    always_ff @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            acked     <= 1'b0;
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
        end else begin
            if (start) begin
                acked <= 1'b0;
            end else if (ack_rise) begin
                acked <= 1'b1;
            end

            if (ack_rise) begin
                reg_ack   <= 1'b1;
                reg_rdata <= core_rdata;
            end else if (!ack_sync) begin
                reg_ack <= 1'b0;
            end
        end
    end

endmodule
