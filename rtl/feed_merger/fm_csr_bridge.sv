// Register bridge on clk. It serves one request of the AXI4-Lite slave at a time, on the merger's
// register bus (0x0000 to 0x0FFF) or on a partition's CSR bus (0x1000 + 0x400 k), and answers on
// the four-phase handshake. A request that the slave withdraws before its response (the AXI
// reset cleared it) is finished and its response is dropped, and a partition response counts
// only with the tag of the request in flight.
module fm_csr_bridge (
    input  logic            clk,
    input  logic            rst_n,

    // request of the AXI4-Lite slave
    input  logic            req_level,
    input  logic            req_write,
    input  logic [13:0]     req_address,
    input  logic [31:0]     req_wdata,
    output logic            ack_level,
    output logic [31:0]     ack_rdata,

    // merger register bus
    output logic            reg_valid,
    output logic            reg_write,
    output logic [11:0]     reg_addr,
    output logic [31:0]     reg_wdata,
    input  logic [31:0]     reg_rdata,

    // partition CSR buses, before the bay stages
    output logic [3:0]      csr_req_valid,
    output logic            csr_req_write,
    output logic [7:0]      csr_req_addr,
    output logic [31:0]     csr_req_wdata,
    output logic [3:0]      csr_req_tag,
    input  logic [3:0]      csr_rsp_valid,
    input  logic [3:0][31:0] csr_rsp_rdata,
    input  logic [3:0][3:0] csr_rsp_tag
);

    typedef enum logic [2:0] {
        Idle,
        CoreRequest,
        CoreWait,
        PartitionWait,
        Done
    } state_t;

    state_t     state;
    logic [1:0] partition;
    logic       cancelled;
    logic       partition_answered;
    logic       finish;
    logic [31:0] finish_rdata;

    assign partition_answered = csr_rsp_valid[partition] && (csr_rsp_tag[partition] == csr_req_tag);
    assign finish = (state == CoreWait) || ((state == PartitionWait) && partition_answered);
    assign finish_rdata = (state == CoreWait) ? reg_rdata : csr_rsp_rdata[partition];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= Idle;
            partition <= 2'd0;
            cancelled <= 1'b0;
            ack_level <= 1'b0;
            ack_rdata <= 32'd0;
            reg_valid <= 1'b0;
            reg_write <= 1'b0;
            reg_addr <= 12'd0;
            reg_wdata <= 32'd0;
            csr_req_valid <= 4'b0;
            csr_req_write <= 1'b0;
            csr_req_addr <= 8'd0;
            csr_req_wdata <= 32'd0;
            csr_req_tag <= 4'd0;
        end else begin
            reg_valid <= 1'b0;
            csr_req_valid <= 4'b0;

            case (state)
                Idle: begin
                    cancelled <= 1'b0;
                    if (req_level) begin
                        if (req_address[13:10] == 4'd0) begin
                            reg_valid <= 1'b1;
                            reg_write <= req_write;
                            reg_addr <= {req_address[9:0], 2'b00};
                            reg_wdata <= req_wdata;
                            state <= CoreRequest;
                        end else if (req_address[13:10] == 4'd1) begin
                            partition <= req_address[9:8];
                            csr_req_valid[req_address[9:8]] <= 1'b1;
                            csr_req_write <= req_write;
                            csr_req_addr <= req_address[7:0];
                            csr_req_wdata <= req_wdata;
                            csr_req_tag <= csr_req_tag + 4'd1;
                            state <= PartitionWait;
                        end else begin
                            ack_rdata <= 32'd0;
                            ack_level <= 1'b1;
                            state <= Done;
                        end
                    end
                end

                // the merger answers in the cycle after it sees reg_valid
                CoreRequest: begin
                    if (!req_level) begin
                        cancelled <= 1'b1;
                    end
                    state <= CoreWait;
                end

                CoreWait,
                PartitionWait: begin
                    if (finish) begin
                        if (cancelled || !req_level) begin
                            state <= Idle;
                        end else begin
                            ack_rdata <= finish_rdata;
                            ack_level <= 1'b1;
                            state <= Done;
                        end
                    end else if (!req_level) begin
                        cancelled <= 1'b1;
                    end
                end

                Done: begin
                    if (!req_level) begin
                        ack_level <= 1'b0;
                        state <= Idle;
                    end
                end

                default: begin
                    state <= Idle;
                end
            endcase
        end
    end

endmodule
