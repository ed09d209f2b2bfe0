// Bench of the inflate netlist for the scan shift (+shift_trace) and four-state reset checks
module inflate_checks_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CHAINS       = 16;
    localparam int RESET_CYCLES = 4;

    logic         clk = 1'b0;
    logic         rst_n;
    logic         scan_en;
    logic         test_mode;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    logic         s_axis_tready;
    logic         link_valid;
    logic         link_kind;
    logic [5:0]   link_bytes;
    logic [15:0]  link_flags;
    logic [255:0] link_data;
    logic         csr_rsp_valid;
    logic [31:0]  csr_rsp_rdata;
    logic [3:0]   csr_rsp_tag;

    // Idle inputs
    inflate dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis_tdata   (64'd0),
        .s_axis_tkeep   (8'd0),
        .s_axis_tlast   (1'b0),
        .s_axis_tuser   (2'd0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (s_axis_tready),
        .link_valid     (link_valid),
        .link_kind      (link_kind),
        .link_bytes     (link_bytes),
        .link_flags     (link_flags),
        .link_data      (link_data),
        .link_credit    (1'b0),
        .csr_req_valid  (1'b0),
        .csr_req_write  (1'b0),
        .csr_req_addr   (8'd0),
        .csr_req_wdata  (32'd0),
        .csr_req_tag    (4'd0),
        .csr_rsp_valid  (csr_rsp_valid),
        .csr_rsp_rdata  (csr_rsp_rdata),
        .csr_rsp_tag    (csr_rsp_tag),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_shift_trace #(.CHAINS(CHAINS)) u_trace (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    real period_ns = 0.851;
    int  period_ps;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = int'(period_ns * 1000.0);
        forever begin
            #((period_ps / 2) * 1ps);
            clk = 1'b1;
            #((period_ps - period_ps / 2) * 1ps);
            clk = 1'b0;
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
            scan_en   = 1'b1;
            test_mode = 1'b1;
            rst_n     = 1'b1;
        end else begin
            void'($value$plusargs("check_cycles=%d", check_cycles));
            scan_en   = 1'b0;
            test_mode = 1'b0;
            rst_n     = 1'b0;
            repeat (RESET_CYCLES) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;

            for (int cycle = 0; cycle < check_cycles; cycle++) begin
                @(negedge clk);
                check_known(s_axis_tready, "s_axis_tready", cycle);
                check_known(link_valid, "link_valid", cycle);
                check_known(csr_rsp_valid, "csr_rsp_valid", cycle);
            end
            if (unknowns == 0) begin
                $display("XCHECK PASS 3 control outputs known for %0d cycles after a reset of %0d cycles",
                         check_cycles, RESET_CYCLES);
            end else begin
                $display("XCHECK FAIL %0d of 3 control outputs unknown after reset", unknowns);
            end
            $finish;
        end
    end

endmodule
