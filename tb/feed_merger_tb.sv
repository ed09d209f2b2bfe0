// Testbench of the feed merger top: egress per tid against the model's vectors, the host's
// script on AXI4-Lite, and the reset rules of both clocks
module feed_merger_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Reset length in cycles of axil_clk: the minimum low time of both resets (3.4 ns)
    localparam int RESET_CYCLES = 2;

    localparam logic [31:0] TOP_ID       = 32'h464D_0001;
    localparam logic [31:0] PARTITION_ID = 32'h494E_0001;
    localparam logic [1:0]  OKAY         = 2'b00;
    localparam logic [1:0]  SLVERR       = 2'b10;

    localparam logic [15:0] REG_ID              = 16'h0000;
    localparam logic [15:0] REG_CONTROL         = 16'h0004;
    localparam logic [15:0] REG_STATUS          = 16'h0008;
    localparam logic [15:0] REG_PARK_TIMEOUT    = 16'h000C;
    localparam logic [15:0] REG_SNAPSHOT_LIMIT  = 16'h0010;
    localparam logic [15:0] REG_UNLISTED        = 16'h0040;
    localparam logic [15:0] REG_OP_TAG          = 16'h0100;
    localparam logic [15:0] REG_PARTITION       = 16'h1000;

    localparam logic [7:0] CSR_ID       = 8'h00;
    localparam logic [7:0] CSR_CONTROL  = 8'h01;
    localparam logic [7:0] CSR_STATUS   = 8'h02;
    localparam logic [7:0] CSR_MESSAGES = 8'h03;
    localparam logic [7:0] CSR_BYTES    = 8'h05;
    localparam logic [7:0] CSR_ABORTS   = 8'h06;
    localparam logic [7:0] CSR_CONTROLS = 8'h07;

    logic clk = 1'b0;
    logic axil_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axil_rst_n = 1'b0;
    logic test_mode = 1'b0;

    logic [63:0]  in_tdata  [4];
    logic [7:0]   in_tkeep  [4];
    logic         in_tlast  [4];
    logic [1:0]   in_tuser  [4];
    logic         in_tvalid [4];
    logic         in_tready [4];

    logic [511:0] dma_tdata;
    logic [63:0]  dma_tkeep;
    logic         dma_tlast;
    logic [1:0]   dma_tid;
    logic         dma_tuser;
    logic         dma_tvalid;
    logic         dma_tready;

    logic [15:0]  axil_awaddr;
    logic         axil_awvalid;
    logic         axil_awready;
    logic [31:0]  axil_wdata;
    logic [3:0]   axil_wstrb;
    logic         axil_wvalid;
    logic         axil_wready;
    logic [1:0]   axil_bresp;
    logic         axil_bvalid;
    logic         axil_bready;
    logic [15:0]  axil_araddr;
    logic         axil_arvalid;
    logic         axil_arready;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
    logic         axil_rvalid;
    logic         axil_rready;

    logic [87:0]  scan_out;

    feed_merger dut (
        .clk                 (clk),
        .axil_clk            (axil_clk),
        .rst_n               (rst_n),
        .axil_rst_n          (axil_rst_n),
        .s_axis_in0_tdata    (in_tdata[0]),
        .s_axis_in0_tkeep    (in_tkeep[0]),
        .s_axis_in0_tlast    (in_tlast[0]),
        .s_axis_in0_tuser    (in_tuser[0]),
        .s_axis_in0_tvalid   (in_tvalid[0]),
        .s_axis_in0_tready   (in_tready[0]),
        .s_axis_in1_tdata    (in_tdata[1]),
        .s_axis_in1_tkeep    (in_tkeep[1]),
        .s_axis_in1_tlast    (in_tlast[1]),
        .s_axis_in1_tuser    (in_tuser[1]),
        .s_axis_in1_tvalid   (in_tvalid[1]),
        .s_axis_in1_tready   (in_tready[1]),
        .s_axis_in2_tdata    (in_tdata[2]),
        .s_axis_in2_tkeep    (in_tkeep[2]),
        .s_axis_in2_tlast    (in_tlast[2]),
        .s_axis_in2_tuser    (in_tuser[2]),
        .s_axis_in2_tvalid   (in_tvalid[2]),
        .s_axis_in2_tready   (in_tready[2]),
        .s_axis_in3_tdata    (in_tdata[3]),
        .s_axis_in3_tkeep    (in_tkeep[3]),
        .s_axis_in3_tlast    (in_tlast[3]),
        .s_axis_in3_tuser    (in_tuser[3]),
        .s_axis_in3_tvalid   (in_tvalid[3]),
        .s_axis_in3_tready   (in_tready[3]),
        .m_axis_dma_tdata    (dma_tdata),
        .m_axis_dma_tkeep    (dma_tkeep),
        .m_axis_dma_tlast    (dma_tlast),
        .m_axis_dma_tid      (dma_tid),
        .m_axis_dma_tuser    (dma_tuser),
        .m_axis_dma_tvalid   (dma_tvalid),
        .m_axis_dma_tready   (dma_tready),
        .s_axil_awaddr       (axil_awaddr),
        .s_axil_awvalid      (axil_awvalid),
        .s_axil_awready      (axil_awready),
        .s_axil_wdata        (axil_wdata),
        .s_axil_wstrb        (axil_wstrb),
        .s_axil_wvalid       (axil_wvalid),
        .s_axil_wready       (axil_wready),
        .s_axil_bresp        (axil_bresp),
        .s_axil_bvalid       (axil_bvalid),
        .s_axil_bready       (axil_bready),
        .s_axil_araddr       (axil_araddr),
        .s_axil_arvalid      (axil_arvalid),
        .s_axil_arready      (axil_arready),
        .s_axil_rdata        (axil_rdata),
        .s_axil_rresp        (axil_rresp),
        .s_axil_rvalid       (axil_rvalid),
        .s_axil_rready       (axil_rready),
        .scan_en             (1'b0),
        .test_mode           (test_mode),
        .scan_in             (88'h0),
        .scan_out            (scan_out)
    );

    tb_axis_source source0 (.clk(clk), .tdata(in_tdata[0]), .tkeep(in_tkeep[0]), .tlast(in_tlast[0]),
                            .tuser(in_tuser[0]), .tvalid(in_tvalid[0]), .tready(in_tready[0]));
    tb_axis_source source1 (.clk(clk), .tdata(in_tdata[1]), .tkeep(in_tkeep[1]), .tlast(in_tlast[1]),
                            .tuser(in_tuser[1]), .tvalid(in_tvalid[1]), .tready(in_tready[1]));
    tb_axis_source source2 (.clk(clk), .tdata(in_tdata[2]), .tkeep(in_tkeep[2]), .tlast(in_tlast[2]),
                            .tuser(in_tuser[2]), .tvalid(in_tvalid[2]), .tready(in_tready[2]));
    tb_axis_source source3 (.clk(clk), .tdata(in_tdata[3]), .tkeep(in_tkeep[3]), .tlast(in_tlast[3]),
                            .tuser(in_tuser[3]), .tvalid(in_tvalid[3]), .tready(in_tready[3]));

    tb_egress_sink egress (
        .clk    (clk),
        .rst_n  (rst_n),
        .tdata  (dma_tdata),
        .tkeep  (dma_tkeep),
        .tlast  (dma_tlast),
        .tid    (dma_tid),
        .tuser  (dma_tuser),
        .tvalid (dma_tvalid),
        .tready (dma_tready)
    );

    tb_axil_master host (
        .clk        (clk),
        .axil_clk   (axil_clk),
        .rst_n      (rst_n),
        .axil_rst_n (axil_rst_n),
        .awaddr     (axil_awaddr),
        .awvalid    (axil_awvalid),
        .awready    (axil_awready),
        .wdata      (axil_wdata),
        .wstrb      (axil_wstrb),
        .wvalid     (axil_wvalid),
        .wready     (axil_wready),
        .bresp      (axil_bresp),
        .bvalid     (axil_bvalid),
        .bready     (axil_bready),
        .araddr     (axil_araddr),
        .arvalid    (axil_arvalid),
        .arready    (axil_arready),
        .rdata      (axil_rdata),
        .rresp      (axil_rresp),
        .rvalid     (axil_rvalid),
        .rready     (axil_rready)
    );

    string  test = "workload";
    string  vectors = "";
    string  vector_dir = "tb/vectors";
    real    period_ns = 0.851;
    int     failures = 0;
    longint cycle = 0;

    task automatic fail(string text);
        failures++;
        $display("BENCH FAIL %s", text);
        if (failures >= 10) begin
            finish();
        end
    endtask

    // Printed on failures too, since a time-out may leave only a few descriptors missing
    task automatic report_latency();
        string armed;
        string kind;

        $display("messages %0d, with contention %0d, not held %0d, without an exact copy exit %0d, egress beats %0d",
                 latency_messages, latency_contended, latency_not_held, latency_inexact, egress.all_beats);
        foreach (class_count[key]) begin
            armed = "";
            kind  = "uncompressed";
            if (key[15]) armed = " armed";
            if (key[14]) kind = "compressed";
            $display("latency verdict %0d%s depth %0d %s: %0d messages, %0d to %0d cycles", key >> 16,
                     armed, key[11:0], kind, class_count[key], class_best[key], class_worst[key]);
        end
        foreach (release_count[key]) begin
            $display("latency type %0d after a walk of %0d records: %0d events, %0d to %0d cycles, the last one %0d",
                     key >> 16, key[11:0], release_count[key], release_best[key], release_worst[key],
                     release_last[key]);
        end
        $display("events %0d, with contention %0d, after a host operation or a timeout %0d",
                 releases_seen, releases_contended, releases_unowned);
        $display("latency without contention from the last byte out of the copy engine, %0d to %0d cycles",
                 latency_best, latency_worst);
        if (latency_worst < 0) begin
            failures++;
            $display("BENCH FAIL no message without contention to measure the descriptor latency");
        end else begin
            $display("FIGURE descriptor_latency_cycles %0d", latency_worst);
        end
        if (latency_worst > LATENCY_LIMIT_CYCLES) begin
            failures++;
            $display("BENCH FAIL descriptor latency %0d cycles, over the bound of %0d",
                     latency_worst, LATENCY_LIMIT_CYCLES);
        end

        // A compressed message ends on its restored tail's header, so its trailer takes no longer
        // than an uncompressed message's (model/timing.py)
        if (latency_worst_of[0] >= 0 && latency_worst_of[1] > latency_worst_of[0]) begin
            failures++;
            $display("BENCH FAIL descriptor latency of compressed messages up to %0d cycles, of uncompressed ones %0d",
                     latency_worst_of[1], latency_worst_of[0]);
        end
    endtask

    task automatic finish();
        if (measuring) begin
            measuring = 0;
            report_latency();
        end
        $display("ingress lag behind the gaps' schedule, worst per connection: %0d %0d %0d %0d cycles",
                 source0.worst_lag, source1.worst_lag, source2.worst_lag, source3.worst_lag);
        $display("descriptors checked for sequencer order across tids: %0d", egress.order_checks);
        failures += egress.errors + host.errors;
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors in run %s", failures, test);
        end
        $finish;
    endtask

    // Both clocks from one process, so that every other rising edge of clk is one of axil_clk
    initial begin
        int period_ps;

        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = int'(period_ns * 1000.0);
        forever begin
            clk = 1'b1;
            axil_clk = !axil_clk;
            #((period_ps / 2) * 1ps);
            clk = 1'b0;
            #((period_ps - period_ps / 2) * 1ps);
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // No port takes a transfer while the logic behind it is in reset
    int  core_reset_age = 0;

    always @(posedge clk) begin
        core_reset_age <= rst_n ? 0 : core_reset_age + 1;
        if (!rst_n && core_reset_age >= 3) begin
            for (int k = 0; k < 4; k++) begin
                if (in_tready[k]) fail($sformatf("s_axis_in%0d_tready high during reset", k));
            end
        end
    end

    // Streams
    function automatic void start_streams(int first);
        source0.start(first);
        source1.start(first);
        source2.start(first);
        source3.start(first);
    endfunction

    function automatic void stop_streams();
        source0.stop();
        source1.stop();
        source2.stop();
        source3.stop();
    endfunction

    function automatic bit streams_done();
        return source0.done() && source1.done() && source2.done() && source3.done();
    endfunction

    function automatic int accepted_total();
        return source0.accepted + source1.accepted + source2.accepted + source3.accepted;
    endfunction

    // Host accesses
    task automatic host_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
        bit dropped;
        host.write(address, data, 4'hF, response, dropped);
        if (dropped) fail($sformatf("write to %h dropped with no reset", address));
    endtask

    task automatic host_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
        bit dropped;
        host.read(address, data, response, dropped);
        if (dropped) fail($sformatf("read of %h dropped with no reset", address));
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] data);
        logic [1:0] response;
        host_write(address, data, response);
        if (response != OKAY) fail($sformatf("write of %h to %h answered %0d", data, address, response));
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] mask,
                               input logic [31:0] value, input string name);
        logic [31:0] data;
        logic [1:0]  response;
        host_read(address, data, response);
        if (response != OKAY) begin
            fail($sformatf("read of %s (%h) answered %0d", name, address, response));
        end else if ((data & mask) != (value & mask)) begin
            fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, value, mask));
        end
    endtask

    function automatic logic [15:0] partition_register(int k, logic [7:0] word);
        return REG_PARTITION + 16'(k) * 16'h400 + {6'h0, word, 2'b00};
    endfunction

    // Host operations on an instrument restart the egress order check of its descriptors
    logic [31:0] operation_tag [4] = '{default: 0};

    function automatic void note_host_write(logic [15:0] address, logic [31:0] data);
        if (address >= 16'h0100 && address <= 16'h010C) operation_tag[address[3:2]] = data;
        if (address == 16'h011C && data[3:0] >= 4'd1 && data[3:0] <= 4'd4) begin
            egress.restart_order({data[8], operation_tag[3], operation_tag[2], operation_tag[1],
                                  operation_tag[0]});
        end
    endfunction

    // Egress held for a while after the streams start, where the run asks for it
    initial begin
        longint hold_from;
        longint hold_cycles;

        if ($value$plusargs("hold_from=%d", hold_from) && $value$plusargs("hold_cycles=%d", hold_cycles)) begin
            wait (source0.running);
            repeat (hold_from) @(negedge clk);
            egress.hold = 1;
            repeat (hold_cycles) @(negedge clk);
            egress.hold = 0;
        end
    end

    // The host's script
    logic [95:0] script [1 << 14];
    int          script_count = 0;
    bit          script_done = 0;
    bit          script_waiting = 0;

    function automatic bit load_script(string path);
        int file;
        file = $fopen(path, "r");
        if (file == 0) return 0;
        $fclose(file);
        for (int i = 0; i < $size(script); i++) script[i] = '0;
        $readmemh(path, script);
        script_count = -1;
        for (int i = 0; i < $size(script); i++) begin
            if (script[i] == '1) begin
                script_count = i;
                break;
            end
        end
        return script_count >= 0;
    endfunction

    task automatic run_script();
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] mask;
        logic [3:0]  op;
        logic [31:0] rdata;
        logic [1:0]  response;
        bit          started = 0;
        int          polls;

        for (int i = 0; i < script_count; i++) begin
            address = script[i][15:0];
            data    = script[i][47:16];
            mask    = script[i][79:48];
            op      = script[i][83:80];
            case (op)
                4'd0: begin
                    note_host_write(address, data);
                    expect_write(address, data);
                end
                4'd1: expect_read(address, mask, data, $sformatf("script line %0d", i + 1));
                4'd2: begin
                    polls = 0;
                    do begin
                        host_read(address, rdata, response);
                        polls++;
                        if (response != OKAY) begin
                            fail($sformatf("script line %0d: poll of %h answered %0d", i + 1, address, response));
                            break;
                        end
                    end while ((rdata & mask) != (data & mask) && polls < 10000);
                    if ((rdata & mask) != (data & mask)) begin
                        fail($sformatf("script line %0d: %h still reads %h after 10,000 polls", i + 1, address, rdata));
                    end
                end
                4'd3: begin
                    script_waiting = 1;
                    repeat (data) @(negedge clk);
                    script_waiting = 0;
                end
                4'd4: begin
                    start_streams(0);
                    started = 1;
                end
                default: fail($sformatf("script line %0d: unknown op %0d", i + 1, op));
            endcase
        end
        if (!started) begin
            start_streams(0);
        end
        script_done = 1;
    endtask

    // Resets: asserted on a falling edge of clk and held for whole cycles of axil_clk
    bit replay_on_reset = 0;

    task automatic reset_pulse(bit core, bit host_side, int axil_cycles);
        if (core) rst_n = 1'b0;
        if (host_side) axil_rst_n = 1'b0;

        // Streams start again from their first beat, so that traffic meets every reset
        if (core && replay_on_reset) begin
            stop_streams();
            repeat (2) @(negedge clk);
            start_streams(0);
            repeat (2 * axil_cycles - 2) @(negedge clk);
        end else begin
            repeat (2 * axil_cycles) @(negedge clk);
        end
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
    endtask

    // A value of its own for each OP_TAG word, with every bit 0 in one word and 1 in another
    function automatic logic [31:0] op_tag_pattern(int w);
        case (w)
            0: return 32'hA5C3_96F0;
            1: return 32'h5A3C_690F;
            2: return 32'hFFFF_0000;
            default: return 32'h0000_FFFF;
        endcase
    endfunction

    // Registers as reset leaves them
    task automatic check_reset_values();
        logic [31:0] data;
        logic [1:0]  response;

        after_reset(REG_ID, TOP_ID, 1);
        expect_read(REG_CONTROL, '1, 32'h1, "CONTROL");
        expect_read(REG_STATUS, 32'h1, 32'h0, "STATUS");
        expect_read(REG_PARK_TIMEOUT, '1, 32'd1_175_000, "PARK_TIMEOUT");
        expect_read(REG_SNAPSHOT_LIMIT, '1, 32'd192, "PARK_SNAPSHOT_LIMIT");
        expect_read(REG_UNLISTED, '1, 32'h0, "an unlisted address");
        expect_write(REG_UNLISTED, 32'hFFFF_FFFF);
        expect_read(REG_UNLISTED, '1, 32'h0, "an unlisted address after a write");

        // A strobe other than 4'hF is ignored and answered OKAY
        host.write(REG_CONTROL, 32'h0, 4'h1, response, data[0]);
        if (response != OKAY) fail($sformatf("partial-strobe write answered %0d", response));
        expect_read(REG_CONTROL, '1, 32'h1, "CONTROL after a partial-strobe write");

        // OP_TAG0 to OP_TAG3 read back what was written, each word its own, and are left at 0
        for (int w = 0; w < 4; w++) begin
            expect_read(REG_OP_TAG + 16'(4 * w), '1, 32'h0, $sformatf("OP_TAG%0d", w));
        end
        for (int w = 0; w < 4; w++) begin
            expect_write(REG_OP_TAG + 16'(4 * w), op_tag_pattern(w));
        end
        for (int w = 0; w < 4; w++) begin
            expect_read(REG_OP_TAG + 16'(4 * w), '1, op_tag_pattern(w), $sformatf("OP_TAG%0d after a write", w));
        end
        for (int w = 0; w < 4; w++) begin
            expect_write(REG_OP_TAG + 16'(4 * w), 32'h0);
        end

        // The sticky error bits of every partition are clear
        for (int k = 0; k < 4; k++) begin
            expect_read(partition_register(k, CSR_ID), '1, PARTITION_ID, $sformatf("PART%0d ID", k));
            expect_read(partition_register(k, CSR_STATUS), 32'h3, 32'h0, $sformatf("PART%0d STATUS", k));
        end

        // A write to one partition reaches no other, checked while the streams are still idle
        expect_write(partition_register(0, CSR_CONTROL), 32'h0);
        for (int k = 1; k < 4; k++) begin
            expect_read(partition_register(k, CSR_CONTROL), '1, 32'h1, $sformatf("PART%0d CONTROL", k));
        end
        expect_write(partition_register(0, CSR_CONTROL), 32'h1);
        expect_write(partition_register(1, CSR_CONTROL), 32'h0);
        expect_read(partition_register(0, CSR_CONTROL), '1, 32'h1, "PART0 CONTROL");
        expect_write(partition_register(1, CSR_CONTROL), 32'h1);
    endtask

    // Counters against the descriptors seen
    task automatic check_counters();
        expect_read(16'h0024, '1, egress.verdicts[2], "the stale counter");
        expect_read(16'h0034, '1, egress.verdicts[6], "the unknown counter");
        expect_read(16'h0038, '1, egress.verdicts[8], "the duplicate counter");
        expect_read(16'h003C, '1, egress.verdicts[7], "the control counter");
        for (int k = 0; k < 4; k++) begin
            expect_read(partition_register(k, CSR_MESSAGES), '1, egress.message_descriptors[k],
                        $sformatf("PART%0d MESSAGES", k));
            expect_read(partition_register(k, CSR_ABORTS), '1, egress.aborted_descriptors[k],
                        $sformatf("PART%0d ABORTS", k));
            expect_read(partition_register(k, CSR_BYTES), '1, egress.data_bytes[k],
                        $sformatf("PART%0d BYTES", k));
            expect_read(partition_register(k, CSR_CONTROLS), '1, egress.control_descriptors[k],
                        $sformatf("PART%0d CONTROLS", k));
        end
    endtask

    // The resets run replays the control vectors unless told otherwise
    task automatic load_vectors();
        string base;
        bit    ok = 1;

        if (vectors == "") vectors = test == "resets" ? "control" : test;
        base = {vector_dir, "/feed_merger/", vectors};
        ok &= source0.load({base, ".in0.hex"});
        ok &= source1.load({base, ".in1.hex"});
        ok &= source2.load({base, ".in2.hex"});
        ok &= source3.load({base, ".in3.hex"});
        ok &= egress.load(base);
        ok &= load_script({base, ".axil.hex"});
        if (!ok) begin
            fail($sformatf("cannot read all vector files of %s, or one has no sentinel", base));
            finish();
        end
        $display("run %s on %s: %0d ingress beats, %0d egress beats, %0d script lines", test, vectors,
                 source0.count + source1.count + source2.count + source3.count,
                 egress.expected_total(), script_count);
    endtask

    // Message ends in the ingress, found by following the WebSocket frames of each connection
    typedef struct {
        int          header_length;
        int          header_need;
        logic [7:0]  header [14];
        longint      remaining;
        bit          in_payload;
        bit          fin;
        logic [3:0]  opcode;
        bit          data_open;
        bit          control_held;
        bit          compressed;
    } frame_state_t;

    typedef struct {
        longint end_cycle;
        longint other_beats;
        longint stalls;
        bit     held;
        bit     compressed;
        bit     exact;
        bit     armed;
        int     exit_cycles;
        int     depth;
    } message_end_t;

    frame_state_t frames [4];
    message_end_t message_ends [4][$];
    message_end_t ended [4][$];
    bit           measuring = 0;
    int           latency_worst = -1;
    int           latency_best = -1;
    int           latency_worst_of [2] = '{default: -1};
    int           latency_messages = 0;
    int           latency_contended = 0;
    int           latency_not_held = 0;
    int           latency_inexact = 0;

    // Worst and best per verdict, ARMED, compressed and walk depth, and per event type
    // and the walk's records for releases, drops and resyncs
    int           class_count [int];
    int           class_best [int];
    int           class_worst [int];
    int           release_count [int];
    int           release_best [int];
    int           release_worst [int];
    int           release_last [int];
    int           releases_seen = 0;
    int           releases_contended = 0;
    int           releases_unowned = 0;

    // The partition's drain time before a measured message's last beat (model/timing.py)
    localparam int DRAIN_HOLD_CYCLES = 64;

    // Descriptor latency bound (Feed merger specification, Descriptor latency)
    localparam int LATENCY_LIMIT_CYCLES = 24;

    // Per message of a connection, from the model: the last beat's index, the cycles from its
    // acceptance at our pin to the last byte out of the copy engine, and the park records that
    // its instrument held. Per event of a tid, the message that caused it and its place among
    // that message's events.
    localparam int MODEL_DEPTH = 1 << 14;

    logic [47:0]  model_ends [4][MODEL_DEPTH];
    logic [47:0]  model_causes [4][MODEL_DEPTH];
    int           model_end_count [4];
    int           releases_of_tid [4] = '{default: 0};

    function automatic int count_model(logic [47:0] words [MODEL_DEPTH]);
        for (int i = 0; i < MODEL_DEPTH; i++) if (words[i] == '1) return i;
        return -1;
    endfunction

    logic [47:0]  model_words [MODEL_DEPTH];

    function automatic int read_model(string path);
        int file;
        for (int i = 0; i < MODEL_DEPTH; i++) model_words[i] = '0;
        file = $fopen(path, "r");
        if (file == 0) return -1;
        $fclose(file);
        $readmemh(path, model_words);
        return count_model(model_words);
    endfunction

    function automatic bit load_model(string base);
        for (int k = 0; k < 4; k++) begin
            model_end_count[k] = read_model($sformatf("%s.ends%0d.hex", base, k));
            if (model_end_count[k] < 0) return 0;
            model_ends[k] = model_words;
            if (read_model($sformatf("%s.causes%0d.hex", base, k)) < 0) return 0;
            model_causes[k] = model_words;
        end
        return 1;
    endfunction

    // Ends found ahead of the run, and whether each one is held
    bit           scanning = 0;
    int           scan_beat [4][$];
    bit           end_held [4][$];
    int           ends_seen [4] = '{default: 0};

    initial begin
        for (int k = 0; k < 4; k++) frames[k] = '{header_need: 2, default: 0};
    end

    function automatic void push_end(int k, longint at);
        message_end_t entry;
        if (scanning) begin
            scan_beat[k].push_back(int'(at));
            return;
        end
        entry.held = ends_seen[k] < end_held[k].size() && end_held[k][ends_seen[k]];
        if (ends_seen[k] < model_end_count[k]) begin
            entry.exit_cycles = int'(model_ends[k][ends_seen[k]][31:20]);
            entry.compressed  = model_ends[k][ends_seen[k]][32];
            entry.exact       = model_ends[k][ends_seen[k]][33];
            entry.armed       = model_ends[k][ends_seen[k]][34];
            entry.depth       = int'(model_ends[k][ends_seen[k]][47:36]);
        end
        ends_seen[k]++;
        entry.end_cycle   = at;
        entry.other_beats = egress.beats_but_data(k);
        entry.stalls      = egress.stall_cycles;
        message_ends[k].push_back(entry);
        ended[k].push_back(entry);
    endfunction

    function automatic void frame_end(int k, longint at);
        if (frames[k].opcode >= 4'h8) begin
            // Control frames between fragments follow the data message
            if (frames[k].data_open) frames[k].control_held = 1;
            else push_end(k, at);
        end else begin
            if (frames[k].opcode != 4'h0) frames[k].data_open = 1;
            if (frames[k].fin) begin
                push_end(k, at);
                frames[k].data_open = 0;
                if (frames[k].control_held) push_end(k, at);
                frames[k].control_held = 0;
            end
        end
    endfunction

    function automatic void frame_byte(int k, logic [7:0] value, longint at);
        logic [6:0] length7;
        int         position;

        if (!frames[k].in_payload) begin
            frames[k].header[frames[k].header_length] = value;
            frames[k].header_length++;
            if (frames[k].header_length == 2) begin
                length7 = frames[k].header[1][6:0];
                frames[k].fin    = frames[k].header[0][7];
                frames[k].opcode = frames[k].header[0][3:0];
                if (frames[k].opcode != 4'h0 && frames[k].opcode < 4'h8) begin
                    frames[k].compressed = frames[k].header[0][6];
                end
                frames[k].header_need = 2 + (length7 == 126 ? 2 : length7 == 127 ? 8 : 0)
                                      + (frames[k].header[1][7] ? 4 : 0);
            end
            if (frames[k].header_length >= 2 && frames[k].header_length == frames[k].header_need) begin
                length7 = frames[k].header[1][6:0];
                frames[k].remaining = length7;
                if (length7 == 126) begin
                    frames[k].remaining = {frames[k].header[2], frames[k].header[3]};
                end else if (length7 == 127) begin
                    frames[k].remaining = 0;
                    for (position = 2; position < 10; position++) begin
                        frames[k].remaining = (frames[k].remaining << 8) | frames[k].header[position];
                    end
                end
                frames[k].header_length = 0;
                frames[k].header_need = 2;
                if (frames[k].remaining == 0) frame_end(k, at);
                else frames[k].in_payload = 1;
            end
        end else begin
            frames[k].remaining--;
            if (frames[k].remaining == 0) begin
                frames[k].in_payload = 0;
                frame_end(k, at);
            end
        end
    endfunction

    function automatic void frame_beat(int k, logic [63:0] data, logic [7:0] keep, logic [1:0] user, longint at);
        if (user[0]) begin
            if (frames[k].data_open || frames[k].in_payload) push_end(k, at);
            frames[k] = '{header_need: 2, default: 0};
        end
        for (int i = 0; i < 8; i++) begin
            if (keep[i]) frame_byte(k, data[8*i +: 8], at);
        end
    endfunction

    // Before the workload run, the last beat of a message waits DRAIN_HOLD_CYCLES more, so that
    // the partition has drained when it arrives. The beat after it waits as much less, which keeps
    // the rest of the stream on its schedule, so a message is held only when that beat waits long
    // enough and no other message ends in the same beat.
    function automatic logic [95:0] stored_beat(int k, int i);
        case (k)
            0:       return source0.beats[i];
            1:       return source1.beats[i];
            2:       return source2.beats[i];
            default: return source3.beats[i];
        endcase
    endfunction

    function automatic int stored_count(int k);
        case (k)
            0:       return source0.count;
            1:       return source1.count;
            2:       return source2.count;
            default: return source3.count;
        endcase
    endfunction

    function automatic void add_gap(int k, int i, int cycles);
        case (k)
            0:       source0.beats[i][95:80] = 16'(int'(source0.beats[i][95:80]) + cycles);
            1:       source1.beats[i][95:80] = 16'(int'(source1.beats[i][95:80]) + cycles);
            2:       source2.beats[i][95:80] = 16'(int'(source2.beats[i][95:80]) + cycles);
            default: source3.beats[i][95:80] = 16'(int'(source3.beats[i][95:80]) + cycles);
        endcase
    endfunction

    task automatic hold_last_beats();
        logic [95:0] beat;
        int          count;
        int          index;
        bit          shared;
        bit          room;

        scanning = 1;
        for (int k = 0; k < 4; k++) begin
            count = stored_count(k);
            for (int i = 0; i < count; i++) begin
                beat = stored_beat(k, i);
                frame_beat(k, beat[63:0], beat[71:64], beat[74:73], i);
            end

            // The model's messages must be the ones that the frames end, or no exit is known
            if (scan_beat[k].size() != model_end_count[k]) begin
                fail($sformatf("connection %0d: %0d message ends in the ingress, the model lists %0d",
                               k, scan_beat[k].size(), model_end_count[k]));
                finish();
                return;
            end
            for (int n = 0; n < model_end_count[k]; n++) begin
                if (scan_beat[k][n] != int'(model_ends[k][n][19:0])) begin
                    fail($sformatf("connection %0d: message %0d ends in beat %0d, the model says %0d",
                                   k, n, scan_beat[k][n], model_ends[k][n][19:0]));
                    finish();
                    return;
                end
            end
            frames[k] = '{header_need: 2, default: 0};
            for (int n = 0; n < scan_beat[k].size(); n++) begin
                index  = scan_beat[k][n];
                shared = (n > 0 && scan_beat[k][n - 1] == index)
                      || (n + 1 < scan_beat[k].size() && scan_beat[k][n + 1] == index);
                beat   = stored_beat(k, index);
                room   = int'(beat[95:80]) + DRAIN_HOLD_CYCLES <= 32'hFFFF;
                if (index + 1 < count) begin
                    beat = stored_beat(k, index + 1);
                    room = room && int'(beat[95:80]) >= DRAIN_HOLD_CYCLES;
                end
                end_held[k].push_back(!shared && room);
                if (!shared && room) begin
                    add_gap(k, index, DRAIN_HOLD_CYCLES);
                    if (index + 1 < count) add_gap(k, index + 1, -DRAIN_HOLD_CYCLES);
                end
            end
        end
        scanning = 0;
    endtask

    always @(posedge clk) begin
        if (measuring) begin
            if (source0.accept_event) frame_beat(0, source0.accept_data, source0.accept_keep, source0.accept_user, source0.last_accept_cycle);
            if (source1.accept_event) frame_beat(1, source1.accept_data, source1.accept_keep, source1.accept_user, source1.last_accept_cycle);
            if (source2.accept_event) frame_beat(2, source2.accept_data, source2.accept_keep, source2.accept_user, source2.last_accept_cycle);
            if (source3.accept_event) frame_beat(3, source3.accept_data, source3.accept_keep, source3.accept_user, source3.last_accept_cycle);
            if (egress.descriptor_event) measure_descriptor(egress.descriptor_tid, egress.descriptor_cycle);
            if (egress.release_event) measure_release(egress.release_tid, egress.release_type, egress.release_cycle);
        end
    end

    // A message has no contention when nothing but its own data and its descriptor left the
    // egress after its last beat, and tready stayed high whenever a beat waited
    task automatic measure_descriptor(int k, longint at);
        int           latency;
        int           key;
        message_end_t entry;

        if (message_ends[k].size() == 0) begin
            fail($sformatf("tid %0d: message descriptor with no message end in its ingress", k));
            return;
        end
        entry = message_ends[k].pop_front();
        latency_messages++;
        if (egress.marked_but_data(k) - entry.other_beats != 1 || egress.stall_cycles != entry.stalls) begin
            latency_contended++;
        end else if (!entry.held) begin
            latency_not_held++;
        end else if (!entry.exact) begin
            latency_inexact++;
        end else begin
            latency = int'(at - entry.end_cycle) - entry.exit_cycles;
            key = int'(egress.descriptor_verdict) << 16 | int'(entry.armed) << 15
                | int'(entry.compressed) << 14 | entry.depth;
            if (!class_count.exists(key)) begin
                class_count[key] = 0;
                class_best[key] = latency;
                class_worst[key] = latency;
            end
            class_count[key]++;
            if (latency < class_best[key]) class_best[key] = latency;
            if (latency > class_worst[key]) class_worst[key] = latency;
            if (latency > latency_worst) latency_worst = latency;
            if (latency_best < 0 || latency < latency_best) latency_best = latency;
            if (latency > latency_worst_of[entry.compressed]) latency_worst_of[entry.compressed] = latency;
        end
    endtask

    // An event that a message's walk made counts from that message's last byte out of the copy
    // engine. Between the two only that message's data and descriptor and the walk's earlier
    // events may leave.
    task automatic measure_release(int k, logic [3:0] kind, longint at);
        logic [47:0]  cause;
        int           trigger;
        int           position;
        int           latency;
        int           key;
        message_end_t entry;

        releases_seen++;
        cause = model_causes[k][releases_of_tid[k]];
        releases_of_tid[k]++;
        trigger  = int'(cause[21:20]);
        position = int'(cause[35:24]);
        if (!cause[22]) begin
            releases_unowned++;
            return;
        end
        if (int'(cause[19:0]) >= ended[trigger].size()) begin
            fail($sformatf("tid %0d: an event before the end of the message that caused it", k));
            return;
        end
        entry = ended[trigger][cause[19:0]];
        if (!entry.held || !entry.exact || egress.stall_cycles != entry.stalls
            || egress.marked_but_data(trigger) - entry.other_beats != 1 + position) begin
            releases_contended++;
            return;
        end
        latency = int'(at - entry.end_cycle) - entry.exit_cycles;
        key = int'(kind) << 16 | entry.depth;
        if (!release_count.exists(key)) begin
            release_count[key] = 0;
            release_best[key] = latency;
            release_worst[key] = latency;
        end
        release_count[key]++;
        release_last[key] = latency;
        if (latency < release_best[key]) release_best[key] = latency;
        if (latency > release_worst[key]) release_worst[key] = latency;
    endtask

    // Reset scenarios: each reset alone and both together, cutting an access in every cycle
    int cuts_answered_error = 0;
    int cuts_dropped = 0;

    task automatic cut_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [31:0] expected, input int delay, input bit core,
                              input bit host_side);
        logic [31:0] rdata;
        logic [1:0]  response;
        bit          dropped;
        bit          answered_before;
        string       name;
        string       access;
        string       resets;

        access = "read";
        if (write) access = "write";
        resets = "axil_rst_n";
        if (core) resets = "rst_n";
        if (core && host_side) resets = "both resets";
        name = $sformatf("%s of %h cut %0d cycles after its address by %s", access, address, delay, resets);
        answered_before = 0;

        // Let the replayed traffic reach the egress before the next reset
        repeat ((37 * delay) % 160) @(negedge clk);
        fork
            begin
                if (write) host.write(address, data, 4'hF, response, dropped);
                else host.read(address, rdata, response, dropped);
            end
            begin
                do @(negedge clk); while (!(write ? host.write_accepted : host.read_accepted));
                repeat (delay) @(negedge clk);
                answered_before = write ? host.writes_open == 0 : host.reads_open == 0;
                reset_pulse(core, host_side, RESET_CYCLES);
            end
        join

        if (!dropped && response == OKAY && !write && rdata != expected) begin
            fail($sformatf("%s: OKAY with data %h, expected %h", name, rdata, expected));
        end
        if (!dropped && response == SLVERR) begin
            if (answered_before) fail($sformatf("%s: SLVERR before the reset", name));
            if (!core) fail($sformatf("%s: SLVERR with rst_n high", name));
            cuts_answered_error++;
        end
        if (dropped) begin
            if (!host_side) fail($sformatf("%s: dropped with axil_rst_n high", name));
            cuts_dropped++;
        end
    endtask

    // The access in the first cycle after a reset, then one more that must succeed
    task automatic after_reset(input logic [15:0] address, input logic [31:0] expected, input bit core);
        logic [31:0] rdata;
        logic [1:0]  response;
        host_read(address, rdata, response);
        if (response == OKAY && rdata != expected) begin
            fail($sformatf("read of %h in the first cycle after reset gives %h, expected %h", address, rdata, expected));
        end else if (response != OKAY && !(core && response == SLVERR)) begin
            fail($sformatf("read of %h in the first cycle after reset answered %0d", address, response));
        end
        expect_read(address, '1, expected, "a register after reset");
    endtask

    // One pulse of rst_n in mission mode or in test mode, with the streams stopped and axil_rst_n
    // high. The pin falls while the slave holds arready for a read of an unlisted address, and we
    // count the clk edges until every ingress tready is low and the cycles of clk from the release
    // to the first cycle with s_axis_in0_tready high.
    localparam int RELEASE_LIMIT = 200;
    localparam logic [15:0] REG_OUTSIDE = 16'h2000;

    task automatic test_mode_pulse(input bit test, output int fall, output int cycles,
                                   output logic [1:0] response);
        logic [31:0] rdata;
        bit          dropped;

        test_mode = test;
        repeat (2) @(negedge clk);
        fork
            host.read(REG_OUTSIDE, rdata, response, dropped);
            begin
                do @(negedge clk); while (!axil_arready);
                if (!(in_tready[0] && in_tready[1] && in_tready[2] && in_tready[3])) begin
                    fail("an ingress tready is low before rst_n falls");
                end
                fork
                    reset_pulse(1, 0, RESET_CYCLES);
                    begin
                        fall = 0;
                        do begin
                            @(negedge clk);
                            fall++;
                        end while ((in_tready[0] || in_tready[1] || in_tready[2] || in_tready[3])
                                   && fall < 2 * RESET_CYCLES);
                    end
                join
                cycles = 0;
                while (!in_tready[0] && cycles < RELEASE_LIMIT) begin
                    @(negedge clk);
                    cycles++;
                end
            end
        join
        test_mode = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    // In test mode the tester drives the resets directly, past the reset synchronizers and their
    // output registers (doc/specification.rst, Clocks, modes and scan). The logic then takes a fall
    // of rst_n at the first edge of its clock, where mission mode takes it at the second, and
    // leaves reset three cycles sooner. The ingress slices are reset with their partitions, which
    // enter reset when the pin falls in both modes, so every ingress tready is low at the first
    // edge. The read is taken at the next axil_clk edge after the fall, which the slave answers
    // OKAY in mission mode and SLVERR in test mode.
    task automatic test_mode_reset();
        int         mission_fall;
        int         mission;
        logic [1:0] mission_response;
        int         bypassed_fall;
        int         bypassed;
        logic [1:0] bypassed_response;

        test_mode_pulse(0, mission_fall, mission, mission_response);
        test_mode_pulse(1, bypassed_fall, bypassed, bypassed_response);
        $display("ingress tready falls %0d edges and rises %0d cycles after rst_n in mission mode, %0d and %0d in test mode",
                 mission_fall, mission, bypassed_fall, bypassed);
        $display("read taken after the fall of rst_n answered %0d in mission mode, %0d in test mode",
                 mission_response, bypassed_response);
        if (mission >= RELEASE_LIMIT || bypassed != mission - 3) begin
            fail($sformatf("test mode releases the core's reset %0d cycles after rst_n, mission mode %0d; expected three fewer",
                           bypassed, mission));
        end
        if (mission_fall != 1 || bypassed_fall != 1) begin
            fail($sformatf("ingress tready falls %0d edges after rst_n in mission mode and %0d in test mode; expected 1 and 1",
                           mission_fall, bypassed_fall));
        end
        if (mission_response != OKAY || bypassed_response != SLVERR) begin
            fail($sformatf("read taken after the fall of rst_n answered %0d in mission mode and %0d in test mode; expected OKAY and SLVERR",
                           mission_response, bypassed_response));
        end
    endtask

    task automatic reset_scenarios();
        logic [31:0] rdata;
        logic [1:0]  response;
        longint      issued;
        int          latency;

        start_streams(0);
        replay_on_reset = 1;
        egress.random_ready = 1;
        host.random_ready = 1;

        // Round trip of a partition register, in cycles of clk
        issued = host.cycle;
        host_read(partition_register(1, CSR_ID), rdata, response);
        latency = 2 * int'(host.cycle - issued) + 2;
        $display("partition register read takes %0d cycles of clk", latency);

        // rst_n alone
        cuts_answered_error = 0;
        for (int delay = 0; delay <= latency; delay++) begin
            cut_access(0, partition_register(1, CSR_ID), 0, PARTITION_ID, delay, 1, 0);
            after_reset(partition_register(1, CSR_ID), PARTITION_ID, 1);
        end
        if (cuts_answered_error == 0) fail("no read cut by rst_n was answered SLVERR");
        cuts_answered_error = 0;
        for (int delay = 0; delay <= latency; delay++) begin
            cut_access(1, partition_register(2, CSR_CONTROL), 32'h0, 0, delay, 1, 0);
            after_reset(partition_register(2, CSR_CONTROL), 32'h1, 1);
        end
        if (cuts_answered_error == 0) fail("no write cut by rst_n was answered SLVERR");

        // axil_rst_n alone: a cut access gets no response
        cuts_dropped = 0;
        for (int delay = 0; delay <= latency; delay++) begin
            cut_access(0, partition_register(3, CSR_ID), 0, PARTITION_ID, delay, 0, 1);
            after_reset(REG_ID, TOP_ID, 0);
        end
        if (cuts_dropped == 0) fail("every read cut by axil_rst_n was answered");
        cuts_dropped = 0;
        for (int delay = 0; delay <= latency; delay++) begin
            cut_access(1, partition_register(0, CSR_CONTROL), 32'h1, 0, delay, 0, 1);
            after_reset(partition_register(0, CSR_CONTROL), 32'h1, 0);
        end
        if (cuts_dropped == 0) fail("every write cut by axil_rst_n was answered");

        // Both together
        for (int delay = 0; delay <= latency; delay++) begin
            cut_access(0, partition_register(0, CSR_ID), 0, PARTITION_ID, delay, 1, 1);
            after_reset(partition_register(0, CSR_ID), PARTITION_ID, 1);
        end
        replay_on_reset = 0;
        egress.random_ready = 0;
        host.random_ready = 0;
        $display("reset scenarios done at cycle %0d", cycle);
    endtask

    // Resets around a copy that reaches too far. Connection 0 plays the early copy vectors, whose
    // first token copies from before the connection's first byte, and the copy engine reports it
    // for one cycle. Every play of it starts EARLY_COPY_SETTLE cycles after both resets, so that
    // it meets the same cycles each time. First it plays with no reset, and STATUS of partition
    // 0 is polled back to back until its decode error shows: the error bit was set after the last
    // poll that read it clear was issued and before the first that read it set answered. Then,
    // for every count of cycles over that span (from EARLY_COPY_MARGIN cycles before it, for the
    // path of the reset to the partition), the stream plays again, both resets fall that many
    // cycles after its start, and STATUS must read no decode error or stream error after the
    // release: a reset clears them, in whichever cycle it falls.
    localparam int EARLY_COPY_LIMIT = 2000;
    localparam int EARLY_COPY_MARGIN = 8;
    localparam int EARLY_COPY_SETTLE = 16;

    task automatic early_copy_play();
        reset_pulse(1, 1, RESET_CYCLES);
        repeat (EARLY_COPY_SETTLE) @(negedge clk);
        source0.start(0);
    endtask

    task automatic early_copy_resets();
        string       base;
        logic [31:0] rdata;
        logic [1:0]  response;
        longint      start;
        int          issued;
        int          first;
        int          bound;

        stop_streams();
        base = {vector_dir, "/feed_merger/"};
        if (!source0.load({base, "early_copy.in0.hex"})) begin
            fail($sformatf("cannot read %searly_copy.in0.hex or it has no sentinel", base));
            return;
        end

        early_copy_play();
        start = cycle;
        first = 0;
        bound = -1;
        while (cycle - start < EARLY_COPY_LIMIT) begin
            issued = int'(cycle - start);
            host_read(partition_register(0, CSR_STATUS), rdata, response);
            if (response == OKAY && rdata[0]) begin
                bound = int'(cycle - start);
                break;
            end
            first = issued;
        end
        source0.stop();
        if (bound < 0) begin
            fail($sformatf("the early copy stream showed no decode error in %0d cycles", EARLY_COPY_LIMIT));
        end
        $display("early copy: decode error set between %0d and %0d cycles after the stream's start", first, bound);

        first = first > EARLY_COPY_MARGIN ? first - EARLY_COPY_MARGIN : 0;
        for (int delay = first; delay <= bound; delay++) begin
            early_copy_play();
            repeat (delay) @(negedge clk);
            source0.stop();
            reset_pulse(1, 1, RESET_CYCLES);
            repeat (8) @(negedge clk);
            expect_read(partition_register(0, CSR_STATUS), 32'h3, 32'h0,
                        $sformatf("PART0 STATUS after a reset %0d cycles into the early copy stream", delay));
        end

        // The run's own vectors again
        if (!source0.load({base, vectors, ".in0.hex"})) begin
            fail($sformatf("cannot read %s%s.in0.hex again", base, vectors));
        end
        $display("early copy resets done at cycle %0d", cycle);
    endtask

    // Sequence of one run
    // Once the script and the streams are done, the egress may stay silent this long
    localparam int IDLE_LIMIT = 10000;

    task automatic wait_for_end(longint limit);
        longint start = cycle;
        while (!(script_done && streams_done() && egress.done())) begin
            @(negedge clk);
            if (cycle - start > limit
                || (script_done && streams_done() && !egress.done()
                    && cycle - egress.last_beat_cycle > IDLE_LIMIT
                    && cycle - source0.last_accept_cycle > IDLE_LIMIT
                    && cycle - source1.last_accept_cycle > IDLE_LIMIT
                    && cycle - source2.last_accept_cycle > IDLE_LIMIT
                    && cycle - source3.last_accept_cycle > IDLE_LIMIT)) begin
                fail($sformatf("time-out: script done %0d, %0d ingress beats accepted, %0d of %0d egress beats seen",
                               script_done, accepted_total(), egress.seen_total(),
                               egress.expected_total()));
                $display("seen per tid: %s", egress.progress());
                finish();
            end
        end

        // Anything extra must show within this margin
        repeat (600) @(negedge clk);
    endtask

    task automatic compared_run(longint limit);
        egress.restart();
        egress.clear_totals();
        egress.comparing = 1;
        script_done = 0;
        fork
            run_script();
        join_none
        wait_for_end(limit);
        check_counters();
    endtask

    initial begin
        longint limit;

        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("vectors=%s", vectors));
        void'($value$plusargs("vector_dir=%s", vector_dir));
        load_vectors();
        limit = source0.length_in_cycles() + source1.length_in_cycles() + source2.length_in_cycles()
              + source3.length_in_cycles() + 400000;
        for (int i = 0; i < script_count; i++) begin
            if (script[i][83:80] == 4'd3) limit += script[i][47:16];
        end

        // Both resets at their minimum length, then an access in the first cycle after them
        repeat (3) @(negedge clk);
        reset_pulse(1, 1, RESET_CYCLES);
        egress.judging = 1;
        host.judging = 1;

        if (test == "resets") begin
            reset_scenarios();
            early_copy_resets();
            stop_streams();
            repeat (4) @(negedge clk);
            test_mode_reset();
            reset_pulse(1, 1, RESET_CYCLES);
        end

        check_reset_values();
        if (test == "control") begin
            egress.random_ready = 1;
            host.random_ready = 1;
        end
        measuring = test == "workload";
        if (measuring) begin
            if (!load_model({vector_dir, "/feed_merger/", vectors})) begin
                fail($sformatf("cannot read the model's message ends and event causes of %s", vectors));
                finish();
            end else begin
                hold_last_beats();
            end
        end
        compared_run(limit);

        finish();
    end

    // Watchdogs: a run ends when no port moves for this long, and at a total limit
    localparam int QUIET_LIMIT = 20000;
    longint last_activity = 0;

    always @(posedge clk) begin
        if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)
            || (dma_tvalid && dma_tready) || script_waiting
            || (in_tvalid[0] && in_tready[0]) || (in_tvalid[1] && in_tready[1])
            || (in_tvalid[2] && in_tready[2]) || (in_tvalid[3] && in_tready[3])
            || source0.in_gap() || source1.in_gap() || source2.in_gap() || source3.in_gap()) begin
            last_activity <= cycle;
        end
    end

    initial begin
        #1;
        forever begin
            @(negedge clk);
            if (cycle - last_activity > QUIET_LIMIT) begin
                fail($sformatf("no transfer on any port for %0d cycles", QUIET_LIMIT));
                $display("seen per tid: %s", egress.progress());
                finish();
            end
        end
    end

    initial begin
        longint limit;
        #1;
        limit = 2 * (source0.length_in_cycles() + source1.length_in_cycles() + source2.length_in_cycles()
                     + source3.length_in_cycles()) + 100 * script_count + 200000;
        for (int i = 0; i < script_count; i++) begin
            if (script[i][83:80] == 4'd3) limit += script[i][47:16];
        end
        while (cycle < limit) @(negedge clk);
        fail($sformatf("watchdog after %0d cycles", cycle));
        finish();
    end

endmodule
