// Field extractor of the inflate partition
//
// We scan the inflated bytes of a message, up to COPY_BYTES a cycle, for the stream name and the
// update identifiers U and u. The first stage matches the keys against a window of the item and
// the last nine bytes before it. The second works out for every field both possible outcomes, the
// field starting in this item or continuing from the item before, with its bytes or digits already
// masked. The third picks one by the field's state, XORs the name bytes into the tag and shifts the
// digits into a BCD register. The fourth turns the BCD digits into three rows of a carry-save sum,
// which the link transmitter adds as it registers the trailer. The fields are ready when
// fields_ready is high, three cycles after the message's last byte.
module extract_fields #(
    parameter int COPY_BYTES = 32
) (
    input  logic                    clk,
    input  logic                    rst_n,

    input  logic                    in_valid,
    input  logic [1:0]              in_kind,
    input  logic [5:0]              in_count,
    input  logic [COPY_BYTES*8-1:0] in_data,

    output logic                    fields_ready,
    output logic [127:0]            name_tag,
    output logic [191:0]            first_partial,
    output logic [191:0]            last_partial,
    output logic                    ids_valid,
    output logic                    name_valid,
    output logic                    name_folded
);

    localparam int         LANES     = COPY_BYTES;
    localparam int         TAIL      = 9;
    localparam int         TAG_LANES = 16;
    localparam logic [1:0] OUT_DATA  = 2'd0;
    localparam logic [1:0] OUT_START = 2'd1;
    localparam logic [1:0] OUT_END   = 2'd2;

    localparam logic [79:0] STREAM_KEY = "\"stream\":\"";
    localparam logic [31:0] FIRST_KEY  = "\"U\":";
    localparam logic [31:0] LAST_KEY   = "\"u\":";

    localparam logic [1:0] FIELD_SEARCH = 2'd0;
    localparam logic [1:0] FIELD_INSIDE = 2'd1;
    localparam logic [1:0] FIELD_DONE   = 2'd2;

    // Lane masks and positions
    function automatic logic [LANES-1:0] prefix_or(input logic [LANES-1:0] value);
        logic [LANES-1:0] result;
        result = value;
        for (int s = 1; s < LANES; s = s * 2) begin
            result = result | (result << s);
        end
        return result;
    endfunction

    function automatic logic [LANES-1:0] first_of(input logic [LANES-1:0] value);
        return value & ~(prefix_or(value) << 1);
    endfunction

    function automatic logic [5:0] encode(input logic [LANES-1:0] one_hot);
        logic [5:0] result;
        result = 6'd0;
        for (int i = 0; i < LANES; i++) begin
            if (one_hot[i]) begin
                result = result | 6'(i);
            end
        end
        return result;
    endfunction

    function automatic logic [63:0] power_of_ten(input int exponent);
        logic [63:0] result;
        result = 64'd1;
        for (int i = 0; i < exponent; i++) begin
            result = result * 64'd10;
        end
        return result;
    endfunction

    // Window of the last nine bytes and the item
    logic [7:0]       tail [TAIL];
    logic [7:0]       window [TAIL + LANES];
    logic [LANES-1:0] lane_valid;
    logic             item_data;

    assign item_data = in_valid && in_kind == OUT_DATA;

    always_comb begin
        for (int i = 0; i < TAIL; i++) begin
            window[i] = tail[i];
        end
        for (int i = 0; i < LANES; i++) begin
            window[TAIL + i] = in_data[i*8 +: 8];
            lane_valid[i]    = item_data && 6'(i) < in_count;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || (in_valid && in_kind == OUT_START)) begin
            for (int i = 0; i < TAIL; i++) begin
                tail[i] <= 8'd0;
            end
        end else if (item_data) begin
            for (int i = 0; i < TAIL; i++) begin
                tail[i] <= window[int'(in_count) + i];
            end
        end
    end

    // Key matches ending at each lane
    logic [LANES-1:0] stream_hit;
    logic [LANES-1:0] first_hit;
    logic [LANES-1:0] last_hit;
    logic [LANES-1:0] quote;
    logic [LANES-1:0] non_digit;

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            stream_hit[i] = lane_valid[i];
            for (int c = 0; c < 10; c++) begin
                stream_hit[i] = stream_hit[i] && window[i + c] == STREAM_KEY[8*(9-c) +: 8];
            end
            first_hit[i] = lane_valid[i];
            last_hit[i]  = lane_valid[i];
            for (int c = 0; c < 4; c++) begin
                first_hit[i] = first_hit[i] && window[TAIL - 3 + i + c] == FIRST_KEY[8*(3-c) +: 8];
                last_hit[i]  = last_hit[i] && window[TAIL - 3 + i + c] == LAST_KEY[8*(3-c) +: 8];
            end
            quote[i]     = lane_valid[i] && in_data[i*8 +: 8] == 8'h22;
            non_digit[i] = lane_valid[i] && !(in_data[i*8 +: 8] >= 8'h30 && in_data[i*8 +: 8] <= 8'h39);
        end
    end

    // Match stage registers
    logic                    hit_data;
    logic                    hit_start;
    logic                    hit_end;
    logic [5:0]              hit_count;
    logic [COPY_BYTES*8-1:0] hit_bytes;
    logic [LANES-1:0]        hit_valid;
    logic [LANES-1:0]        hit_stream;
    logic [LANES-1:0]        hit_first;
    logic [LANES-1:0]        hit_last;
    logic [LANES-1:0]        hit_quote;
    logic [LANES-1:0]        hit_non_digit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit_data  <= 1'b0;
            hit_start <= 1'b0;
            hit_end   <= 1'b0;
        end else begin
            hit_data  <= item_data;
            hit_start <= in_valid && in_kind == OUT_START;
            hit_end   <= in_valid && in_kind == OUT_END;
        end
    end

    always_ff @(posedge clk) begin
        hit_count     <= in_count;
        hit_bytes     <= in_data;
        hit_valid     <= lane_valid;
        hit_stream    <= stream_hit;
        hit_first     <= first_hit;
        hit_last      <= last_hit;
        hit_quote     <= quote;
        hit_non_digit <= non_digit;
    end

    // Both outcomes of every field
    typedef struct packed {
        logic             found;
        logic [5:0]       start;
        logic [LANES-1:0] new_lanes;
        logic [5:0]       new_end;
        logic             new_closed;
        logic [LANES-1:0] more_lanes;
        logic [5:0]       more_end;
        logic             more_closed;
    } outcome_t;

    // What the field stage needs of the outcomes, beside the lanes below
    typedef struct packed {
        logic       found;
        logic [5:0] start;
        logic       new_any;
        logic [5:0] new_end;
        logic       new_closed;
        logic       more_any;
        logic [5:0] more_end;
        logic       more_closed;
    } scan_t;

    function automatic scan_t summary(input outcome_t outcome);
        scan_t result;
        result.found       = outcome.found;
        result.start       = outcome.start;
        result.new_any     = outcome.new_lanes != '0;
        result.new_end     = outcome.new_end;
        result.new_closed  = outcome.new_closed;
        result.more_any    = outcome.more_lanes != '0;
        result.more_end    = outcome.more_end;
        result.more_closed = outcome.more_closed;
        return result;
    endfunction

    // Lanes of a field in either outcome, ready for the field stage: name bytes folded onto the
    // 16 tag lanes, digits in reverse lane order below a one-hot mark of the run's last lane
    typedef struct packed {
        logic [TAG_LANES*8-1:0] new_name;
        logic [TAG_LANES*8-1:0] more_name;
    } name_lanes_t;

    typedef struct packed {
        logic [4*LANES-1:0] new_digits;
        logic [LANES-1:0]   new_last;
        logic [4*LANES-1:0] more_digits;
        logic [LANES-1:0]   more_last;
    } digit_lanes_t;

    function automatic logic [TAG_LANES*8-1:0] fold(input logic [LANES-1:0]        lanes,
                                                    input logic [COPY_BYTES*8-1:0] bytes);
        logic [TAG_LANES*8-1:0] result;
        result = '0;
        for (int i = 0; i < LANES; i++) begin
            if (lanes[i]) begin
                result[(i % TAG_LANES)*8 +: 8] = result[(i % TAG_LANES)*8 +: 8] ^ bytes[i*8 +: 8];
            end
        end
        return result;
    endfunction

    function automatic logic [4*LANES-1:0] digits_of(input logic [LANES-1:0]        lanes,
                                                     input logic [COPY_BYTES*8-1:0] bytes);
        logic [4*LANES-1:0] result;
        for (int i = 0; i < LANES; i++) begin
            result[4*(LANES-1-i) +: 4] = lanes[i] ? bytes[i*8 +: 4] : 4'd0;
        end
        return result;
    endfunction

    function automatic outcome_t outcomes(input logic [LANES-1:0] hit,
                                          input logic [LANES-1:0] stop,
                                          input logic [LANES-1:0] valid,
                                          input logic [5:0]       count);
        outcome_t         result;
        logic [LANES-1:0] after;
        logic [LANES-1:0] stop_after;
        result.found       = hit != '0;
        result.start       = hit != '0 ? encode(first_of(hit)) + 6'd1 : 6'd0;
        after              = prefix_or(hit) << 1;
        stop_after         = stop & after;
        result.new_lanes   = after & valid & ~prefix_or(stop_after);
        result.new_closed  = stop_after != '0;
        result.new_end     = stop_after != '0 ? encode(first_of(stop_after)) : count;
        result.more_lanes  = valid & ~prefix_or(stop);
        result.more_closed = stop != '0;
        result.more_end    = stop != '0 ? encode(first_of(stop)) : count;
        return result;
    endfunction

    outcome_t         name_scan;
    outcome_t         first_scan;
    outcome_t         last_scan;
    name_lanes_t      name_fold;
    digit_lanes_t     first_fold;
    digit_lanes_t     last_fold;

    assign name_scan  = outcomes(hit_stream, hit_quote, hit_valid, hit_count);
    assign first_scan = outcomes(hit_first, hit_non_digit, hit_valid, hit_count);
    assign last_scan  = outcomes(hit_last, hit_non_digit, hit_valid, hit_count);

    assign name_fold.new_name     = fold(name_scan.new_lanes, hit_bytes);
    assign name_fold.more_name    = fold(name_scan.more_lanes, hit_bytes);
    assign first_fold.new_digits  = digits_of(first_scan.new_lanes, hit_bytes);
    assign first_fold.new_last    = first_scan.new_lanes & ~(first_scan.new_lanes >> 1);
    assign first_fold.more_digits = digits_of(first_scan.more_lanes, hit_bytes);
    assign first_fold.more_last   = first_scan.more_lanes & ~(first_scan.more_lanes >> 1);
    assign last_fold.new_digits   = digits_of(last_scan.new_lanes, hit_bytes);
    assign last_fold.new_last     = last_scan.new_lanes & ~(last_scan.new_lanes >> 1);
    assign last_fold.more_digits  = digits_of(last_scan.more_lanes, hit_bytes);
    assign last_fold.more_last    = last_scan.more_lanes & ~(last_scan.more_lanes >> 1);

    // Scan stage registers
    logic                    scan_data;
    logic                    scan_start;
    logic                    scan_end;
    scan_t                   scan_name;
    scan_t                   scan_first;
    scan_t                   scan_last;
    name_lanes_t             scan_name_lanes;
    digit_lanes_t            scan_digits [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_data  <= 1'b0;
            scan_start <= 1'b0;
            scan_end   <= 1'b0;
        end else begin
            scan_data  <= hit_data;
            scan_start <= hit_start;
            scan_end   <= hit_end;
        end
    end

    always_ff @(posedge clk) begin
        scan_name       <= summary(name_scan);
        scan_first      <= summary(first_scan);
        scan_last       <= summary(last_scan);
        scan_name_lanes <= name_fold;
        scan_digits[0]  <= first_fold;
        scan_digits[1]  <= last_fold;
    end

    // Name state. An empty run XORs nothing into the tag, so the name needs no test for it.
    logic unused_name_any;

    assign unused_name_any = scan_name.new_any ^ scan_name.more_any;

    logic [1:0]   name_state;
    logic [8:0]   name_length;
    logic         name_closed;
    logic [127:0] tag;

    logic                   name_take;
    logic [5:0]             name_begin;
    logic [5:0]             name_end;
    logic                   name_stop;
    logic [8:0]             name_sum;
    logic [TAG_LANES*8-1:0] name_bytes;
    logic [TAG_LANES*8-1:0] name_turned;
    logic [3:0]             name_shift;

    // The rotation takes the state only through its four shift bits, and the bytes through a late
    // choice, so that the state's fan-out stays off the 128-bit rotator
    always_comb begin
        name_take  = scan_data && (name_state == FIELD_INSIDE
                                || (name_state == FIELD_SEARCH && scan_name.found));
        name_begin = name_state == FIELD_INSIDE ? 6'd0 : scan_name.start;
        name_end   = name_state == FIELD_INSIDE ? scan_name.more_end : scan_name.new_end;
        name_stop  = name_state == FIELD_INSIDE ? scan_name.more_closed : scan_name.new_closed;
        name_sum   = name_length + 9'(name_end - name_begin);
        name_bytes = name_state == FIELD_INSIDE ? scan_name_lanes.more_name : scan_name_lanes.new_name;
        name_shift = name_state == FIELD_INSIDE ? name_length[3:0]
                                                : name_length[3:0] - scan_name.start[3:0];
        name_turned = name_bytes;
        for (int b = 0; b < 4; b++) begin
            if (name_shift[b]) begin
                name_turned = (name_turned << (8 << b)) | (name_turned >> (TAG_LANES*8 - (8 << b)));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || scan_start) begin
            name_state  <= FIELD_SEARCH;
            name_length <= 9'd0;
            name_closed <= 1'b0;
            tag         <= 128'd0;
        end else if (name_take) begin
            tag         <= tag ^ name_turned;
            name_length <= name_sum > 9'd255 ? 9'd256 : name_sum;
            if (name_stop || name_sum > 9'd254) begin
                name_state  <= FIELD_DONE;
                name_closed <= name_stop && name_sum <= 9'd254;
            end else begin
                name_state <= FIELD_INSIDE;
            end
        end
    end

    // Identifier states, first U and then u
    logic [1:0]  id_state [2];
    logic [4:0]  id_digits [2];
    logic [75:0] id_bcd [2];

    for (genvar f = 0; f < 2; f++) begin : g_id
        scan_t               scan;
        logic                take;
        logic                continuing;
        logic [LANES-1:0]    run_end;
        logic                run_any;
        logic [5:0]          run_begin;
        logic [5:0]          run_stop;
        logic                stop;
        logic [5:0]          digits;
        logic [4*LANES+75:0] joined;
        logic [75:0]         shifted;

        assign scan = f == 0 ? scan_first : scan_last;

        always_comb begin
            continuing = id_state[f] == FIELD_INSIDE;
            take       = scan_data && (continuing || (id_state[f] == FIELD_SEARCH && scan.found));
            run_any    = continuing ? scan.more_any : scan.new_any;
            run_begin  = continuing ? 6'd0 : scan.start;
            run_stop   = continuing ? scan.more_end : scan.new_end;
            stop       = continuing ? scan.more_closed : scan.new_closed;
            digits     = run_stop - run_begin;
            run_end    = continuing ? scan_digits[f].more_last : scan_digits[f].new_last;
            joined[4*LANES +: 76] = id_bcd[f];
            joined[4*LANES-1:0]   = continuing ? scan_digits[f].more_digits
                                               : scan_digits[f].new_digits;
            shifted = 76'd0;
            for (int i = 0; i < LANES; i++) begin
                if (run_end[i]) begin
                    shifted = shifted | joined[4*(LANES-1-i) +: 76];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n || scan_start) begin
                id_state[f]  <= FIELD_SEARCH;
                id_digits[f] <= 5'd0;
                id_bcd[f]    <= 76'd0;
            end else if (take) begin
                id_state[f]  <= stop ? FIELD_DONE : FIELD_INSIDE;
                id_digits[f] <= 6'(id_digits[f]) + digits >= 6'd20 ? 5'd20
                              : id_digits[f] + 5'(digits);
                if (run_any) begin
                    id_bcd[f] <= shifted;
                end
            end
        end
    end

    // Decimal to binary: every digit looks up its weight, and a carry-save tree adds the weights
    // down to three rows. The link transmitter adds the three rows.
    function automatic logic [191:0] carry_save(input logic [75:0] bcd);
        logic [63:0] terms [20];
        int          count;
        int          kept;
        terms[19] = 64'd0;
        for (int i = 0; i < 19; i++) begin
            terms[i] = 64'd0;
            for (int d = 1; d < 10; d++) begin
                if (bcd[4*i +: 4] == 4'(d)) begin
                    terms[i] = power_of_ten(i) * 64'(d);
                end
            end
        end
        count = 19;
        for (int round = 0; round < 8; round++) begin
            if (count > 3) begin
                kept = 0;
                for (int g = 0; g < 7; g++) begin
                    if (3 * g + 2 < count) begin
                        logic [63:0] a;
                        logic [63:0] b;
                        logic [63:0] c;
                        a = terms[3*g];
                        b = terms[3*g + 1];
                        c = terms[3*g + 2];
                        terms[kept]     = a ^ b ^ c;
                        terms[kept + 1] = ((a & b) | (a & c) | (b & c)) << 1;
                        kept = kept + 2;
                    end
                end
                for (int r = 0; r < 3; r++) begin
                    if (3 * (count / 3) + r < count) begin
                        terms[kept] = terms[3 * (count / 3) + r];
                        kept = kept + 1;
                    end
                end
                count = kept;
            end
        end
        return {terms[2], terms[1], terms[0]};
    endfunction

    // Conversion stage
    always_ff @(posedge clk) begin
        first_partial <= carry_save(id_bcd[0]);
        last_partial  <= carry_save(id_bcd[1]);
        ids_valid     <= id_state[0] != FIELD_SEARCH && id_digits[0] != 5'd0 && id_digits[0] < 5'd20
                      && id_state[1] != FIELD_SEARCH && id_digits[1] != 5'd0 && id_digits[1] < 5'd20;
        name_valid    <= name_state == FIELD_DONE && name_closed;
        name_folded   <= name_state == FIELD_DONE && name_closed && name_length > 9'd16;
        if (name_state != FIELD_DONE || !name_closed) begin
            name_tag <= 128'd0;
        end else if (name_length > 9'd16) begin
            name_tag <= tag ^ {1'b1, name_length[6:0], 120'd0};
        end else begin
            name_tag <= tag;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fields_ready <= 1'b0;
        end else if (scan_end) begin
            fields_ready <= 1'b1;
        end else if (in_valid && in_kind == OUT_START) begin
            fields_ready <= 1'b0;
        end
    end

endmodule
