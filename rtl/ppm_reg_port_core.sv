// Register port, clk side: request synchronizer and access sequencing.
module ppm_reg_port_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,          // from the reg_clk side
    output logic        core_ack,
    output logic [31:0] core_rdata,
    output logic        access_valid,     // to the register file
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    logic request_sync;
    logic busy;                           // access started, not yet done
    logic cut;                            // request fell while busy

    ppm_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    // ACCESS
    assign access_valid = request_sync && !core_ack && !busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            cut  <= 1'b0;
        end else begin
            if (access_valid && !access_done) begin
                busy <= 1'b1;
            end else if (access_done) begin
                busy <= 1'b0;
            end

            if (access_valid) begin
                cut <= 1'b0;
            end else if (busy && !request_sync) begin
                cut <= 1'b1;
            end
        end
    end

    // ACKNOWLEDGE
    // An access whose request fell while it waited is completed but not
    // acknowledged, so a later request is never answered with its data.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ack   <= 1'b0;
            core_rdata <= '0;
        end else if (!request_sync) begin
            core_ack <= 1'b0;
        end else if (access_done && (access_valid || !cut)) begin
            core_ack   <= 1'b1;
            core_rdata <= access_rdata;
        end
    end

endmodule
