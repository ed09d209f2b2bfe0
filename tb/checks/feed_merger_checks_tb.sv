// Bench of the feed merger netlist for the scan shift (+shift_trace) and four-state reset checks
module feed_merger_checks_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CHAINS            = 88;
    localparam int RESET_CYCLES      = 4;
    localparam int AXIL_RESET_CYCLES = 2;
    localparam int CONTROL_OUTPUTS   = 14;

    logic clk = 1'b0;
    logic axil_clk = 1'b0;
    logic rst_n;
    logic axil_rst_n;
    logic scan_en;
    logic test_mode;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    logic [3:0]   in_tready;
    logic [511:0] dma_tdata;
    logic [63:0]  dma_tkeep;
    logic         dma_tlast;
    logic [1:0]   dma_tid;
    logic         dma_tuser;
    logic         dma_tvalid;
    logic         axil_awready;
    logic         axil_wready;
    logic [1:0]   axil_bresp;
    logic         axil_bvalid;
    logic         axil_arready;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         axil_rvalid;

    // Idle inputs: no ingress, no AXI4-Lite request, and the host ready for egress and responses
    feed_merger dut (
        .clk                (clk),
        .axil_clk           (axil_clk),
        .rst_n              (rst_n),
        .axil_rst_n         (axil_rst_n),
        .s_axis_in0_tdata   (64'd0),
        .s_axis_in0_tkeep   (8'd0),
        .s_axis_in0_tlast   (1'b0),
        .s_axis_in0_tuser   (2'd0),
        .s_axis_in0_tvalid  (1'b0),
        .s_axis_in0_tready  (in_tready[0]),
        .s_axis_in1_tdata   (64'd0),
        .s_axis_in1_tkeep   (8'd0),
        .s_axis_in1_tlast   (1'b0),
        .s_axis_in1_tuser   (2'd0),
        .s_axis_in1_tvalid  (1'b0),
        .s_axis_in1_tready  (in_tready[1]),
        .s_axis_in2_tdata   (64'd0),
        .s_axis_in2_tkeep   (8'd0),
        .s_axis_in2_tlast   (1'b0),
        .s_axis_in2_tuser   (2'd0),
        .s_axis_in2_tvalid  (1'b0),
        .s_axis_in2_tready  (in_tready[2]),
        .s_axis_in3_tdata   (64'd0),
        .s_axis_in3_tkeep   (8'd0),
        .s_axis_in3_tlast   (1'b0),
        .s_axis_in3_tuser   (2'd0),
        .s_axis_in3_tvalid  (1'b0),
        .s_axis_in3_tready  (in_tready[3]),
        .m_axis_dma_tdata   (dma_tdata),
        .m_axis_dma_tkeep   (dma_tkeep),
        .m_axis_dma_tlast   (dma_tlast),
        .m_axis_dma_tid     (dma_tid),
        .m_axis_dma_tuser   (dma_tuser),
        .m_axis_dma_tvalid  (dma_tvalid),
        .m_axis_dma_tready  (1'b1),
        .s_axil_awaddr      (16'd0),
        .s_axil_awvalid     (1'b0),
        .s_axil_awready     (axil_awready),
        .s_axil_wdata       (32'd0),
        .s_axil_wstrb       (4'd0),
        .s_axil_wvalid      (1'b0),
        .s_axil_wready      (axil_wready),
        .s_axil_bresp       (axil_bresp),
        .s_axil_bvalid      (axil_bvalid),
        .s_axil_bready      (1'b1),
        .s_axil_araddr      (16'd0),
        .s_axil_arvalid     (1'b0),
        .s_axil_arready     (axil_arready),
        .s_axil_rdata       (axil_rdata),
        .s_axil_rresp       (axil_rresp),
        .s_axil_rvalid      (axil_rvalid),
        .s_axil_rready      (1'b1),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    scan_shift_trace #(.CHAINS(CHAINS)) u_trace (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Both clocks from one process. In scan shift axil_clk pulses with clk, so that the AXI4-Lite
    // chain shifts at the same rate as the others.
    real period_ns = 0.851;
    int  period_ps;
    bit  shift_mode;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = int'(period_ns * 1000.0);
        shift_mode = $test$plusargs("shift_trace");
        forever begin
            #((period_ps / 2) * 1ps);
            clk = 1'b1;
            axil_clk = shift_mode ? 1'b1 : !axil_clk;
            #((period_ps - period_ps / 2) * 1ps);
            clk = 1'b0;
            if (shift_mode) axil_clk = 1'b0;
        end
    end

    // Control outputs after reset
    int unknowns = 0;
    int seen [string];

    task automatic check_known(input logic [1:0] value, input string name, input int cycle);
        if ($isunknown(value) && !seen.exists(name)) begin
            seen[name] = cycle;
            unknowns++;
            $error("XCHECK %s is unknown (%b) in cycle %0d after reset", name, value, cycle);
        end
    endtask

    int check_cycles = 400;

    initial begin
        if ($test$plusargs("shift_trace")) begin
            scan_en    = 1'b1;
            test_mode  = 1'b1;
            rst_n      = 1'b1;
            axil_rst_n = 1'b1;
        end else begin
            void'($value$plusargs("check_cycles=%d", check_cycles));
            scan_en    = 1'b0;
            test_mode  = 1'b0;
            rst_n      = 1'b0;
            axil_rst_n = 1'b0;
            fork
                begin
                    repeat (RESET_CYCLES) @(posedge clk);
                    @(negedge clk);
                    rst_n = 1'b1;
                end
                begin
                    repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
                    @(negedge axil_clk);
                    axil_rst_n = 1'b1;
                end
            join

            for (int cycle = 0; cycle < check_cycles; cycle++) begin
                @(negedge clk);
                for (int port = 0; port < 4; port++) begin
                    check_known(in_tready[port], $sformatf("s_axis_in%0d_tready", port), cycle);
                end
                check_known(dma_tvalid, "m_axis_dma_tvalid", cycle);
                check_known(dma_tlast, "m_axis_dma_tlast", cycle);
                check_known(axil_awready, "s_axil_awready", cycle);
                check_known(axil_wready, "s_axil_wready", cycle);
                check_known(axil_bvalid, "s_axil_bvalid", cycle);
                check_known(axil_bresp, "s_axil_bresp", cycle);
                check_known(axil_arready, "s_axil_arready", cycle);
                check_known(axil_rvalid, "s_axil_rvalid", cycle);
                check_known(axil_rresp, "s_axil_rresp", cycle);
                check_known(dma_tuser, "m_axis_dma_tuser", cycle);
            end
            if (unknowns == 0) begin
                $display("XCHECK PASS %0d control outputs known for %0d cycles after resets of %0d and %0d cycles",
                         CONTROL_OUTPUTS, check_cycles, RESET_CYCLES, AXIL_RESET_CYCLES);
            end else begin
                $display("XCHECK FAIL %0d of %0d control outputs unknown after reset", unknowns,
                         CONTROL_OUTPUTS);
            end
            $finish;
        end
    end

endmodule
