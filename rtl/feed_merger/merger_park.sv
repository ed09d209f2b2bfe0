// Park buffers of both books with their record bitmaps and the deadline scanner.
// The sequencer owns the buffers' port whenever it asks for it, and the lookup pipeline takes it
// next for the home row of a message. In the other cycles the scanner reads the records in use
// one by one and reports the first whose deadline has passed.
// The scanner registers each record's deadline and then subtracts it from the time in two
// registered halves, so a timeout is reported five cycles after the record's read.
module merger_park
    import merger_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic [DEADLINE_BITS-1:0]    now,

    input  logic                        access_valid,
    input  logic                        access_write,
    input  logic                        access_book,
    input  logic [7:0]                  access_index,
    input  park_record_t                access_wdata,
    output park_record_t                access_rdata,

    input  logic                        home_valid,
    input  logic                        home_book,
    input  logic [7:0]                  home_index,

    input  logic                        home_query_book,
    input  logic [7:0]                  home_query_index,
    output logic                        home_used,

    input  logic                        alloc_book,
    output logic [7:0]                  alloc_index,
    output logic                        alloc_available,

    input  logic                        set_valid,
    input  logic                        clear_valid,
    input  logic                        mark_book,
    input  logic [7:0]                  mark_index,

    input  logic                        query_book,
    input  logic [7:0]                  query_index,
    output logic                        query_used,

    input  logic                        scan_enable,
    output logic                        timeout_valid,
    output logic                        timeout_book,
    output logic [7:0]                  timeout_index,
    output logic [9:0]                  timeout_slot,
    input  logic                        timeout_ack
);

    logic [255:0]   used [2];
    logic [8:0]     used_count [2];
    logic [255:0]   rdata [2];
    logic           ce [2];
    logic           we [2];
    logic [7:0]     addr [2];
    logic           read_book;
    logic [8:0]     scan_pointer;
    logic           scan_step;
    logic           scan_read;
    logic           check_valid;
    logic           check_book;
    logic [7:0]     check_index;
    logic           due_valid;
    logic           due_book;
    logic [7:0]     due_index;
    logic           due_timed;
    logic [DEADLINE_BITS-1:0] due_deadline;
    logic [9:0]     due_slot;
    logic           late_valid;
    logic           late_book;
    logic [7:0]     late_index;
    logic           late_timed;
    logic [9:0]     late_slot;
    logic [24:0]    late_low;
    logic [23:0]    late_now_high;
    logic [23:0]    late_deadline_high;
    logic           ripe_valid;
    logic           ripe_book;
    logic [7:0]     ripe_index;
    logic           ripe_timed;
    logic [9:0]     ripe_slot;
    logic [23:0]    ripe_high;
    logic           ripe_low_nonzero;
    logic           overdue;

    // Buffers
    assign scan_step = scan_enable && !access_valid && !home_valid && !timeout_valid;
    assign scan_read = scan_step && used[scan_pointer[8]][scan_pointer[7:0]];

    for (genvar book = 0; book < 2; book++) begin : g_buffer
        assign ce[book] = (access_valid && access_book == book)
                          || (home_valid && home_book == book)
                          || (scan_read && scan_pointer[8] == book);
        assign we[book] = access_valid && access_write && access_book == book;
        assign addr[book] = access_valid ? access_index
                            : home_valid ? home_index : scan_pointer[7:0];

        sram_256x256 u_records (
            .clk   (clk),
            .ce    (ce[book]),
            .we    (we[book]),
            .addr  (addr[book]),
            .wdata (access_wdata),
            .rdata (rdata[book])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_book <= 1'b0;
        end else if (access_valid) begin
            read_book <= access_book;
        end else if (home_valid) begin
            read_book <= home_book;
        end else if (scan_read) begin
            read_book <= scan_pointer[8];
        end
    end

    assign access_rdata = rdata[read_book];

    // Record bitmaps
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used[0] <= '0;
            used[1] <= '0;
            used_count[0] <= '0;
            used_count[1] <= '0;
        end else if (set_valid) begin
            used[mark_book][mark_index] <= 1'b1;
            used_count[mark_book] <= used_count[mark_book] + 9'd1;
        end else if (clear_valid) begin
            used[mark_book][mark_index] <= 1'b0;
            used_count[mark_book] <= used_count[mark_book] - 9'd1;
        end
    end

    assign alloc_available = !used_count[alloc_book][8];
    assign query_used = used[query_book][query_index];
    assign home_used = used[home_query_book][home_query_index];

    // Lowest free record of each book, in two levels of sixteen. It is registered to keep the
    // search out of the sequencer's cycle: the sequencer allocates at least one cycle after its
    // park decision, and nothing sets or clears a record in the cycle of the decision.
    logic [7:0] first_free [2];

    for (genvar book = 0; book < 2; book++) begin : g_search
        logic [15:0] group_full;
        logic [3:0]  group_index;
        logic [15:0] group_bits;
        logic [3:0]  bit_index;

        always_comb begin
            for (int group = 0; group < 16; group++) begin
                group_full[group] = &used[book][group*16 +: 16];
            end
            group_index = '0;
            for (int group = 15; group >= 0; group--) begin
                if (!group_full[group]) begin
                    group_index = 4'(group);
                end
            end
            group_bits = used[book][group_index*16 +: 16];
            bit_index = '0;
            for (int position = 15; position >= 0; position--) begin
                if (!group_bits[position]) begin
                    bit_index = 4'(position);
                end
            end
        end

        always_ff @(posedge clk) begin
            first_free[book] <= {group_index, bit_index};
        end
    end

    assign alloc_index = first_free[alloc_book];

    // Deadline scanner
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_pointer <= '0;
            check_valid <= 1'b0;
        end else begin
            check_valid <= scan_read;
            if (scan_step) begin
                scan_pointer <= scan_pointer + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scan_read) begin
            check_book <= scan_pointer[8];
            check_index <= scan_pointer[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            due_valid <= 1'b0;
        end else begin
            due_valid <= check_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (check_valid) begin
            due_book <= check_book;
            due_index <= check_index;
            due_timed <= access_rdata.timed;
            due_deadline <= access_rdata.deadline;
            due_slot <= access_rdata.slot;
        end
    end

    // The difference is formed in two registered halves, and the low half's borrow travels
    // with the high halves of both operands. A timeout shows two cycles later than with one
    // subtract, which is harmless because the sequencer checks the record again.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_valid <= 1'b0;
        end else begin
            late_valid <= due_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (due_valid) begin
            late_book <= due_book;
            late_index <= due_index;
            late_timed <= due_timed;
            late_slot <= due_slot;
            late_low <= {1'b0, now[23:0]} - {1'b0, due_deadline[23:0]};
            late_now_high <= now[47:24];
            late_deadline_high <= due_deadline[47:24];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ripe_valid <= 1'b0;
        end else begin
            ripe_valid <= late_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (late_valid) begin
            ripe_book <= late_book;
            ripe_index <= late_index;
            ripe_timed <= late_timed;
            ripe_slot <= late_slot;
            ripe_high <= late_now_high - late_deadline_high - 24'(late_low[24]);
            ripe_low_nonzero <= late_low[23:0] != '0;
        end
    end

    assign overdue = !ripe_high[23] && (ripe_high != '0 || ripe_low_nonzero);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timeout_valid <= 1'b0;
        end else if (timeout_ack) begin
            timeout_valid <= 1'b0;
        end else if (ripe_valid && ripe_timed && overdue) begin
            timeout_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (ripe_valid && !timeout_valid) begin
            timeout_book <= ripe_book;
            timeout_index <= ripe_index;
            timeout_slot <= ripe_slot;
        end
    end

endmodule
