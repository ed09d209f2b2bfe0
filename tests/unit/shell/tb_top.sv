// Top-level smoke test with the stand-ins: every ingress segment becomes one message, which must
// leave the egress on its tid with the same bytes, followed by its descriptor.
`timescale 1ns / 1ps

module tb_top;

    logic clk = 1'b0;
    logic axil_clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    initial begin
        #1;
        forever begin
            axil_clk = 1'b1;
            #2;
            axil_clk = 1'b0;
            #2;
        end
    end

    logic [3:0][63:0] in_tdata;
    logic [3:0][7:0]  in_tkeep;
    logic [3:0]       in_tlast;
    logic [3:0]       in_tvalid;
    logic [3:0]       in_tready;
    logic [511:0]     tdata;
    logic [63:0]      tkeep;
    logic             tlast;
    logic [1:0]       tid;
    logic             tuser;
    logic             tvalid;
    logic             tready;
    logic [87:0]      scan_out;
    logic             axil_unused [6];
    logic [31:0]      axil_rdata;
    logic [1:0]       axil_resp [2];

    feed_merger u_dut (
        .clk (clk), .axil_clk (axil_clk), .rst_n (rst_n), .axil_rst_n (rst_n),
        .s_axis_in0_tdata (in_tdata[0]), .s_axis_in0_tkeep (in_tkeep[0]), .s_axis_in0_tlast (in_tlast[0]),
        .s_axis_in0_tuser (2'd0), .s_axis_in0_tvalid (in_tvalid[0]), .s_axis_in0_tready (in_tready[0]),
        .s_axis_in1_tdata (in_tdata[1]), .s_axis_in1_tkeep (in_tkeep[1]), .s_axis_in1_tlast (in_tlast[1]),
        .s_axis_in1_tuser (2'd0), .s_axis_in1_tvalid (in_tvalid[1]), .s_axis_in1_tready (in_tready[1]),
        .s_axis_in2_tdata (in_tdata[2]), .s_axis_in2_tkeep (in_tkeep[2]), .s_axis_in2_tlast (in_tlast[2]),
        .s_axis_in2_tuser (2'd0), .s_axis_in2_tvalid (in_tvalid[2]), .s_axis_in2_tready (in_tready[2]),
        .s_axis_in3_tdata (in_tdata[3]), .s_axis_in3_tkeep (in_tkeep[3]), .s_axis_in3_tlast (in_tlast[3]),
        .s_axis_in3_tuser (2'd0), .s_axis_in3_tvalid (in_tvalid[3]), .s_axis_in3_tready (in_tready[3]),
        .m_axis_dma_tdata (tdata), .m_axis_dma_tkeep (tkeep), .m_axis_dma_tlast (tlast),
        .m_axis_dma_tid (tid), .m_axis_dma_tuser (tuser), .m_axis_dma_tvalid (tvalid),
        .m_axis_dma_tready (tready),
        .s_axil_awaddr (16'd0), .s_axil_awvalid (1'b0), .s_axil_awready (axil_unused[0]),
        .s_axil_wdata (32'd0), .s_axil_wstrb (4'd0), .s_axil_wvalid (1'b0), .s_axil_wready (axil_unused[1]),
        .s_axil_bresp (axil_resp[0]), .s_axil_bvalid (axil_unused[2]), .s_axil_bready (1'b0),
        .s_axil_araddr (16'd0), .s_axil_arvalid (1'b0), .s_axil_arready (axil_unused[3]),
        .s_axil_rdata (axil_rdata), .s_axil_rresp (axil_resp[1]), .s_axil_rvalid (axil_unused[4]),
        .s_axil_rready (1'b0),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (88'd0), .scan_out (scan_out)
    );

    function automatic logic [7:0] byte_of(int connection, int message, int position);
        return 8'((connection * 29) + (message * 13) + (position * 3));
    endfunction

    int  sent_messages [4];
    int  sent_bytes [4];
    int  segment_length [4];
    int  lengths [4][$];
    int  next_sequence [4];
    int  received_bytes [4];
    bit  data_complete [4];
    bit  sending;
    int  errors;

    bit  taken [4];

    // Sources and monitor work on the falling edge, to stay clear of the design's rising edge: a
    // beat with tvalid and tready high here is transferred at the next rising edge.
    always @(negedge clk) begin
        if (rst_n) begin
            tready = ($urandom_range(99) < 80);
            for (int connection = 0; connection < 4; connection++) begin
                if (taken[connection]) begin
                    if (in_tlast[connection]) begin
                        lengths[connection].push_back(segment_length[connection]);
                        sent_messages[connection]++;
                        sent_bytes[connection] = 0;
                        segment_length[connection] = $urandom_range(1, 200);
                    end else begin
                        sent_bytes[connection] += 8;
                    end
                    in_tvalid[connection] = 1'b0;
                end
                if (!in_tvalid[connection] && sending && $urandom_range(99) < 70) begin
                    int count;
                    count = segment_length[connection] - sent_bytes[connection];
                    if (count > 8) begin
                        count = 8;
                    end
                    for (int lane = 0; lane < 8; lane++) begin
                        in_tdata[connection][8 * lane +: 8] = byte_of(connection, sent_messages[connection], sent_bytes[connection] + lane);
                    end
                    in_tkeep[connection] = 8'hFF >> (8 - count);
                    in_tlast[connection] = (sent_bytes[connection] + count == segment_length[connection]);
                    in_tvalid[connection] = 1'b1;
                end
                taken[connection] = in_tvalid[connection] && in_tready[connection];
            end

            if (tvalid && tready) begin
                int connection;
                connection = int'(tid);
                if (!tuser) begin
                    for (int lane = 0; lane < $countones(tkeep); lane++) begin
                        if (tdata[8 * lane +: 8] != byte_of(connection, next_sequence[connection], received_bytes[connection] + lane)) begin
                            $display("ERROR: tid %0d message %0d byte %0d wrong", connection, next_sequence[connection], received_bytes[connection] + lane);
                            errors++;
                            break;
                        end
                    end
                    received_bytes[connection] += $countones(tkeep);
                    data_complete[connection] = tlast;
                end else if (!data_complete[connection] || tdata[31:16] != 16'(next_sequence[connection])
                    || int'(tdata[63:48]) != lengths[connection][next_sequence[connection]]
                    || received_bytes[connection] != lengths[connection][next_sequence[connection]]) begin
                    $display("ERROR: tid %0d descriptor of message %0d wrong", connection, next_sequence[connection]);
                    errors++;
                end else begin
                    next_sequence[connection]++;
                    received_bytes[connection] = 0;
                    data_complete[connection] = 1'b0;
                end
            end
        end
    end

    initial begin
        errors = 0;
        sending = 1'b1;
        in_tvalid = 4'b0;
        in_tlast = 4'b0;
        in_tkeep = '0;
        in_tdata = '0;
        tready = 1'b0;
        for (int connection = 0; connection < 4; connection++) begin
            sent_messages[connection] = 0;
            sent_bytes[connection] = 0;
            segment_length[connection] = $urandom_range(1, 200);
            next_sequence[connection] = 0;
            received_bytes[connection] = 0;
            data_complete[connection] = 1'b0;
            taken[connection] = 1'b0;
        end
        #10.3;
        rst_n = 1'b1;
        repeat (20000) @(posedge clk);
        sending = 1'b0;
        repeat (2000) @(posedge clk);
        for (int connection = 0; connection < 4; connection++) begin
            $display("tid %0d: %0d of %0d messages", connection, next_sequence[connection], sent_messages[connection]);
            if (next_sequence[connection] != sent_messages[connection] || sent_messages[connection] < 100) begin
                $display("ERROR: tid %0d incomplete", connection);
                errors++;
            end
        end
        if (errors != 0) begin
            $error("tb_top FAILED with %0d errors", errors);
        end else begin
            $display("tb_top PASSED");
        end
        $finish;
    end

endmodule
