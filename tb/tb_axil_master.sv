// AXI4-Lite master with a protocol monitor; inputs change on the falling edge of clk in the
// first half of each axil_clk cycle, so that no register of either clock samples them as they move
module tb_axil_master (
    input  logic        clk,
    input  logic        axil_clk,
    input  logic        rst_n,
    input  logic        axil_rst_n,
    output logic [15:0] awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [15:0] araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    bit     judging = 0;
    bit     random_ready = 0;
    int     errors = 0;
    longint cycle = 0;

    // Edges of axil_clk since each reset pin fell
    int     core_reset_age = 0;
    int     axil_reset_age = 0;

    // Handshakes seen on the last rising edge
    bit          write_accepted = 0;
    bit          read_accepted = 0;
    bit          write_answered = 0;
    bit          read_answered = 0;
    logic [1:0]  last_bresp = '0;
    logic [1:0]  last_rresp = '0;
    logic [31:0] last_rdata = '0;
    int          writes_open = 0;
    int          reads_open = 0;
    longint      last_response_cycle = 0;

    initial begin
        awaddr  = '0;
        awvalid = 1'b0;
        wdata   = '0;
        wstrb   = '0;
        wvalid  = 1'b0;
        bready  = 1'b0;
        araddr  = '0;
        arvalid = 1'b0;
        rready  = 1'b0;
    end

    function automatic void error(string text);
        errors++;
        $display("BENCH FAIL axil: %s", text);
    endfunction

    // The drive point: the falling edge of clk while axil_clk is high
    task automatic step();
        do @(negedge clk); while (!axil_clk);
    endtask

    always @(posedge axil_clk) begin
        cycle <= cycle + 1;
        core_reset_age <= rst_n ? 0 : core_reset_age + 1;
        axil_reset_age <= axil_rst_n ? 0 : axil_reset_age + 1;

        write_accepted <= awvalid && awready && wvalid && wready;
        read_accepted  <= arvalid && arready;
        write_answered <= bvalid && bready;
        read_answered  <= rvalid && rready;
        if (bvalid && bready) begin
            last_bresp <= bresp;
        end
        if (rvalid && rready) begin
            last_rresp <= rresp;
            last_rdata <= rdata;
        end

        if (judging) begin
            // Ready rules of the interface
            if (awready != wready) begin
                error($sformatf("awready %0d and wready %0d differ", awready, wready));
            end
            if (axil_rst_n && (awready || wready) && !(awvalid && wvalid)) begin
                error("awready or wready high before both address and data are valid");
            end
            if ((core_reset_age >= 2 || axil_reset_age >= 2) && (awready || wready || arready)) begin
                error("a ready is high while a reset is asserted");
            end
            if (axil_reset_age >= 2 && (bvalid || rvalid)) begin
                error("a response is valid while axil_rst_n is asserted");
            end

            // Responses only to open accesses
            if (axil_rst_n) begin
                if (bvalid && writes_open == 0) error("bvalid with no write open");
                if (rvalid && reads_open == 0) error("rvalid with no read open");
                if (bvalid && bresp != OKAY && bresp != SLVERR) error($sformatf("bresp %0d", bresp));
                if (rvalid && rresp != OKAY && rresp != SLVERR) error($sformatf("rresp %0d", rresp));
            end
        end

        if (!axil_rst_n) begin
            writes_open = 0;
            reads_open  = 0;
        end else begin
            if (awvalid && awready && wvalid && wready) writes_open++;
            if (arvalid && arready) reads_open++;
            if (bvalid && bready) begin
                writes_open--;
                last_response_cycle <= cycle;
            end
            if (rvalid && rready) begin
                reads_open--;
                last_response_cycle <= cycle;
            end
        end
    end

    // Ready for responses, now and then held low
    always @(negedge clk) begin
        if (axil_clk) begin
            bready <= !random_ready || $urandom_range(3, 0) != 0;
            rready <= !random_ready || $urandom_range(3, 0) != 0;
        end
    end

    // An access ends with its response, or is dropped when axil_rst_n clears it
    task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] response, output bit dropped);
        dropped  = 0;
        response = OKAY;
        awaddr   = address;
        wdata    = data;
        wstrb    = strobe;
        awvalid  = 1'b1;
        wvalid   = 1'b1;
        do begin
            step();
            if (!axil_rst_n) begin
                dropped = 1;
            end
        end while (!write_accepted && !dropped);
        awvalid = 1'b0;
        wvalid  = 1'b0;
        awaddr  = 16'($urandom);
        wdata   = $urandom;
        while (!dropped && !write_answered) begin
            step();
            if (!axil_rst_n) begin
                dropped = 1;
            end
        end
        response = last_bresp;
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data,
                        output logic [1:0] response, output bit dropped);
        dropped  = 0;
        response = OKAY;
        araddr   = address;
        arvalid  = 1'b1;
        do begin
            step();
            if (!axil_rst_n) begin
                dropped = 1;
            end
        end while (!read_accepted && !dropped);
        arvalid = 1'b0;
        araddr  = 16'($urandom);
        while (!dropped && !read_answered) begin
            step();
            if (!axil_rst_n) begin
                dropped = 1;
            end
        end
        response = last_rresp;
        data     = last_rdata;
    endtask

endmodule
