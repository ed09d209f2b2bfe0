// Stand-in for the front with its exact ports, for the back half's testbenches only
//
// Every ingress beat carries one token in a test format instead of WebSocket frames: bits 2:0
// kind, bit 3 history, bits 7:4 count, bits 16:8 length, bits 35:20 distance, bits 39:36 flags
// and bits 47:40 the literal. A RAW header beat is followed by one beat of its bytes. The
// ingress rule, the new-connection sequence and the reaction to copy_error follow the real front.
module inflate_front (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        enable,

    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic        tok_valid,
    input  logic        tok_ready,
    output logic [2:0]  tok_kind,
    output logic [63:0] tok_data,
    output logic [3:0]  tok_count,
    output logic        tok_history,
    output logic [8:0]  tok_length,
    output logic [15:0] tok_distance,
    output logic [3:0]  tok_flags,
    input  logic        copy_error,

    output logic        code_pulse,
    output logic        decode_error_pulse,
    output logic        stream_error_pulse,
    output logic        discarding,
    output logic        in_message
);

    localparam logic [2:0] TOKEN_LITERAL = 3'd0;
    localparam logic [2:0] TOKEN_COPY    = 3'd1;
    localparam logic [2:0] TOKEN_RAW     = 3'd2;
    localparam logic [2:0] TOKEN_START   = 3'd3;
    localparam logic [2:0] TOKEN_END     = 3'd4;
    localparam logic [2:0] TOKEN_ABORT   = 3'd5;
    localparam logic [2:0] TOKEN_NEWCONN = 3'd6;

    logic        room;
    logic        opening;
    logic        raw_waiting;
    logic [63:0] raw_header;
    logic        unused_inputs;

    assign unused_inputs = ^{test_mode, s_axis_tkeep, s_axis_tlast, s_axis_tuser[1], raw_header[63:8],
                             raw_header[2:0]};
    assign room          = !tok_valid || tok_ready;
    assign s_axis_tready = enable && room && !(s_axis_tuser[0] && !opening);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tok_valid          <= 1'b0;
            opening            <= 1'b0;
            raw_waiting        <= 1'b0;
            discarding         <= 1'b1;
            in_message         <= 1'b0;
            code_pulse         <= 1'b0;
            decode_error_pulse <= 1'b0;
            stream_error_pulse <= 1'b0;
        end else begin
            code_pulse         <= 1'b0;
            decode_error_pulse <= 1'b0;
            stream_error_pulse <= 1'b0;
            if (tok_valid && tok_ready) begin
                tok_valid <= 1'b0;
            end
            if (copy_error) begin
                discarding  <= 1'b1;
                raw_waiting <= 1'b0;
            end else if (enable && room && s_axis_tvalid) begin
                if (s_axis_tuser[0] && !opening) begin
                    tok_valid <= 1'b1;
                    tok_flags <= 4'b0100;
                    if (in_message) begin
                        tok_kind   <= TOKEN_ABORT;
                        in_message <= 1'b0;
                    end else begin
                        tok_kind    <= TOKEN_NEWCONN;
                        opening     <= 1'b1;
                        discarding  <= 1'b0;
                        raw_waiting <= 1'b0;
                    end
                end else if (!discarding || opening) begin
                    opening <= 1'b0;
                    if (raw_waiting) begin
                        raw_waiting <= 1'b0;
                        tok_valid   <= 1'b1;
                        tok_kind    <= TOKEN_RAW;
                        tok_history <= raw_header[3];
                        tok_count   <= raw_header[7:4];
                        tok_data    <= s_axis_tdata;
                    end else if (s_axis_tdata[2:0] == TOKEN_RAW) begin
                        raw_waiting <= 1'b1;
                        raw_header  <= s_axis_tdata;
                    end else begin
                        tok_valid    <= 1'b1;
                        tok_kind     <= s_axis_tdata[2:0];
                        tok_length   <= s_axis_tdata[16:8];
                        tok_distance <= s_axis_tdata[35:20];
                        tok_flags    <= s_axis_tdata[39:36];
                        tok_data     <= 64'(s_axis_tdata[47:40]);
                        code_pulse   <= s_axis_tdata[2:0] == TOKEN_LITERAL
                                     || s_axis_tdata[2:0] == TOKEN_COPY;
                        if (s_axis_tdata[2:0] == TOKEN_START) begin
                            in_message <= 1'b1;
                        end
                        if (s_axis_tdata[2:0] == TOKEN_END || s_axis_tdata[2:0] == TOKEN_ABORT) begin
                            in_message <= 1'b0;
                        end
                        if (s_axis_tdata[2:0] == TOKEN_ABORT) begin
                            decode_error_pulse <= s_axis_tdata[36];
                            stream_error_pulse <= s_axis_tdata[37];
                        end
                    end
                end
            end
        end
    end

endmodule
