// Register port, clk side: request synchronizer, field capture and access sequencing.
module ppm_reg_port_core (
    input  logic        clk,
    input  logic        rst_n,            // reg_rst_n, synchronized into clk
    input  logic        regs_rst_n,       // reset of the register file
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

    logic       request_sync;
    logic       regs_up;                  // register file out of reset
    logic       regs_ready;               // regs_up, synchronized
    logic       captured;                 // fields of this request are in clk registers
    logic       capture;
    logic       pending;                  // captured, access not yet started
    logic       busy;                     // access started, not yet done
    logic       cut;                      // request fell while busy
    logic       finish;
    logic [2:0] confirm;                  // done, waiting for regs_ready
    logic       rearm;

    ppm_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_sync)
    );

    // REGISTER FILE STATE
    // rst_n clears the register file at any moment, and this side keeps its
    // handshake across it. regs_up falls with the file's reset and reaches the
    // sequencer through two flops. An access is acknowledged three cycles after
    // it completes, once regs_ready shows that regs_up was still high one edge
    // after completion, which covers the spread of the reset tree. Any access
    // not yet acknowledged when regs_ready falls is started again after the
    // release, whatever state the reset left it in.
    always_ff @(posedge clk or negedge regs_rst_n) begin
        if (!regs_rst_n) begin
            regs_up <= 1'b0;
        end else begin
            regs_up <= 1'b1;
        end
    end

    ppm_sync #(
        .WIDTH (1)
    ) u_regs_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (regs_up),
        .sync_out (regs_ready)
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
    assign access_valid = pending && request_sync && regs_ready && !core_ack && !busy && (confirm == 3'd0);
    assign finish       = request_sync && access_done && (access_valid || !cut);
    assign rearm        = !regs_ready && !core_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            busy    <= 1'b0;
            cut     <= 1'b0;
            confirm <= '0;
        end else if (rearm) begin
            pending <= request_sync;
            busy    <= 1'b0;
            cut     <= 1'b0;
            confirm <= '0;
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

            confirm[0] <= finish;
            confirm[1] <= confirm[0] && request_sync;
            confirm[2] <= confirm[1] && request_sync;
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
        end else if (confirm[2] && regs_ready) begin
            core_ack <= 1'b1;
        end
    end

    // Read data
    // No reset: the word is loaded before the acknowledge rises, held while it
    // is high and read only under it.
    always_ff @(posedge clk) begin
        if (finish) begin
            core_rdata <= access_rdata;
        end
    end

endmodule
