// Developer testbench of extract_fields against a byte-level model of the field rules
module tb_extract #(
    parameter int COPY_BYTES = 32
);

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #1 clk = ~clk;

    logic                    in_valid = 1'b0;
    logic [1:0]              in_kind = 2'd0;
    logic [5:0]              in_count = 6'd0;
    logic [COPY_BYTES*8-1:0] in_data = '0;
    logic                    fields_ready;
    logic [127:0]            name_tag;
    logic [191:0]            first_partial;
    logic [191:0]            last_partial;
    logic [63:0]             first_id;
    logic [63:0]             last_id;
    logic                    ids_valid;
    logic                    name_valid;
    logic                    name_folded;

    extract_fields #(.COPY_BYTES(COPY_BYTES)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (in_valid),
        .in_kind      (in_kind),
        .in_count     (in_count),
        .in_data      (in_data),
        .fields_ready (fields_ready),
        .name_tag     (name_tag),
        .first_partial (first_partial),
        .last_partial  (last_partial),
        .ids_valid    (ids_valid),
        .name_valid   (name_valid),
        .name_folded  (name_folded)
    );

    // The link transmitter adds the carry-save rows and clears invalid identifiers
    assign first_id = !ids_valid ? 64'd0
                    : first_partial[63:0] + first_partial[127:64] + first_partial[191:128];
    assign last_id  = !ids_valid ? 64'd0
                    : last_partial[63:0] + last_partial[127:64] + last_partial[191:128];

    int errors;
    int messages;
    int worst_latency;

    // Model
    function automatic int find(input byte message [$], input string key, input int from);
        for (int i = from; i + key.len() <= message.size(); i++) begin
            bit same;
            same = 1'b1;
            for (int c = 0; c < key.len(); c++) begin
                if (message[i + c] != key[c]) begin
                    same = 1'b0;
                    break;
                end
            end
            if (same) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic void model_id(input byte message [$], input string key,
                                     output bit valid, output logic [63:0] value);
        int at;
        int digits;
        at = find(message, key, 0);
        valid = 1'b0;
        value = 64'd0;
        if (at < 0) begin
            return;
        end
        digits = 0;
        for (int i = at + key.len(); i < message.size(); i++) begin
            if (message[i] < 8'h30 || message[i] > 8'h39) begin
                break;
            end
            value = value * 64'd10 + 64'(message[i] - 8'h30);
            digits++;
        end
        valid = digits >= 1 && digits <= 19;
    endfunction

    function automatic void model(input byte message [$], output logic [127:0] tag,
                                  output logic [63:0] first, output logic [63:0] last,
                                  output bit ids, output bit named, output bit folded);
        int at;
        int length;
        bit first_ok;
        bit last_ok;
        tag = 128'd0;
        named = 1'b0;
        folded = 1'b0;
        at = find(message, "\"stream\":\"", 0);
        if (at >= 0) begin
            at += 10;
            length = -1;
            for (int i = at; i < message.size(); i++) begin
                if (message[i] == 8'h22) begin
                    length = i - at;
                    break;
                end
            end
            if (length >= 0 && length <= 254) begin
                named = 1'b1;
                for (int i = 0; i < length; i++) begin
                    tag[8*(i % 16) +: 8] ^= message[at + i];
                end
                if (length > 16) begin
                    folded = 1'b1;
                    tag[127:120] ^= 8'h80 | 8'(length % 128);
                end
            end
        end
        model_id(message, "\"U\":", first_ok, first);
        model_id(message, "\"u\":", last_ok, last);
        ids = first_ok && last_ok;
        if (!ids) begin
            first = 64'd0;
            last = 64'd0;
        end
    endfunction

    // Message builders
    function automatic void append(inout byte message [$], input string text);
        for (int i = 0; i < text.len(); i++) begin
            message.push_back(text[i]);
        end
    endfunction

    function automatic void append_name(inout byte message [$], input int length);
        for (int i = 0; i < length; i++) begin
            message.push_back(8'($urandom_range(8'h23, 8'h7e)));
        end
    endfunction

    function automatic void append_number(inout byte message [$], input int digits);
        for (int i = 0; i < digits; i++) begin
            message.push_back(8'($urandom_range(8'h30, 8'h39)));
        end
    endfunction

    function automatic void append_filler(inout byte message [$], input int length);
        string pieces [8] = '{"\"e\":\"depthUpdate\",", "\"E\":1700000000,", "\"b\":[[\"1.5\",\"2\"]],",
                              "\"s\":\"BTC\",", " ", "\"U\" :12,", "\"stream\": \"x\",", "{\"a\":[]}"};
        while (length > 0) begin
            append(message, pieces[$urandom_range(0, 7)]);
            length -= 10;
        end
    endfunction

    // Sends one message in items of random size and checks the fields
    task automatic run(input byte message [$], input int largest, input int gap_percent);
        logic [127:0] tag;
        logic [63:0]  first;
        logic [63:0]  last;
        bit           ids;
        bit           named;
        bit           folded;
        int           sent;
        longint       last_data;
        longint       ready_at;
        longint       now;

        model(message, tag, first, last, ids, named, folded);

        @(negedge clk);
        in_valid = 1'b1;
        in_kind  = 2'd1;
        in_count = 6'd0;
        @(negedge clk);
        sent = 0;
        now = 0;
        last_data = 0;
        while (sent < message.size()) begin
            int count;
            in_valid = 1'b0;
            if ($urandom_range(0, 99) >= gap_percent) begin
                count = $urandom_range(1, largest);
                if (count > message.size() - sent) begin
                    count = message.size() - sent;
                end
                in_valid = 1'b1;
                in_kind  = 2'd0;
                in_count = 6'(count);
                in_data  = '0;
                for (int i = 0; i < COPY_BYTES; i++) begin
                    in_data[i*8 +: 8] = i < count ? message[sent + i] : 8'($urandom);
                end
                sent += count;
                last_data = now;
            end
            @(negedge clk);
            now++;
        end
        in_valid = 1'b1;
        in_kind  = 2'd2;
        in_count = 6'd0;
        @(negedge clk);
        now++;
        in_valid = 1'b0;
        while (!fields_ready) begin
            @(negedge clk);
            now++;
        end
        ready_at = now;
        if (int'(ready_at - last_data) > worst_latency) begin
            worst_latency = int'(ready_at - last_data);
        end
        if (name_tag != tag || first_id != first || last_id != last || ids_valid != ids
            || name_valid != named || name_folded != folded) begin
            if (errors < 10) begin
                $error("message %0d: tag %h/%h U %0d/%0d u %0d/%0d ids %0d/%0d name %0d/%0d fold %0d/%0d",
                       messages, name_tag, tag, first_id, first, last_id, last,
                       ids_valid, ids, name_valid, named, name_folded, folded);
            end
            errors++;
        end
        messages++;
    endtask

    initial begin
        byte message [$];

        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        // Names of 0 to 40 bytes and identifiers of 1 to 20 digits, in every item size
        for (int name = 0; name <= 40; name++) begin
            for (int digits = 1; digits <= 20; digits++) begin
                message = {};
                append(message, "{\"stream\":\"");
                append_name(message, name);
                append(message, "\",\"data\":{");
                append_filler(message, $urandom_range(0, 40));
                append(message, "\"U\":");
                append_number(message, digits);
                append(message, ",\"u\":");
                append_number(message, $urandom_range(0, 3) == 0 ? digits : $urandom_range(1, 19));
                append(message, ",");
                append_filler(message, $urandom_range(0, 60));
                append(message, "}}");
                run(message, $urandom_range(1, COPY_BYTES), $urandom_range(0, 30));
            end
        end
        $display("names 0..40, digits 1..20: %0d messages", messages);

        // Single bytes and full items, keys at the very end, u before U
        for (int i = 0; i < 600; i++) begin
            message = {};
            append_filler(message, $urandom_range(0, 30));
            if ($urandom_range(0, 1) == 0) begin
                append(message, "\"u\":");
                append_number(message, $urandom_range(0, 21));
                append(message, ",\"U\":");
                append_number(message, $urandom_range(0, 21));
                append_filler(message, $urandom_range(0, 20));
                append(message, "\"stream\":\"");
                append_name(message, $urandom_range(0, 300));
                if ($urandom_range(0, 3) != 0) begin
                    append(message, "\"");
                end
            end else begin
                append(message, "\"stream\":\"");
                append_name(message, $urandom_range(0, 20));
                append(message, "\",\"U\":");
                append_number(message, $urandom_range(1, 19));
                append(message, ",\"u\":");
                append_number(message, $urandom_range(1, 19));
            end
            run(message, i % 3 == 0 ? 1 : COPY_BYTES, i % 2 == 0 ? 0 : 20);
        end

        // Names around the 254-byte limit and empty messages
        for (int length = 240; length <= 270; length++) begin
            message = {};
            append(message, "\"stream\":\"");
            append_name(message, length);
            append(message, "\"\"U\":1,\"u\":2");
            run(message, COPY_BYTES, 10);
        end
        message = {};
        run(message, COPY_BYTES, 0);
        $display("all: %0d messages, worst latency %0d cycles from the last data item",
                 messages, worst_latency);

        if (worst_latency > 4) begin
            $error("fields were ready %0d cycles after the last data item", worst_latency);
            errors++;
        end
        if (errors != 0) begin
            $error("FAIL: %0d of %0d messages wrong", errors, messages);
        end else begin
            $display("PASS: %0d messages", messages);
        end
        $finish;
    end

endmodule
