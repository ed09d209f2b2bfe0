// AXI4-Lite slave on axil_clk. It takes one access at a time, answers unmapped addresses and
// partial writes itself, and passes the rest to the bridge on clk with a four-phase level
// handshake (req_level, ack_level). When rst_n cuts an access in flight, we drop the request and
// answer SLVERR at once, so the host never waits on a core that was reset.
module fm_axil_slave (
    input  logic        axil_clk,
    input  logic        axil_rst_n,
    input  logic        core_rst_n,

    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // request to the bridge on clk
    output logic        req_level,
    output logic        req_write,
    output logic [13:0] req_address,
    output logic [31:0] req_wdata,
    input  logic        ack_level,
    input  logic [31:0] ack_rdata
);

    localparam logic [1:0] Okay = 2'd0;
    localparam logic [1:0] SlaveError = 2'd2;

    typedef enum logic [2:0] {
        Idle,
        ReadAccept,
        WriteAccept,
        Wait,
        Respond
    } state_t;

    state_t      state;
    logic        last_was_read;
    logic        resets_released;
    logic        read_accepted;
    logic        write_accepted;
    logic        read_mapped;
    logic        write_mapped;
    logic        unused_address_bits;

    // Every output is a register. Both resets reach us from registers on axil_clk, so they change
    // only at our own edges. The readies fall at the second axil_clk edge after either reset pin
    // falls, and the valids with them under axil_rst_n. An access that still completes at that
    // edge under rst_n is answered SLVERR.
    assign resets_released = axil_rst_n && core_rst_n;
    assign read_accepted = s_axil_arvalid && s_axil_arready;
    assign write_accepted = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;

    // the merger and partition registers lie below 0x2000
    assign read_mapped = (s_axil_araddr[15:13] == 3'd0);
    assign write_mapped = (s_axil_awaddr[15:13] == 3'd0) && (s_axil_wstrb == 4'hF);
    assign unused_address_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            state <= Idle;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_bresp <= Okay;
            s_axil_rresp <= Okay;
            s_axil_rdata <= 32'd0;
            last_was_read <= 1'b0;
            req_level <= 1'b0;
            req_write <= 1'b0;
            req_address <= 14'd0;
            req_wdata <= 32'd0;
        end else begin
            case (state)
                Idle: begin
                    if (resets_released && !ack_level) begin
                        if (s_axil_arvalid && (!last_was_read || !(s_axil_awvalid && s_axil_wvalid))) begin
                            s_axil_arready <= 1'b1;
                            state <= ReadAccept;
                        end else if (s_axil_awvalid && s_axil_wvalid) begin
                            s_axil_awready <= 1'b1;
                            s_axil_wready <= 1'b1;
                            state <= WriteAccept;
                        end
                    end
                end

                ReadAccept: begin
                    s_axil_arready <= 1'b0;
                    if (read_accepted) begin
                        last_was_read <= 1'b1;
                        req_write <= 1'b0;
                        req_address <= s_axil_araddr[15:2];
                        if (read_mapped && core_rst_n) begin
                            req_level <= 1'b1;
                            state <= Wait;
                        end else begin
                            s_axil_rdata <= 32'd0;
                            s_axil_rresp <= core_rst_n ? Okay : SlaveError;
                            s_axil_rvalid <= 1'b1;
                            state <= Respond;
                        end
                    end else begin
                        state <= Idle;
                    end
                end

                WriteAccept: begin
                    s_axil_awready <= 1'b0;
                    s_axil_wready <= 1'b0;
                    if (write_accepted) begin
                        last_was_read <= 1'b0;
                        req_write <= 1'b1;
                        req_address <= s_axil_awaddr[15:2];
                        req_wdata <= s_axil_wdata;
                        if (write_mapped && core_rst_n) begin
                            req_level <= 1'b1;
                            state <= Wait;
                        end else begin
                            s_axil_bresp <= core_rst_n ? Okay : SlaveError;
                            s_axil_bvalid <= 1'b1;
                            state <= Respond;
                        end
                    end else begin
                        state <= Idle;
                    end
                end

                Wait: begin
                    if (!core_rst_n || ack_level) begin
                        req_level <= 1'b0;
                        state <= Respond;
                        if (req_write) begin
                            s_axil_bresp <= core_rst_n ? Okay : SlaveError;
                            s_axil_bvalid <= 1'b1;
                        end else begin
                            s_axil_rdata <= core_rst_n ? ack_rdata : 32'd0;
                            s_axil_rresp <= core_rst_n ? Okay : SlaveError;
                            s_axil_rvalid <= 1'b1;
                        end
                    end
                end

                Respond: begin
                    if (s_axil_bvalid && s_axil_bready) begin
                        s_axil_bvalid <= 1'b0;
                        state <= Idle;
                    end
                    if (s_axil_rvalid && s_axil_rready) begin
                        s_axil_rvalid <= 1'b0;
                        state <= Idle;
                    end
                end

                default: begin
                    state <= Idle;
                end
            endcase
        end
    end

    // AXI4-Lite: awready and wready rise together, and one response at a time
    assert property (@(posedge axil_clk) disable iff (axil_rst_n !== 1'b1) s_axil_awready == s_axil_wready);
    assert property (@(posedge axil_clk) disable iff (axil_rst_n !== 1'b1) !(s_axil_bvalid && s_axil_rvalid));

endmodule
