// Link credit loop: a transmitter with 8 credits, both bay stages and the receiver, drained by a
// consumer that stalls at random. Checks order, the kind of the entry behind the head, the credit
// count and the use of all 10 entries.
`timescale 1ns / 1ps

module tb_link;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    // transmitter side
    logic         tx_valid;
    logic         tx_kind;
    logic [9:0]   tx_side;
    logic [255:0] tx_data;
    logic         tx_credit;
    int           credits;
    int           sent;

    // between the stages and at the receiver
    logic         bay_valid;
    logic         bay_kind;
    logic [9:0]   bay_side;
    logic [255:0] bay_data;
    logic         bay_credit;
    logic         rx_valid;
    logic         rx_kind;
    logic [9:0]   rx_side;
    logic [255:0] rx_data;
    logic         rx_credit;

    logic         head_valid;
    logic         head_kind;
    logic [9:0]   head_side;
    logic [255:0] head_data;
    logic         next_valid;
    logic         next_kind;
    logic         head_pop;

    logic         unused_csr;
    logic [3:0]   csr_unused_tag [4];
    logic [31:0]  csr_unused_data [4];
    logic         csr_unused_bits [8];

    int received;
    int next_checks;
    int errors;
    int max_count;
    int stall_percent;
    int seed;

    fm_link_stage u_stage1 (
        .clk (clk), .rst_n (rst_n),
        .link_valid_in (tx_valid), .link_kind_in (tx_kind), .link_side_in (tx_side),
        .link_data_in (tx_data),
        .link_valid_out (bay_valid), .link_kind_out (bay_kind), .link_side_out (bay_side),
        .link_data_out (bay_data),
        .credit_in (bay_credit), .credit_out (tx_credit),
        .csr_req_valid_in (1'b0), .csr_req_write_in (1'b0), .csr_req_addr_in (8'd0),
        .csr_req_wdata_in (32'd0), .csr_req_tag_in (4'd0),
        .csr_req_valid_out (csr_unused_bits[0]), .csr_req_write_out (csr_unused_bits[1]),
        .csr_req_addr_out (), .csr_req_wdata_out (csr_unused_data[0]), .csr_req_tag_out (csr_unused_tag[0]),
        .csr_rsp_valid_in (1'b0), .csr_rsp_rdata_in (32'd0), .csr_rsp_tag_in (4'd0),
        .csr_rsp_valid_out (csr_unused_bits[2]), .csr_rsp_rdata_out (csr_unused_data[1]),
        .csr_rsp_tag_out (csr_unused_tag[1])
    );

    fm_link_stage u_stage2 (
        .clk (clk), .rst_n (rst_n),
        .link_valid_in (bay_valid), .link_kind_in (bay_kind), .link_side_in (bay_side),
        .link_data_in (bay_data),
        .link_valid_out (rx_valid), .link_kind_out (rx_kind), .link_side_out (rx_side),
        .link_data_out (rx_data),
        .credit_in (rx_credit), .credit_out (bay_credit),
        .csr_req_valid_in (1'b0), .csr_req_write_in (1'b0), .csr_req_addr_in (8'd0),
        .csr_req_wdata_in (32'd0), .csr_req_tag_in (4'd0),
        .csr_req_valid_out (csr_unused_bits[3]), .csr_req_write_out (csr_unused_bits[4]),
        .csr_req_addr_out (), .csr_req_wdata_out (csr_unused_data[2]), .csr_req_tag_out (csr_unused_tag[2]),
        .csr_rsp_valid_in (1'b0), .csr_rsp_rdata_in (32'd0), .csr_rsp_tag_in (4'd0),
        .csr_rsp_valid_out (csr_unused_bits[5]), .csr_rsp_rdata_out (csr_unused_data[3]),
        .csr_rsp_tag_out (csr_unused_tag[3])
    );

    fm_link_receiver u_receiver (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
        .link_valid (rx_valid), .link_kind (rx_kind), .link_side (rx_side),
        .link_data (rx_data), .link_credit (rx_credit),
        .head_valid (head_valid), .head_kind (head_kind), .head_side (head_side),
        .head_data (head_data), .next_valid (next_valid), .next_kind (next_kind), .head_pop (head_pop)
    );

    // beat n: data beats carry n in every word, every fifth beat is a trailer
    function automatic logic [255:0] pattern(int n);
        return {8{32'(n) ^ 32'h5A5A_0000}};
    endfunction

    // transmitter: sends whenever it holds a credit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_valid <= 1'b0;
            credits <= 8;
            sent <= 0;
        end else begin
            logic send;
            send = (credits > 0) && (sent < 4000) && ($urandom_range(99) < 90);
            tx_valid <= send;
            tx_kind <= (sent % 5) == 4;
            tx_side <= ((sent % 5) == 4) ? 10'(sent) : 10'(1 + (sent % 32));
            tx_data <= pattern(sent);
            if (send) begin
                sent <= sent + 1;
            end
            credits <= credits - int'(send) + int'(tx_credit);
            if (credits - int'(send) + int'(tx_credit) > 8) begin
                $display("ERROR: transmitter holds more than 8 credits");
                errors++;
            end
        end
    end

    // consumer: stalls in long and short bursts
    assign head_pop = head_valid && ($urandom_range(99) >= stall_percent);

    always_ff @(posedge clk) begin
        if (rst_n) begin
            if (u_receiver.count > 4'(max_count)) begin
                max_count <= int'(u_receiver.count);
            end
            if (head_pop) begin
                logic expect_trailer;
                expect_trailer = (received % 5) == 4;
                if (head_kind != expect_trailer || head_data != pattern(received)
                    || head_side != (expect_trailer ? 10'(received) : 10'(1 + (received % 32)))) begin
                    $display("ERROR: beat %0d arrived wrong (kind %0d side %0h)", received, head_kind, head_side);
                    errors++;
                end
                if (next_valid) begin
                    next_checks <= next_checks + 1;
                    if (next_kind != ((received % 5) == 3)) begin
                        $display("ERROR: beat %0d: the entry behind it shows kind %0d", received, next_kind);
                        errors++;
                    end
                end
                if (next_valid != (u_receiver.count >= 4'd2)) begin
                    $display("ERROR: beat %0d: next_valid %0d with %0d entries", received, next_valid, u_receiver.count);
                    errors++;
                end
                received <= received + 1;
            end
        end
    end

    assign unused_csr = csr_unused_bits[0];

    initial begin
        errors = 0;
        received = 0;
        next_checks = 0;
        max_count = 0;
        stall_percent = 0;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // phases: free running, heavy stalls, a full stop, free running
        repeat (1000) @(posedge clk);
        stall_percent = 80;
        repeat (1500) @(posedge clk);
        stall_percent = 100;
        repeat (100) @(posedge clk);
        if (u_receiver.count != 4'd10) begin
            $display("ERROR: FIFO holds %0d beats during a full stop, expected 10", u_receiver.count);
            errors++;
        end
        stall_percent = 0;
        repeat (5000) @(posedge clk);

        if (received != 4000 || sent != 4000) begin
            $display("ERROR: sent %0d, received %0d", sent, received);
            errors++;
        end
        if (next_checks < 200) begin
            $display("ERROR: only %0d pops saw the entry behind the head", next_checks);
            errors++;
        end
        if (credits != 8) begin
            $display("ERROR: transmitter ends with %0d credits", credits);
            errors++;
        end
        $display("tb_link: %0d beats, FIFO peak %0d, %0d pops with the next entry seen, %0d errors", received, max_count, next_checks, errors);
        if (errors != 0) begin
            $error("tb_link FAILED");
        end else begin
            $display("tb_link PASSED");
        end
        $finish;
    end

endmodule
