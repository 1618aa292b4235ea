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

    logic [8:0]            accept_count;   // beats accepted, modulo 512
    logic [8:0]            pop_count;      // beats transferred, modulo 512
    logic [8:0]            pop_base;
    logic [8:0]            pop_base_next;
    logic                  pop_last;
    logic                  full;
    logic                  accept;
    logic                  pop;

    logic                  write_valid;
    logic [ENTRY_BITS-1:0] write_entry;
    logic [8:0]            write_ptr;
    logic [8:0]            read_ptr;
    logic [8:0]            read_base;
    logic [8:0]            read_base_next;
    logic                  read_last;
    logic                  stored;         // SRAM holds an entry
    logic                  read_issue;
    logic                  issue_free;
    logic                  issue_on_pop;
    logic                  read_pending;   // read data on the macro outputs
    logic                  capture_valid;
    logic [ENTRY_BITS-1:0] capture_entry;
    logic [31:0]           mem_lo_data;
    logic [31:0]           mem_hi_data;
    logic [2:0]            in_flight;

    logic                  out_valid;
    logic [ENTRY_BITS-1:0] out_entry;
    logic                  out_load;
    logic [1:0]            skid_count;
    logic                  skid_write_ptr;
    logic                  skid_read_ptr;
    logic [ENTRY_BITS-1:0] skid_entry [2];
    logic                  source_valid;
    logic [ENTRY_BITS-1:0] source_entry;
    logic                  skid_push_idle;
    logic                  skid_push_load;
    logic                  skid_pop_load;

    // ADMISSION
    // The 256-beat limit counts every beat from acceptance to transfer, so the
    // SRAM never holds more than 255 when it is written and a write can never
    // hit the word being read.
    // The pop and read counts step one cycle late: a register holds the last
    // cycle's decision, and the count is picked from the base and base + 1.
    // dec_ready then drives only that decision flop and no adder.
    assign full      = (accept_count[8] != pop_count[8]) && (accept_count[7:0] == pop_count[7:0]);
    assign accept    = beat_valid && !full;
    assign pop       = out_valid && dec_ready;
    assign pop_count = pop_last ? pop_base_next : pop_base;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_count  <= '0;
            pop_last      <= 1'b0;
            pop_base      <= '0;
            pop_base_next <= 9'd1;
        end else begin
            if (accept) begin
                accept_count <= accept_count + 9'd1;
            end
            pop_last      <= pop;
            pop_base      <= pop_count;
            pop_base_next <= pop_count + 9'd1;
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
            write_ptr <= write_ptr + 9'd1;
        end
    end

    // SRAM READ SIDE
    // A read is issued only when the output register and skid buffer will have
    // room for it, counting the two reads still in flight. The pop of this
    // cycle is included, so the link runs at one beat a cycle with three places.
    // dec_ready arrives late, so both cases are decoded ahead and it only picks one.
    assign in_flight     = 3'(read_pending) + 3'(capture_valid) + 3'(out_valid) + 3'(skid_count);
    assign read_ptr     = read_last ? read_base_next : read_base;
    assign stored       = write_ptr != read_ptr;
    assign issue_free   = stored && (in_flight < 3'd3);
    assign issue_on_pop = stored && out_valid && (in_flight == 3'd3);
    assign read_issue   = issue_free || (issue_on_pop && dec_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_last      <= 1'b0;
            read_base      <= '0;
            read_base_next <= 9'd1;
        end else begin
            read_last      <= read_issue;
            read_base      <= read_ptr;
            read_base_next <= read_ptr + 9'd1;
        end
    end

    ppm_sram_2p u_mem_lo (
        .clk          (clk),
        .read_enable  (read_issue),
        .read_addr    (read_ptr[7:0]),
        .read_data    (mem_lo_data),
        .write_enable (write_valid),
        .write_addr   (write_ptr[7:0]),
        .write_data   (write_entry[31:0])
    );

    ppm_sram_2p u_mem_hi (
        .clk          (clk),
        .read_enable  (read_issue),
        .read_addr    (read_ptr[7:0]),
        .read_data    (mem_hi_data),
        .write_enable (write_valid),
        .write_addr   (write_ptr[7:0]),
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
            assert (!(capture_valid && skid_count == 2'd2));
            assert (!(write_valid && read_issue && write_ptr[7:0] == read_ptr[7:0]));
        end
    end

    // OUTPUT REGISTER AND SKID BUFFER
    // The output register loads from the oldest skid entry, or from the
    // capture when the skid buffer is empty. A capture that does not go
    // straight out is written at the skid write pointer, and the credit
    // check above keeps that entry free.
    assign out_load       = !out_valid || dec_ready;
    assign source_valid   = (skid_count != 2'd0) || capture_valid;
    assign source_entry   = (skid_count != 2'd0) ? skid_entry[skid_read_ptr] : capture_entry;
    assign skid_push_idle = capture_valid;
    assign skid_push_load = capture_valid && (skid_count != 2'd0);
    assign skid_pop_load  = skid_count != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_entry <= '0;
        end else begin
            out_valid <= out_load ? source_valid : out_valid;
            out_entry <= out_load ? source_entry : out_entry;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_entry[0] <= '0;
            skid_entry[1] <= '0;
        end else begin
            if (capture_valid && !skid_write_ptr) begin
                skid_entry[0] <= capture_entry;
            end
            if (capture_valid && skid_write_ptr) begin
                skid_entry[1] <= capture_entry;
            end
        end
    end

    // Pointers and count, for a load and for a hold
    logic [1:0] count_idle;
    logic [1:0] count_load;

    assign count_idle = skid_count + 2'(skid_push_idle);
    assign count_load = skid_count + 2'(skid_push_load) - 2'(skid_pop_load);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count     <= '0;
            skid_write_ptr <= 1'b0;
            skid_read_ptr  <= 1'b0;
        end else begin
            skid_count     <= out_load ? count_load : count_idle;
            skid_write_ptr <= skid_write_ptr ^ (out_load ? skid_push_load : skid_push_idle);
            skid_read_ptr  <= skid_read_ptr ^ (out_load && skid_pop_load);
        end
    end

    assign dec_valid = out_valid;
    assign dec_data  = out_entry[39:0];
    assign dec_first = out_entry[40];
    assign dec_order = out_entry[42:41];

endmodule
