// Placement of 1,024 names found by place_names.py: every insert lands on its own slot
module tb;
    import merger_hash_pkg::*;

    logic           clk = 1'b0;
    logic           rst_n = 1'b0;
    logic           trl_valid = 1'b0;
    logic           trl_ready;
    logic [127:0]   trl_tag = '0;
    logic [1:0]     trl_conn = '0;
    logic           dsc_valid;
    logic [511:0]   dsc_beat;
    logic           dsc_message;
    logic [1:0]     dsc_tid;
    logic           reg_valid = 1'b0;
    logic           reg_write = 1'b0;
    logic [11:0]    reg_addr = '0;
    logic [31:0]    reg_wdata = '0;
    logic [31:0]    reg_rdata;

    merger_core dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .trl_valid    (trl_valid),
        .trl_ready    (trl_ready),
        .trl_conn     (trl_conn),
        .trl_seq      (16'd0),
        .trl_length   (16'd0),
        .trl_flags    (16'h0030),
        .trl_tag      (trl_tag),
        .trl_first_id (64'd1),
        .trl_last_id  (64'd2),
        .dsc_valid    (dsc_valid),
        .dsc_ready    (1'b1),
        .dsc_beat     (dsc_beat),
        .dsc_message  (dsc_message),
        .dsc_tid      (dsc_tid),
        .reg_valid    (reg_valid),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata)
    );

    always #5 clk = ~clk;

    logic [128:0]   placement [256 + 1024];
    logic [9:0]     slot_of [1024];
    logic           slot_used [1024];
    int             errors = 0;
    int             descriptors = 0;
    string          path;

    function automatic logic [9:0] expected_slot(logic [128:0] key);
        logic [7:0] bucket;
        logic [9:0] value;
        logic [11:0] entry;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            bucket[bit_index] = ^(key & H1_MASK[bit_index]);
        end
        entry = placement[bucket][11:0];
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            value[bit_index] = ^(key & H2_MASK[entry[11:10]][bit_index]);
        end
        return value ^ entry[9:0];
    endfunction

    task automatic reg_write_word(logic [11:0] addr, logic [31:0] data);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b1;
        reg_addr = addr;
        reg_wdata = data;
        @(negedge clk);
        reg_valid = 1'b0;
        reg_write = 1'b0;
    endtask

    task automatic reg_read_word(logic [11:0] addr, output logic [31:0] data);
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr = addr;
        @(negedge clk);
        reg_valid = 1'b0;
        data = reg_rdata;
    endtask

    // Every message of a registered name is answered as not synchronized, on its own slot
    always @(negedge clk) begin
        if (dsc_valid) begin
            if (dsc_beat[7:4] != 4'd9 || dsc_beat[41:32] != slot_of[descriptors]) begin
                $display("ERROR: name %0d verdict %0d slot %0d, want verdict 9 slot %0d",
                         descriptors, dsc_beat[7:4], dsc_beat[41:32], slot_of[descriptors]);
                errors++;
            end
            descriptors++;
        end
    end

    initial begin
        logic [31:0] status;
        logic [128:0] key;
        if (!$value$plusargs("placement=%s", path)) begin
            $display("FAIL placement: no +placement file");
            $error("no placement file");
            $finish;
        end
        $readmemh(path, placement);
        for (int slot = 0; slot < 1024; slot++) begin
            slot_used[slot] = 1'b0;
        end
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (300) @(negedge clk);

        for (int bucket = 0; bucket < 256; bucket++) begin
            reg_write_word(12'h400 + 12'(4 * bucket), {20'd0, placement[bucket][11:0]});
        end

        for (int name = 0; name < 1024; name++) begin
            key = placement[256 + name];
            slot_of[name] = expected_slot(key);
            if (slot_used[slot_of[name]]) begin
                $display("ERROR: name %0d shares slot %0d", name, slot_of[name]);
                errors++;
            end
            slot_used[slot_of[name]] = 1'b1;
            for (int word = 0; word < 4; word++) begin
                reg_write_word(12'h100 + 12'(4 * word), key[32*word +: 32]);
            end
            reg_write_word(12'h11C, {23'd0, key[128], 8'd1});
            do begin
                reg_read_word(12'h120, status);
            end while (status[0]);
            if (status[7:4] != 4'd0 || status[25:16] != slot_of[name]) begin
                $display("ERROR: insert of name %0d result %0d slot %0d, want 0 and %0d", name,
                         status[7:4], status[25:16], slot_of[name]);
                errors++;
            end
        end

        for (int name = 0; name < 1024; name++) begin
            key = placement[256 + name];
            @(negedge clk);
            trl_valid = 1'b1;
            trl_tag = key[127:0];
            trl_conn = {key[128], 1'b0};
            while (!trl_ready) begin
                @(negedge clk);
            end
        end
        @(negedge clk);
        trl_valid = 1'b0;
        repeat (50) @(negedge clk);

        if (descriptors != 1024) begin
            $display("ERROR: %0d descriptors, want 1024", descriptors);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS placement: 1024 names inserted, each on its own slot");
        end else begin
            $display("FAIL placement: %0d errors", errors);
            $error("placement failed");
        end
        $finish;
    end

endmodule
