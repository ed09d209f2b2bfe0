// Register space 0x0000 to 0x0FFF of the feed merger: control, counters and host operations
module merger_regs (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            reg_valid,
    input  logic            reg_write,
    input  logic [11:0]     reg_addr,
    input  logic [31:0]     reg_wdata,
    output logic [31:0]     reg_rdata,

    output logic [7:0]      disp_read_bucket,
    input  logic [15:0][11:0] disp_read_parts,
    output logic            disp_write_valid,
    output logic [7:0]      disp_write_bucket,
    output logic [11:0]     disp_write_entry,

    output logic            enable,
    output logic [31:0]     park_timeout,
    output logic [31:0]     snapshot_limit,

    output logic            op_pending,
    output logic [2:0]      op_kind,
    output logic            op_book,
    output logic [127:0]    op_tag,
    output logic [63:0]     op_id,
    output logic [7:0]      op_bucket,
    input  logic            op_taken,
    input  logic            op_done,
    input  logic [3:0]      op_result,
    input  logic [9:0]      op_slot,

    input  logic [7:0]      count_events
);

    localparam logic [31:0] ID_VALUE = 32'h464D_0001;
    localparam logic [31:0] PARK_TIMEOUT_RESET = 32'd1_175_000;
    localparam logic [31:0] SNAPSHOT_LIMIT_RESET = 32'd192;

    localparam logic [11:0] A_ID             = 12'h000;
    localparam logic [11:0] A_CONTROL        = 12'h004;
    localparam logic [11:0] A_STATUS         = 12'h008;
    localparam logic [11:0] A_PARK_TIMEOUT   = 12'h00C;
    localparam logic [11:0] A_SNAPSHOT_LIMIT = 12'h010;
    localparam logic [11:0] A_OP_ID_LO       = 12'h110;
    localparam logic [11:0] A_OP_ID_HI       = 12'h114;
    localparam logic [11:0] A_OP_ARG         = 12'h118;
    localparam logic [11:0] A_OP_START       = 12'h11C;
    localparam logic [11:0] A_OP_STATUS      = 12'h120;

    logic [31:0]    counters [8];
    logic [31:0]    op_tag_words [4];
    logic           op_busy;
    logic           op_finished;
    logic [3:0]     op_last_result;
    logic [9:0]     op_last_slot;
    logic [11:0]    word_addr;
    logic           is_write;
    logic           start_valid;
    logic [9:0]     op_arg;
    logic           unused_addr_bits;
    logic [31:0]    read_data;
    logic [15:0][11:0] disp_parts;

    assign word_addr = {reg_addr[11:2], 2'b00};
    assign unused_addr_bits = ^reg_addr[1:0];
    assign is_write = reg_valid && reg_write;
    assign start_valid = is_write && word_addr == A_OP_START && !op_busy
                         && reg_wdata[3:0] >= 4'd1 && reg_wdata[3:0] <= 4'd5;

    // Control registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b1;
            park_timeout <= PARK_TIMEOUT_RESET;
            snapshot_limit <= SNAPSHOT_LIMIT_RESET;
        end else if (is_write) begin
            case (word_addr)
                A_CONTROL:        enable <= reg_wdata[0];
                A_PARK_TIMEOUT:   park_timeout <= reg_wdata;
                A_SNAPSHOT_LIMIT: snapshot_limit <= reg_wdata;
                default: ;
            endcase
        end
    end

    // Host operation staging
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int word = 0; word < 4; word++) begin
                op_tag_words[word] <= '0;
            end
            op_id <= '0;
            op_arg <= '0;
        end else if (is_write) begin
            if (word_addr[11:4] == 8'h10) begin
                op_tag_words[word_addr[3:2]] <= reg_wdata;
            end
            case (word_addr)
                A_OP_ID_LO: op_id[31:0] <= reg_wdata;
                A_OP_ID_HI: op_id[63:32] <= reg_wdata;
                A_OP_ARG:   op_arg <= reg_wdata[9:0];
                default: ;
            endcase
        end
    end

    assign op_bucket = op_arg[7:0];
    assign op_tag = {op_tag_words[3], op_tag_words[2], op_tag_words[1], op_tag_words[0]};

    // Host operation status
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            op_busy <= 1'b0;
            op_pending <= 1'b0;
            op_finished <= 1'b0;
            op_kind <= '0;
            op_book <= 1'b0;
            op_last_result <= '0;
            op_last_slot <= '0;
        end else if (start_valid) begin
            op_busy <= 1'b1;
            op_pending <= 1'b1;
            op_finished <= 1'b0;
            op_kind <= reg_wdata[2:0];
            op_book <= reg_wdata[8];
        end else begin
            if (op_taken) begin
                op_pending <= 1'b0;
            end
            if (op_done) begin
                op_busy <= 1'b0;
                op_finished <= 1'b1;
                op_last_result <= op_result;
                op_last_slot <= op_slot;
            end
        end
    end

    // Event counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int index = 0; index < 8; index++) begin
                counters[index] <= '0;
            end
        end else begin
            for (int index = 0; index < 8; index++) begin
                if (count_events[index]) begin
                    counters[index] <= counters[index] + 32'd1;
                end
            end
        end
    end

    // Displacement entries
    assign disp_read_bucket = reg_addr[9:2];
    assign disp_write_valid = is_write && reg_addr[11:10] == 2'b01;
    assign disp_write_bucket = reg_addr[9:2];
    assign disp_write_entry = reg_wdata[11:0];

    // Read data, one cycle after the request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_data <= '0;
        end else if (reg_valid && !reg_write && reg_addr[11:10] != 2'b01) begin
            read_data <= '0;
            if (word_addr[11:5] == 7'h01) begin
                read_data <= counters[word_addr[4:2]];
            end else if (word_addr[11:4] == 8'h10) begin
                read_data <= op_tag_words[word_addr[3:2]];
            end else begin
                case (word_addr)
                    A_ID:             read_data <= ID_VALUE;
                    A_CONTROL:        read_data <= {31'd0, enable};
                    A_STATUS:         read_data <= {31'd0, op_busy};
                    A_PARK_TIMEOUT:   read_data <= park_timeout;
                    A_SNAPSHOT_LIMIT: read_data <= snapshot_limit;
                    A_OP_ID_LO:       read_data <= op_id[31:0];
                    A_OP_ID_HI:       read_data <= op_id[63:32];
                    A_OP_ARG:         read_data <= {22'd0, op_arg};
                    A_OP_STATUS:      read_data <= {6'd0, op_last_slot, 8'd0, op_last_result,
                                                    2'd0, op_finished, op_busy};
                    default: ;
                endcase
            end
        end else begin
            read_data <= '0;
        end
    end

    // A displacement entry comes in sixteen parts, registered here and ORed at the output
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            disp_parts <= '0;
        end else if (reg_valid && !reg_write && reg_addr[11:10] == 2'b01) begin
            disp_parts <= disp_read_parts;
        end else begin
            disp_parts <= '0;
        end
    end

    always_comb begin
        reg_rdata = read_data;
        for (int part = 0; part < 16; part++) begin
            reg_rdata[11:0] = reg_rdata[11:0] | disp_parts[part];
        end
    end

endmodule
