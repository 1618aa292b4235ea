// Register port, clk side: request synchronizer, field capture and access sequencing.
module ppm_reg_port_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,          // from the reg_clk side
    input  logic        hold_we,          // held on the reg_clk side
    input  logic [11:0] hold_addr,
    input  logic [31:0] hold_wdata,
    output logic        core_ack,
    output logic [31:0] core_rdata,
    output logic        access_valid,     // to the register file
    output logic        access_we,
    output logic [11:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [31:0] access_rdata
);

    logic request_sync;
    logic captured;                       // fields of this request are in clk registers
    logic capture;
    logic pending;                        // captured, access not yet started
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

    // FIELD CAPTURE
    // The held fields are sampled once, in the cycle the synchronized request
    // arrives, so the capture is the only path from reg_clk and carries no logic.
    assign capture = request_sync && !captured && !core_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured     <= 1'b0;
            access_we    <= 1'b0;
            access_addr  <= '0;
            access_wdata <= '0;
        end else begin
            if (!request_sync) begin
                captured <= 1'b0;
            end else if (capture) begin
                captured <= 1'b1;
            end

            if (capture) begin
                access_we    <= hold_we;
                access_addr  <= hold_addr;
                access_wdata <= hold_wdata;
            end
        end
    end

    // ACCESS
    assign access_valid = pending && request_sync && !core_ack && !busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            busy    <= 1'b0;
            cut     <= 1'b0;
        end else begin
            if (!request_sync || access_valid) begin
                pending <= 1'b0;
            end else if (capture) begin
                pending <= 1'b1;
            end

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
            core_ack <= 1'b0;
        end else if (!request_sync) begin
            core_ack <= 1'b0;
        end else if (access_done && (access_valid || !cut)) begin
            core_ack <= 1'b1;
        end
    end

    // Read data
    // No reset: an acknowledge that rst_n cuts may already be in the reg_clk
    // synchronizer, and the host then takes this word with it. Cleared, it
    // would hand the host a 0 in place of the register's value.
    always_ff @(posedge clk) begin
        if (request_sync && access_done && (access_valid || !cut)) begin
            core_rdata <= access_rdata;
        end
    end

endmodule
