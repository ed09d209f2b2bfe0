// Bench of the top's register path under resets that fall shortly before a clock edge
module axil_reset_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Reset length in cycles of axil_clk: the minimum low time of both resets (3.4 ns)
    localparam int RESET_CYCLES = 2;

    localparam int PERIOD_PS = 851;

    // A late reset falls this long before an edge, inside the spread of the paths to its readers
    localparam int LATE_PS = 150;
    localparam realtime LATE_WINDOW = 200ps;

    // Masks tried for each case that has a late edge, and cycles of axil_clk for an access to end
    localparam int MASKS = 4;
    localparam int ANSWER_LIMIT = 100;

    // Cycles of clk from the address to the reset, covering an access's whole life
    localparam int DELAYS = 20;

    localparam logic [1:0]  OKAY   = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;
    localparam logic [31:0] TOP_ID = 32'h464D_0001;

    localparam logic [15:0] REG_ID           = 16'h0000;
    localparam logic [15:0] REG_CONTROL      = 16'h0004;
    localparam logic [15:0] REG_STATUS       = 16'h0008;
    localparam logic [15:0] REG_PARK_TIMEOUT = 16'h000C;

    logic clk = 1'b0;
    logic axil_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axil_rst_n = 1'b0;
    logic twin_rst_n = 1'b0;
    logic twin_axil_rst_n = 1'b0;

    logic [15:0] awaddr;
    logic        awvalid;
    logic        awready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        wvalid;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready;
    logic [15:0] araddr;
    logic        arvalid;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready;

    // the twin's answers, never read: only its registers are
    logic        twin_awready;
    logic        twin_wready;
    logic [1:0]  twin_bresp;
    logic        twin_bvalid;
    logic        twin_arready;
    logic [31:0] twin_rdata;
    logic [1:0]  twin_rresp;
    logic        twin_rvalid;

    tb_axil_path dut (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .s_axil_awaddr  (awaddr),
        .s_axil_awvalid (awvalid),
        .s_axil_awready (awready),
        .s_axil_wdata   (wdata),
        .s_axil_wstrb   (wstrb),
        .s_axil_wvalid  (wvalid),
        .s_axil_wready  (wready),
        .s_axil_bresp   (bresp),
        .s_axil_bvalid  (bvalid),
        .s_axil_bready  (bready),
        .s_axil_araddr  (araddr),
        .s_axil_arvalid (arvalid),
        .s_axil_arready (arready),
        .s_axil_rdata   (rdata),
        .s_axil_rresp   (rresp),
        .s_axil_rvalid  (rvalid),
        .s_axil_rready  (rready)
    );

    // The same inputs as dut, but resets that fall just after the edge where dut's fall late
    tb_axil_path twin (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .rst_n          (twin_rst_n),
        .axil_rst_n     (twin_axil_rst_n),
        .s_axil_awaddr  (awaddr),
        .s_axil_awvalid (awvalid),
        .s_axil_awready (twin_awready),
        .s_axil_wdata   (wdata),
        .s_axil_wstrb   (wstrb),
        .s_axil_wvalid  (wvalid),
        .s_axil_wready  (twin_wready),
        .s_axil_bresp   (twin_bresp),
        .s_axil_bvalid  (twin_bvalid),
        .s_axil_bready  (bready),
        .s_axil_araddr  (araddr),
        .s_axil_arvalid (arvalid),
        .s_axil_arready (twin_arready),
        .s_axil_rdata   (twin_rdata),
        .s_axil_rresp   (twin_rresp),
        .s_axil_rvalid  (twin_rvalid),
        .s_axil_rready  (rready)
    );

    tb_axil_master host (
        .clk        (clk),
        .axil_clk   (axil_clk),
        .rst_n      (rst_n),
        .axil_rst_n (axil_rst_n),
        .awaddr     (awaddr),
        .awvalid    (awvalid),
        .awready    (awready),
        .wdata      (wdata),
        .wstrb      (wstrb),
        .wvalid     (wvalid),
        .wready     (wready),
        .bresp      (bresp),
        .bvalid     (bvalid),
        .bready     (bready),
        .araddr     (araddr),
        .arvalid    (arvalid),
        .arready    (arready),
        .rdata      (rdata),
        .rresp      (rresp),
        .rvalid     (rvalid),
        .rready     (rready)
    );

    int failures = 0;

    task automatic finish();
        failures += host.errors;
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", failures);
        end
        $finish;
    endtask

    task automatic fail(string text);
        failures++;
        $display("BENCH FAIL %s", text);
        if (failures >= 10) begin
            finish();
        end
    endtask

    // Both clocks from one process, so that every other rising edge of clk is one of axil_clk
    initial begin
        forever begin
            clk = 1'b1;
            axil_clk = !axil_clk;
            #((PERIOD_PS / 2) * 1ps);
            clk = 1'b0;
            #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
        end
    end

    // Late edges. A reset that moves shortly before an edge reaches some registers of its reader
    // in time and misses others, which a simulation without delays never shows. Where a reset
    // input of the slave, or the core reset of the bridge and the merger's registers, was not yet
    // at its value LATE_WINDOW before the reader's edge, each register bit takes, just after that
    // edge, either its own value or the twin's, which is its value without the reset.
    logic [1:0] slave_resets_early;
    logic       core_reset_early;
    int         slave_late_edges = 0;
    int         core_late_edges = 0;
    int         missed_bits = 0;

    always @(posedge clk) begin
        #(PERIOD_PS * 1ps - LATE_WINDOW);
        slave_resets_early = {dut.u_axil_slave.axil_rst_n, dut.u_axil_slave.core_rst_n};
        core_reset_early = dut.core_rst_n;
    end

    // Each bit keeps the value that the reset gave it or takes the one it has without the reset
    function automatic logic [63:0] pick(input logic [63:0] reached, input logic [63:0] missed);
        logic [63:0] mask;
        mask = {$urandom, $urandom};
        missed_bits += $countones((reached ^ missed) & ~mask);
        return (reached & mask) | (missed & ~mask);
    endfunction

    task automatic split_slave();
        dut.u_axil_slave.state = type(dut.u_axil_slave.state)'(
            pick(dut.u_axil_slave.state, twin.u_axil_slave.state));
        dut.u_axil_slave.s_axil_awready = 1'(pick(dut.u_axil_slave.s_axil_awready, twin.u_axil_slave.s_axil_awready));
        dut.u_axil_slave.s_axil_wready = 1'(pick(dut.u_axil_slave.s_axil_wready, twin.u_axil_slave.s_axil_wready));
        dut.u_axil_slave.s_axil_arready = 1'(pick(dut.u_axil_slave.s_axil_arready, twin.u_axil_slave.s_axil_arready));
        dut.u_axil_slave.s_axil_bvalid = 1'(pick(dut.u_axil_slave.s_axil_bvalid, twin.u_axil_slave.s_axil_bvalid));
        dut.u_axil_slave.s_axil_rvalid = 1'(pick(dut.u_axil_slave.s_axil_rvalid, twin.u_axil_slave.s_axil_rvalid));
        dut.u_axil_slave.s_axil_bresp = 2'(pick(dut.u_axil_slave.s_axil_bresp, twin.u_axil_slave.s_axil_bresp));
        dut.u_axil_slave.s_axil_rresp = 2'(pick(dut.u_axil_slave.s_axil_rresp, twin.u_axil_slave.s_axil_rresp));
        dut.u_axil_slave.s_axil_rdata = 32'(pick(dut.u_axil_slave.s_axil_rdata, twin.u_axil_slave.s_axil_rdata));
        dut.u_axil_slave.last_was_read = 1'(pick(dut.u_axil_slave.last_was_read, twin.u_axil_slave.last_was_read));
        dut.u_axil_slave.req_level = 1'(pick(dut.u_axil_slave.req_level, twin.u_axil_slave.req_level));
        dut.u_axil_slave.req_write = 1'(pick(dut.u_axil_slave.req_write, twin.u_axil_slave.req_write));
        dut.u_axil_slave.req_address = 14'(pick(dut.u_axil_slave.req_address, twin.u_axil_slave.req_address));
        dut.u_axil_slave.req_wdata = 32'(pick(dut.u_axil_slave.req_wdata, twin.u_axil_slave.req_wdata));
    endtask

    task automatic split_bridge();
        dut.u_csr_bridge.state = type(dut.u_csr_bridge.state)'(
            pick(dut.u_csr_bridge.state, twin.u_csr_bridge.state));
        dut.u_csr_bridge.partition = 2'(pick(dut.u_csr_bridge.partition, twin.u_csr_bridge.partition));
        dut.u_csr_bridge.cancelled = 1'(pick(dut.u_csr_bridge.cancelled, twin.u_csr_bridge.cancelled));
        dut.u_csr_bridge.ack_level = 1'(pick(dut.u_csr_bridge.ack_level, twin.u_csr_bridge.ack_level));
        dut.u_csr_bridge.ack_rdata = 32'(pick(dut.u_csr_bridge.ack_rdata, twin.u_csr_bridge.ack_rdata));
        dut.u_csr_bridge.reg_valid = 1'(pick(dut.u_csr_bridge.reg_valid, twin.u_csr_bridge.reg_valid));
        dut.u_csr_bridge.reg_write = 1'(pick(dut.u_csr_bridge.reg_write, twin.u_csr_bridge.reg_write));
        dut.u_csr_bridge.reg_addr = 12'(pick(dut.u_csr_bridge.reg_addr, twin.u_csr_bridge.reg_addr));
        dut.u_csr_bridge.reg_wdata = 32'(pick(dut.u_csr_bridge.reg_wdata, twin.u_csr_bridge.reg_wdata));
        dut.u_csr_bridge.csr_req_valid = 4'(pick(dut.u_csr_bridge.csr_req_valid, twin.u_csr_bridge.csr_req_valid));
        dut.u_csr_bridge.csr_req_write = 1'(pick(dut.u_csr_bridge.csr_req_write, twin.u_csr_bridge.csr_req_write));
        dut.u_csr_bridge.csr_req_addr = 8'(pick(dut.u_csr_bridge.csr_req_addr, twin.u_csr_bridge.csr_req_addr));
        dut.u_csr_bridge.csr_req_wdata = 32'(pick(dut.u_csr_bridge.csr_req_wdata, twin.u_csr_bridge.csr_req_wdata));
        dut.u_csr_bridge.csr_req_tag = 4'(pick(dut.u_csr_bridge.csr_req_tag, twin.u_csr_bridge.csr_req_tag));
    endtask

    // The bridge reads reg_rdata, which comes from these two. The merger's other registers are
    // cleared again at the next edge, before anything outside the reset reads them.
    task automatic split_registers();
        dut.u_regs.read_data = 32'(pick(dut.u_regs.read_data, twin.u_regs.read_data));
        for (int part = 0; part < 16; part++) begin
            dut.u_regs.disp_parts[part] = 12'(pick(dut.u_regs.disp_parts[part], twin.u_regs.disp_parts[part]));
        end
    endtask

    // The registers settle at the edge; the split is laid on them just after it
    always @(posedge axil_clk) begin
        if ({dut.u_axil_slave.axil_rst_n, dut.u_axil_slave.core_rst_n} !== slave_resets_early) begin
            slave_late_edges++;
            #2ps;
            split_slave();
        end
    end

    always @(posedge clk) begin
        if (dut.core_rst_n !== core_reset_early) begin
            core_late_edges++;
            #2ps;
            split_bridge();
            split_registers();
        end
    end

    // Writes that reach the merger's registers out of reset: each must be the host's own
    bit          write_allowed = 0;
    logic [11:0] allowed_address;
    logic [31:0] allowed_data;
    bit          core_was_reset = 0;
    int          writes_after_reset = 0;

    always @(posedge clk) begin
        if (!dut.core_rst_n) begin
            core_was_reset = 1;
        end else if (dut.reg_valid && dut.reg_write) begin
            if (!write_allowed || dut.reg_addr != allowed_address || dut.reg_wdata != allowed_data) begin
                fail($sformatf("the merger's registers take a write of %h to %h that the host did not make",
                               dut.reg_wdata, dut.reg_addr));
            end
            if (core_was_reset) begin
                writes_after_reset++;
            end
        end
    end

    // Resets of both copies at once, asserted and released on a falling edge of clk
    task automatic reset_both(input bit core, input bit host_side);
        @(negedge clk);
        if (core) begin
            rst_n = 1'b0;
            twin_rst_n = 1'b0;
        end
        if (host_side) begin
            axil_rst_n = 1'b0;
            twin_axil_rst_n = 1'b0;
        end
        repeat (2 * RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        twin_rst_n = 1'b1;
        twin_axil_rst_n = 1'b1;
    endtask

    // One access of the host. A hung access is ended by axil_rst_n, since nothing else ends it.
    realtime answered_at;

    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [1:0] response,
                          output bit dropped, output bit hung);
        bit          done;
        int          waited;
        logic [31:0] host_data;
        logic [1:0]  host_response;
        bit          host_dropped;

        done = 0;
        fork
            begin
                if (write) host.write(address, data, 4'hF, host_response, host_dropped);
                else host.read(address, host_data, host_response, host_dropped);
                answered_at = $realtime;
                done = 1;
            end
        join_none
        hung = 0;
        waited = 0;
        while (!done) begin
            @(posedge axil_clk);
            waited++;
            if (waited == ANSWER_LIMIT) begin
                hung = 1;
                reset_both(0, 1);
            end
        end
        read_data = host_data;
        response = host_response;
        dropped = host_dropped;
    endtask

    // Service after a reset: CONTROL still enabled, then a write and a read back
    task automatic check_service(input string name);
        logic [31:0] read_data;
        logic [31:0] value;
        logic [1:0]  response;
        bit          dropped;
        bit          hung;

        access(0, REG_CONTROL, 0, read_data, response, dropped, hung);
        if (hung || dropped || response != OKAY || read_data != 32'h1) begin
            fail($sformatf("%s: CONTROL afterwards hung %0d, dropped %0d, answered %0d, %h",
                           name, hung, dropped, response, read_data));
        end
        value = $urandom;
        allowed_address = REG_PARK_TIMEOUT[11:0];
        allowed_data = value;
        write_allowed = 1;
        access(1, REG_PARK_TIMEOUT, value, read_data, response, dropped, hung);
        write_allowed = 0;
        if (hung || dropped || response != OKAY) begin
            fail($sformatf("%s: a write afterwards hung %0d, dropped %0d, answered %0d",
                           name, hung, dropped, response));
        end
        access(0, REG_PARK_TIMEOUT, 0, read_data, response, dropped, hung);
        if (hung || dropped || response != OKAY || read_data != value) begin
            fail($sformatf("%s: PARK_TIMEOUT afterwards hung %0d, dropped %0d, answered %0d, %h for %h",
                           name, hung, dropped, response, read_data, value));
        end
    endtask

    // The reset falls 150 ps before a chosen edge of clk in dut and 1 ps after it in the twin,
    // or 1 ps after it in both, and both rise together.
    realtime reset_fell_at;

    task automatic fall_at_edge(input bit core, input bit axil_edge, input bit late_fall);
        int low_ps;

        @(posedge clk);
        #1ps;
        if (axil_clk == axil_edge) begin
            @(posedge clk);
            #1ps;
        end
        low_ps = 2 * RESET_CYCLES * PERIOD_PS;
        if (late_fall) begin
            #((PERIOD_PS - 1 - LATE_PS) * 1ps);
            reset_fell_at = $realtime;
            if (core) rst_n = 1'b0;
            else axil_rst_n = 1'b0;
            #((LATE_PS + 1) * 1ps);
            low_ps -= LATE_PS + 1;
        end else begin
            #(PERIOD_PS * 1ps);
            reset_fell_at = $realtime;
            if (core) rst_n = 1'b0;
            else axil_rst_n = 1'b0;
        end
        if (core) twin_rst_n = 1'b0;
        else twin_axil_rst_n = 1'b0;
        #(low_ps * 1ps);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        twin_rst_n = 1'b1;
        twin_axil_rst_n = 1'b1;
    endtask

    // One access cut by one reset
    int cases = 0;

    task automatic cut_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [31:0] expected, input bit core, input int delay,
                              input bit axil_edge, input bit late_fall, output bit split);
        logic [31:0] read_data;
        logic [1:0]  response;
        bit          dropped;
        bit          hung;
        int          late_before;
        string       name;
        string       kind = "read";
        string       reset = "axil_rst_n";
        string       when = "just after";
        string       which = "next clk";

        if (write) kind = "write";
        if (core) reset = "rst_n";
        if (late_fall) when = "150 ps before";
        if (axil_edge) which = "axil_clk";
        name = $sformatf("%s of %h cut %0d cycles after its address by %s falling %s the %s edge",
                         kind, address, delay, reset, when, which);
        cases++;
        late_before = slave_late_edges + core_late_edges;
        reset_both(1, 1);
        repeat (4) @(negedge clk);

        core_was_reset = 0;
        writes_after_reset = 0;
        allowed_address = address[11:0];
        allowed_data = data;
        write_allowed = write;
        answered_at = 0;
        fork
            access(write, address, data, read_data, response, dropped, hung);
            begin
                do @(negedge clk); while (!(write ? awvalid : arvalid));
                repeat (delay) @(posedge clk);
                fall_at_edge(core, axil_edge, late_fall);
            end
        join
        repeat (4) @(negedge clk);
        write_allowed = 0;
        split = slave_late_edges + core_late_edges != late_before;

        if (hung) begin
            fail($sformatf("%s: no response", name));
        end else begin
            if (core && dropped) fail($sformatf("%s: dropped with axil_rst_n high", name));
            if (!dropped && response == SLVERR) begin
                if (!core) fail($sformatf("%s: SLVERR with rst_n high", name));
                if (answered_at < reset_fell_at) fail($sformatf("%s: SLVERR before the reset", name));
            end
            if (!dropped && response != OKAY && response != SLVERR) begin
                fail($sformatf("%s: answered %0d", name, response));
            end
            if (!dropped && response == OKAY && !write && read_data != expected) begin
                fail($sformatf("%s: OKAY with data %h, expected %h", name, read_data, expected));
            end
            if (!dropped && response == SLVERR && write && writes_after_reset != 0) begin
                fail($sformatf("%s: answered SLVERR, but the write reached the registers after the reset", name));
            end
        end
        check_service(name);
    endtask

    // +cut=rst_n or +cut=axil_rst_n runs the cases of one reset only
    initial begin
        logic [31:0] data;
        bit          split;
        string       cut;

        cut = "";
        void'($value$plusargs("cut=%s", cut));
        repeat (3) @(negedge clk);
        reset_both(1, 1);
        host.judging = 1;

        for (int core = 1; core >= 0; core--) begin
            if (cut == (core ? "axil_rst_n" : "rst_n")) continue;
            for (int delay = 0; delay < DELAYS; delay++) begin
                for (int edge_kind = 0; edge_kind < 4; edge_kind++) begin
                    for (int mask = 0; mask < MASKS; mask++) begin
                        cut_access(0, REG_STATUS, 0, 32'h0, core[0], delay, edge_kind[0], edge_kind[1], split);
                        cut_access(0, REG_ID, 0, TOP_ID, core[0], delay, edge_kind[0], edge_kind[1], split);
                        cut_access(1, REG_CONTROL, 32'h1, 0, core[0], delay, edge_kind[0], edge_kind[1], split);
                        data = $urandom;
                        cut_access(1, REG_PARK_TIMEOUT, data, 0, core[0], delay, edge_kind[0], edge_kind[1], split);
                        if (!split) break;
                    end
                end
            end
        end

        $display("%0d cut accesses, late edges at the slave %0d and on clk %0d, %0d register bits missed the reset",
                 cases, slave_late_edges, core_late_edges, missed_bits);
        finish();
    end

endmodule
