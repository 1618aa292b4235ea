// Elastic buffer between the metric unit and the decoder link.
module ppm_ebuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        beat_valid,
    input  logic [39:0] beat_data,
    input  logic        beat_first,
    input  logic [1:0]  beat_order,
    output logic [39:0] dec_data,
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic        dec_first,
    output logic [1:0]  dec_order,
    output logic        overflow,
    output logic [31:0] drops
);

    localparam int ENTRY_BITS = 43;
    localparam int FIFO_DEPTH = 3;

    logic [8:0]            fill;           // beats held anywhere in the buffer
    logic                  full;
    logic                  accept;
    logic                  pop;

    logic                  write_valid;
    logic [ENTRY_BITS-1:0] write_entry;
    logic [7:0]            write_ptr;
    logic [7:0]            read_ptr;
    logic [8:0]            stored;         // entries in the SRAM
    logic                  read_issue;
    logic                  read_pending;   // read data on the macro outputs
    logic                  capture_valid;
    logic [ENTRY_BITS-1:0] capture_entry;
    logic [31:0]           mem_lo_data;
    logic [31:0]           mem_hi_data;
    logic [2:0]            in_flight;
    logic                  room;

    logic [FIFO_DEPTH-1:0]  fifo_valid;
    logic [ENTRY_BITS-1:0]  fifo_entry [FIFO_DEPTH];
    logic [FIFO_DEPTH-1:0]  shifted_valid;
    logic [ENTRY_BITS-1:0]  shifted_entry [FIFO_DEPTH];
    logic [FIFO_DEPTH-1:0]  push_slot;

    // ADMISSION
    // The 256-beat limit counts every beat from acceptance to transfer, so the
    // SRAM never holds more than 255 when it is written and a write can never
    // hit the word being read.
    assign full   = fill[8];
    assign accept = beat_valid && !full;
    assign pop    = fifo_valid[0] && dec_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= '0;
        end else if (accept && !pop) begin
            fill <= fill + 9'd1;
        end else if (pop && !accept) begin
            fill <= fill - 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
            drops    <= '0;
        end else begin
            overflow <= beat_valid && full;
            if (beat_valid && full && drops != '1) begin
                drops <= drops + 32'd1;
            end
        end
    end

    // SRAM WRITE SIDE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_entry <= '0;
        end else begin
            write_valid <= accept;
            if (accept) begin
                write_entry <= {beat_order, beat_first, beat_data};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
        end else if (write_valid) begin
            write_ptr <= write_ptr + 8'd1;
        end
    end

    // SRAM READ SIDE
    // A read is issued only when the FIFO will have room for it, counting the
    // two reads still in flight. The pop of this cycle is included, so the
    // link runs at one beat a cycle with three FIFO entries.
    assign in_flight  = 3'(read_pending) + 3'(capture_valid) + 3'(fifo_valid[0]) + 3'(fifo_valid[1]) + 3'(fifo_valid[2]);
    assign room       = (in_flight < 3'd3) || (pop && in_flight == 3'd3);
    assign read_issue = (stored != '0) && room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr <= '0;
        end else if (read_issue) begin
            read_ptr <= read_ptr + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored <= '0;
        end else if (write_valid && !read_issue) begin
            stored <= stored + 9'd1;
        end else if (read_issue && !write_valid) begin
            stored <= stored - 9'd1;
        end
    end

    ppm_sram_2p u_mem_lo (
        .clk          (clk),
        .read_enable  (read_issue),
        .read_addr    (read_ptr),
        .read_data    (mem_lo_data),
        .write_enable (write_valid),
        .write_addr   (write_ptr),
        .write_data   (write_entry[31:0])
    );

    ppm_sram_2p u_mem_hi (
        .clk          (clk),
        .read_enable  (read_issue),
        .read_addr    (read_ptr),
        .read_data    (mem_hi_data),
        .write_enable (write_valid),
        .write_addr   (write_ptr),
        .write_data   ({21'd0, write_entry[ENTRY_BITS-1:32]})
    );

    // Read capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            capture_valid <= 1'b0;
            capture_entry <= '0;
        end else begin
            read_pending  <= read_issue;
            capture_valid <= read_pending;
            capture_entry <= {mem_hi_data[ENTRY_BITS-33:0], mem_lo_data};

            // Credit and port checks
            assert (!(capture_valid && shifted_valid[FIFO_DEPTH-1]));
            assert (!(write_valid && read_issue && write_ptr == read_ptr));
        end
    end

    // OUTPUT FIFO
    // Entry 0 drives the link, so a pop shifts the others down.
    always_comb begin
        for (int k = 0; k < FIFO_DEPTH; k++) begin
            if (!pop) begin
                shifted_valid[k] = fifo_valid[k];
                shifted_entry[k] = fifo_entry[k];
            end else if (k < FIFO_DEPTH - 1) begin
                shifted_valid[k] = fifo_valid[k+1];
                shifted_entry[k] = fifo_entry[k+1];
            end else begin
                shifted_valid[k] = 1'b0;
                shifted_entry[k] = fifo_entry[k];
            end
        end
    end

    // A capture goes to the lowest free entry after the shift.
    always_comb begin
        push_slot[0] = capture_valid && !shifted_valid[0];
        for (int k = 1; k < FIFO_DEPTH; k++) begin
            push_slot[k] = capture_valid && !shifted_valid[k] && shifted_valid[k-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_valid <= '0;
            for (int k = 0; k < FIFO_DEPTH; k++) begin
                fifo_entry[k] <= '0;
            end
        end else begin
            for (int k = 0; k < FIFO_DEPTH; k++) begin
                if (push_slot[k]) begin
                    fifo_valid[k] <= 1'b1;
                    fifo_entry[k] <= capture_entry;
                end else begin
                    fifo_valid[k] <= shifted_valid[k];
                    fifo_entry[k] <= shifted_entry[k];
                end
            end
        end
    end

    assign dec_valid = fifo_valid[0];
    assign dec_data  = fifo_entry[0][39:0];
    assign dec_first = fifo_entry[0][40];
    assign dec_order = fifo_entry[0][42:41];

endmodule
