// Message link transmitter of the inflate partition
//
// We gather the inflated bytes of a message into 32-byte beats, so that every data beat but the
// last one of a message is full, and close the message with a trailer once the field extractor
// has its fields. A message that ends with an abort gets an abort trailer at once, and its
// gathered bytes are dropped. Every beat spends one credit, and the output registers drive the
// partition's link ports directly.
module link_transmitter #(
    parameter int COPY_BYTES = 32,
    parameter int CREDITS    = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    in_valid,
    output logic                    in_ready,
    input  logic [1:0]              in_kind,
    input  logic [3:0]              in_flags,
    input  logic [5:0]              in_count,
    input  logic [COPY_BYTES*8-1:0] in_data,

    input  logic                    fields_ready,
    input  logic [127:0]            name_tag,
    input  logic [191:0]            first_partial,
    input  logic [191:0]            last_partial,
    input  logic                    ids_valid,
    input  logic                    name_valid,
    input  logic                    name_folded,

    input  logic                    credit,

    output logic                    link_valid,
    output logic                    link_kind,
    output logic [5:0]              link_bytes,
    output logic [15:0]             link_flags,
    output logic [255:0]            link_data,

    output logic                    message_sent,
    output logic                    abort_sent,
    output logic                    control_sent
);

    localparam logic [1:0] OUT_DATA  = 2'd0;
    localparam logic [1:0] OUT_START = 2'd1;
    localparam logic [1:0] OUT_END   = 2'd2;

    logic [255:0] gathered;
    logic [4:0]   fill;
    logic [3:0]   credits;
    logic         closing;
    logic         aborted;
    logic [1:0]   abort_flags;
    logic         control;
    logic [1:0]   opcode;
    logic         uncompressed;

    // Place the item behind the bytes already gathered
    logic [255:0] placed;
    logic [255:0] merged;
    logic [6:0]   sum;
    logic         full;
    logic         have_credit;

    // A credit returned this cycle can be spent at once, which keeps the credit loop short enough
    // for a beat every cycle
    assign have_credit = credits != 4'd0 || credit;
    assign sum         = 7'(fill) + 7'(in_count);
    assign full        = sum >= 7'd32;

    always_comb begin
        placed = 256'(in_data);
        for (int s = 0; s < 5; s++) begin
            if (fill[s]) begin
                placed = (placed << (8 << s)) | (placed >> (256 - (8 << s)));
            end
        end
        for (int h = 0; h < 32; h++) begin
            merged[h*8 +: 8] = 5'(h) < fill ? gathered[h*8 +: 8] : placed[h*8 +: 8];
        end
    end

    // Acceptance and sending
    logic send_data;
    logic send_flush;
    logic send_trailer;
    logic accept;

    always_comb begin
        in_ready = 1'b0;
        if (!closing) begin
            case (in_kind)
                OUT_DATA:  in_ready = !full || have_credit;
                OUT_END:   in_ready = fill == 5'd0 || have_credit;
                default:   in_ready = 1'b1;
            endcase
        end
    end

    assign accept       = in_valid && in_ready;
    assign send_data    = accept && in_kind == OUT_DATA && full;
    assign send_flush   = accept && in_kind == OUT_END && fill != 5'd0;
    assign send_trailer = closing && (aborted || fields_ready) && have_credit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill         <= 5'd0;
            credits      <= 4'(CREDITS);
            closing      <= 1'b0;
            aborted      <= 1'b0;
            abort_flags  <= 2'd0;
            control      <= 1'b0;
            opcode       <= 2'd0;
            uncompressed <= 1'b0;
        end else begin
            credits <= credits - 4'(send_data || send_flush || send_trailer) + 4'(credit);
            if (accept) begin
                case (in_kind)
                    OUT_START: begin
                        fill         <= 5'd0;
                        control      <= in_flags[1];
                        opcode       <= in_flags[3:2];
                        uncompressed <= in_flags[0];
                    end
                    OUT_DATA: begin
                        fill <= sum[4:0];
                    end
                    OUT_END: begin
                        fill    <= 5'd0;
                        closing <= 1'b1;
                        aborted <= 1'b0;
                    end
                    default: begin
                        fill        <= 5'd0;
                        closing     <= 1'b1;
                        aborted     <= 1'b1;
                        abort_flags <= in_flags[1:0];
                    end
                endcase
            end
            if (send_trailer) begin
                closing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept && in_kind == OUT_DATA) begin
            gathered <= full ? placed : merged;
        end
    end

    // Output registers at the partition boundary, where the identifiers' carry-save rows are added
    logic [15:0] trailer_flags;
    logic [63:0] first_id;
    logic [63:0] last_id;

    assign first_id = !ids_valid ? 64'd0
                    : first_partial[63:0] + first_partial[127:64] + first_partial[191:128];
    assign last_id  = !ids_valid ? 64'd0
                    : last_partial[63:0] + last_partial[127:64] + last_partial[191:128];

    // An abort trailer carries the abort and its error flags only
    always_comb begin
        if (aborted) begin
            trailer_flags = {7'd0, abort_flags[1], abort_flags[0], 7'd1};
        end else begin
            trailer_flags = {6'd0, uncompressed, 2'd0, name_folded, name_valid, ids_valid, opcode,
                             control, 1'b0};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_valid   <= 1'b0;
            link_kind    <= 1'b0;
            link_bytes   <= 6'd0;
            link_flags   <= 16'd0;
            link_data    <= 256'd0;
            message_sent <= 1'b0;
            abort_sent   <= 1'b0;
            control_sent <= 1'b0;
        end else begin
            link_valid   <= send_data || send_flush || send_trailer;
            message_sent <= send_trailer;
            abort_sent   <= send_trailer && aborted;
            control_sent <= send_trailer && control && !aborted;
            if (send_trailer) begin
                link_kind  <= 1'b1;
                link_bytes <= 6'd0;
                link_flags <= trailer_flags;
                link_data  <= aborted ? 256'd0 : {last_id, first_id, name_tag};
            end else if (send_data) begin
                link_kind  <= 1'b0;
                link_bytes <= 6'd32;
                link_flags <= 16'd0;
                link_data  <= merged;
            end else if (send_flush) begin
                link_kind  <= 1'b0;
                link_bytes <= 6'(fill);
                link_flags <= 16'd0;
                for (int h = 0; h < 32; h++) begin
                    link_data[h*8 +: 8] <= 5'(h) < fill ? gathered[h*8 +: 8] : 8'd0;
                end
            end
        end
    end

    // Credits never exceed the receiver's share, and no beat goes without one
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (credits <= 4'(CREDITS));
            assert (!((send_data || send_flush) && send_trailer));
        end
    end

endmodule
