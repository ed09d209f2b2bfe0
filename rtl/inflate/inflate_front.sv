// Decode front of the inflate partition
//
// The frame unwrapper turns ingress into items (compressed bytes, tail marks and ready-made
// tokens), which queue in front of the inflater. The inflater reads block headers, builds the
// canonical tables into one of two symbol tables, and decodes one Huffman code per cycle in
// decode_loop. Codes and header tokens pass the symbol lookup in order into an eight-entry token
// queue, and the loop only runs while that queue has room for everything in flight.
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

    localparam logic [2:0] KIND_NEWCONN = 3'd6;
    localparam int         ITEM_WIDTH   = 75;
    localparam int         TOKEN_WIDTH  = 76;

    // tlast carries no framing, tuser[1] is unused in this revision, and no clock gate is placed
    logic unused_inputs;

    assign unused_inputs = s_axis_tlast ^ s_axis_tuser[1] ^ test_mode;

    // Frame unwrapper and item queue
    logic        restart;
    logic        item_valid;
    logic        item_ready;
    logic [2:0]  item_kind;
    logic [63:0] item_data;
    logic [3:0]  item_count;
    logic [3:0]  item_flags;
    logic        newconn_pending;

    frame_unwrap u_frame (
        .clk                (clk),
        .rst_n              (rst_n),
        .enable             (enable),
        .restart            (restart),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tkeep       (s_axis_tkeep),
        .s_axis_tuser       (s_axis_tuser[0]),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .item_valid         (item_valid),
        .item_ready         (item_ready),
        .item_kind          (item_kind),
        .item_data          (item_data),
        .item_count         (item_count),
        .item_flags         (item_flags),
        .newconn_pending    (newconn_pending),
        .discarding         (discarding),
        .stream_error_pulse (stream_error_pulse)
    );

    logic                  item_full;
    logic                  item_empty;
    logic                  item_read;
    logic [ITEM_WIDTH-1:0] item_head;
    logic [2:0]            unused_item_queued;
    logic                  head_valid;
    logic [2:0]            head_kind;
    logic [63:0]           head_data;
    logic [3:0]            head_count;
    logic [3:0]            head_flags;

    assign item_ready = !item_full;

    front_fifo #(
        .WIDTH (ITEM_WIDTH),
        .DEPTH (4)
    ) u_item_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .write      (item_valid && item_ready),
        .write_data ({item_kind, item_data, item_count, item_flags}),
        .read       (item_read),
        .read_data  (item_head),
        .empty      (item_empty),
        .full       (item_full),
        .count      (unused_item_queued)
    );

    assign head_valid                                   = !item_empty;
    assign {head_kind, head_data, head_count, head_flags} = item_head;

    // Inflater
    logic        item_pop;
    logic        refill_enable;
    logic        refill_ready;
    logic        room;
    logic [63:0] window;
    logic [7:0]  window_bits;
    logic [5:0]  control_consume;
    logic [5:0]  lengths_consume;
    logic        loop_start;
    logic        loop_flush;
    logic        loop_active;
    logic        decode_enable;
    logic        table_select;
    logic        code_valid;
    logic        code_distance;
    logic [1:0]  code_kind;
    logic [3:0]  code_length;
    logic [3:0]  code_extra;
    logic [8:0]  code_bias;
    logic [27:0] code_bits;
    logic        lengths_start;
    logic        lengths_abort;
    logic [4:0]  literal_count;
    logic [4:0]  distance_count;
    logic [3:0]  code_count;
    logic        lengths_starved;
    logic        lengths_done;
    logic        lengths_error;
    logic        lengths_clear;
    logic        lengths_fixed;
    logic        lengths_write;
    logic [8:0]  lengths_index;
    logic [3:0]  lengths_value;
    logic        build_start;
    logic        build_abort;
    logic        build_done;
    logic        build_error;
    logic        copy_drop;
    logic        emit_valid;
    logic [2:0]  emit_kind;
    logic [63:0] emit_data;
    logic [3:0]  emit_count;
    logic        emit_history;
    logic [3:0]  emit_flags;
    logic        emit_ahead;

    assign item_read = item_pop || (refill_enable && head_valid && head_kind == 3'd0 && refill_ready);

    decode_control u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .item_valid         (head_valid),
        .item_kind          (head_kind),
        .item_data          (head_data),
        .item_count         (head_count),
        .item_flags         (head_flags),
        .item_pop           (item_pop),
        .refill_enable      (refill_enable),
        .refill_ready       (refill_ready),
        .window             (window),
        .window_bits        (window_bits),
        .consume            (control_consume),
        .loop_start         (loop_start),
        .loop_flush         (loop_flush),
        .loop_active        (loop_active),
        .table_select       (table_select),
        .code_valid         (code_valid),
        .code_kind          (code_kind),
        .lengths_start      (lengths_start),
        .lengths_abort      (lengths_abort),
        .literal_count      (literal_count),
        .distance_count     (distance_count),
        .code_count         (code_count),
        .lengths_starved    (lengths_starved),
        .lengths_done       (lengths_done),
        .lengths_error      (lengths_error),
        .lengths_fixed      (lengths_fixed),
        .build_start        (build_start),
        .build_abort        (build_abort),
        .build_done         (build_done),
        .build_error        (build_error),
        .room               (room),
        .emit_valid         (emit_valid),
        .emit_kind          (emit_kind),
        .emit_data          (emit_data),
        .emit_count         (emit_count),
        .emit_history       (emit_history),
        .emit_flags         (emit_flags),
        .emit_ahead         (emit_ahead),
        .copy_drop          (copy_drop),
        .decode_error_pulse (decode_error_pulse),
        .in_message         (in_message)
    );

    header_lengths u_lengths (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (lengths_start),
        .abort          (lengths_abort),
        .literal_count  (literal_count),
        .distance_count (distance_count),
        .code_count     (code_count),
        .window         (window),
        .window_bits    (window_bits),
        .consume        (lengths_consume),
        .starved        (lengths_starved),
        .done           (lengths_done),
        .error          (lengths_error),
        .lengths_clear  (lengths_clear),
        .lengths_write  (lengths_write),
        .lengths_index  (lengths_index),
        .lengths_value  (lengths_value)
    );

    // Table builder
    logic        table_clear;
    logic        table_write;
    logic        table_distance;
    logic [5:0]  table_index;
    logic [14:0] table_start;
    logic [3:0]  table_length;
    logic [3:0]  table_extra;
    logic [1:0]  table_kind;
    logic [8:0]  table_bias;
    logic        symbol_write;
    logic [7:0]  symbol_address;
    logic [31:0] symbol_data;

    header_build u_build (
        .clk            (clk),
        .rst_n          (rst_n),
        .lengths_clear  (lengths_clear),
        .lengths_fixed  (lengths_fixed),
        .lengths_write  (lengths_write),
        .lengths_index  (lengths_index),
        .lengths_value  (lengths_value),
        .start          (build_start),
        .abort          (build_abort),
        .done           (build_done),
        .error          (build_error),
        .table_clear    (table_clear),
        .table_write    (table_write),
        .table_distance (table_distance),
        .table_index    (table_index),
        .table_start    (table_start),
        .table_length   (table_length),
        .table_extra    (table_extra),
        .table_kind     (table_kind),
        .table_bias     (table_bias),
        .symbol_write   (symbol_write),
        .symbol_address (symbol_address),
        .symbol_data    (symbol_data)
    );

    // Decode loop
    decode_loop u_loop (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (loop_start),
        .flush          (loop_flush),
        .room           (room),
        .consume        (control_consume),
        .consume_later  (lengths_consume),
        .active         (loop_active),
        .decode_enable  (decode_enable),
        .refill_valid   (refill_enable && head_valid && head_kind == 3'd0),
        .refill_data    (head_data),
        .refill_count   (head_count),
        .refill_ready   (refill_ready),
        .window_low     (window),
        .window_bits    (window_bits),
        .table_clear    (table_clear),
        .table_write    (table_write),
        .table_distance (table_distance),
        .table_index    (table_index),
        .table_start    (table_start),
        .table_length   (table_length),
        .table_extra    (table_extra),
        .table_kind     (table_kind),
        .table_bias     (table_bias),
        .code_valid     (code_valid),
        .code_distance  (code_distance),
        .code_kind      (code_kind),
        .code_length    (code_length),
        .code_extra     (code_extra),
        .code_bias      (code_bias),
        .code_bits      (code_bits)
    );

    // Symbol tables, double-buffered across blocks
    logic [1:0]  read_enable;
    logic [7:0]  read_address;
    logic [31:0] read_data [2];
    logic [1:0]  table_write_enable;

    assign table_write_enable[0] = symbol_write && !table_select;
    assign table_write_enable[1] = symbol_write && table_select;

    for (genvar i = 0; i < 2; i++) begin : g_symbol_table
        sram_256x32 u_table (
            .clk   (clk),
            .ce    (table_write_enable[i] || read_enable[i]),
            .we    (table_write_enable[i]),
            .addr  (table_write_enable[i] ? symbol_address : read_address),
            .wdata (symbol_data),
            .rdata (read_data[i])
        );
    end

    // Lookup and tokens
    logic        token_write;
    logic [2:0]  token_kind;
    logic [63:0] token_data;
    logic [3:0]  token_count;
    logic        token_history;
    logic [3:0]  token_flags;

    decode_output u_output (
        .clk           (clk),
        .rst_n         (rst_n),
        .code_valid    (code_valid),
        .code_distance (code_distance),
        .code_kind     (code_kind),
        .code_length   (code_length),
        .code_extra    (code_extra),
        .code_bias     (code_bias),
        .code_bits     (code_bits),
        .code_table    (table_select),
        .emit_valid    (emit_valid),
        .emit_kind     (emit_kind),
        .emit_data     (emit_data),
        .emit_count    (emit_count),
        .emit_history  (emit_history),
        .emit_flags    (emit_flags),
        .emit_ahead    (emit_ahead),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data_0   (read_data[0]),
        .read_data_1   (read_data[1]),
        .token_write   (token_write),
        .token_kind    (token_kind),
        .token_data    (token_data),
        .token_count   (token_count),
        .token_history (token_history),
        .token_flags   (token_flags),
        .code_pulse    (code_pulse)
    );

    // Token queue: the loop and the header logic issue only while it has room for all three
    // stages in flight
    logic                   token_empty;
    logic                   token_full;
    logic [3:0]             token_queued;
    logic [TOKEN_WIDTH-1:0] token_head;

    front_fifo #(
        .WIDTH (TOKEN_WIDTH),
        .DEPTH (8)
    ) u_token_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .write      (token_write),
        .write_data ({token_kind, token_data, token_count, token_history, token_flags}),
        .read       (tok_valid && tok_ready),
        .read_data  (token_head),
        .empty      (token_empty),
        .full       (token_full),
        .count      (token_queued)
    );

    assign room      = (token_queued <= 4'd4);
    assign tok_valid = !token_empty;
    assign {tok_kind, tok_data, tok_count, tok_history, tok_flags} = token_head;
    assign tok_length   = tok_data[8:0];
    assign tok_distance = tok_data[31:16];

    // New connections in flight, for errors reported after them
    logic [2:0] newconn_items;
    logic [3:0] newconn_tokens;
    logic       newconn_item_in;
    logic       newconn_item_out;
    logic       newconn_token_out;

    assign newconn_item_in   = item_valid && item_ready && item_kind == KIND_NEWCONN;
    assign newconn_item_out  = item_pop && head_kind == KIND_NEWCONN;
    assign newconn_token_out = tok_valid && tok_ready && tok_kind == KIND_NEWCONN;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            newconn_items  <= '0;
            newconn_tokens <= '0;
        end else begin
            newconn_items  <= newconn_items + 3'(newconn_item_in) - 3'(newconn_item_out);
            newconn_tokens <= newconn_tokens + 4'(newconn_item_out) - 4'(newconn_token_out);
        end
    end

    assign copy_drop = copy_error && (newconn_tokens == 4'd0);
    assign restart   = (decode_error_pulse || copy_drop) && !newconn_pending && (newconn_items == 3'd0);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(token_write && token_full));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(decode_enable && emit_valid));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(table_write_enable[0] && read_enable[0]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(table_write_enable[1] && read_enable[1]));

endmodule
