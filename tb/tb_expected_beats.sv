// Expected egress beats of one tid and one kind, read from a vector file
module tb_expected_beats #(
    parameter int DEPTH = 1 << 14
);

    logic [583:0] beats [DEPTH];
    int           count = 0;
    int           position = 0;

    function automatic bit load(string path);
        int file;

        file = $fopen(path, "r");
        if (file == 0) begin
            return 0;
        end
        $fclose(file);
        for (int i = 0; i < DEPTH; i++) begin
            beats[i] = '0;
        end
        $readmemh(path, beats);
        count = -1;
        for (int i = 0; i < DEPTH; i++) begin
            if (beats[i] == '1) begin
                count = i;
                break;
            end
        end
        position = 0;
        return count >= 0;
    endfunction

    function automatic bit done();
        return position >= count;
    endfunction

    // Descriptor fields that differ, by name
    function automatic string field_differences(logic [511:0] seen, logic [511:0] wanted);
        string names [18] = '{"type", "verdict", "connection", "book", "ids valid", "name valid",
                              "aborted", "opcode", "sequence", "slot", "bits 47:42", "length",
                              "U", "u", "first to apply", "L after", "name tag", "bits 511:448"};
        int    lows [19] = '{0, 4, 8, 10, 11, 12, 13, 14, 16, 32, 42, 48, 64, 128, 192, 256, 320,
                             448, 512};
        string text = "";
        logic [511:0] field_mask;

        for (int f = 0; f < 18; f++) begin
            field_mask = ((512'd1 << (lows[f+1] - lows[f])) - 1) << lows[f];
            if ((seen & field_mask) != (wanted & field_mask)) begin
                text = {text, $sformatf(" %s %0h (expected %0h);", names[f], (seen & field_mask) >> lows[f],
                                        (wanted & field_mask) >> lows[f])};
            end
        end
        return text;
    endfunction

    // Compare the next expected beat with one seen; bytes outside tkeep are not compared
    function automatic string compare(logic [511:0] data, logic [63:0] keep, logic last, logic user);
        logic [583:0] beat;
        string        text = "";

        if (position >= count) begin
            return $sformatf("beat %0d beyond the %0d expected (tuser %0d, tlast %0d)", position,
                             count, user, last);
        end
        beat = beats[position];
        if (user != beat[577]) begin
            text = $sformatf("beat %0d tuser %0d, expected %0d", position, user, beat[577]);
        end else if (last != beat[576]) begin
            text = $sformatf("beat %0d tlast %0d, expected %0d", position, last, beat[576]);
        end else if (keep != beat[575:512]) begin
            text = $sformatf("beat %0d tkeep %h, expected %h", position, keep, beat[575:512]);
        end else begin
            for (int i = 0; i < 64; i++) begin
                if (keep[i] && data[8*i +: 8] != beat[8*i +: 8]) begin
                    if (user) begin
                        text = $sformatf("descriptor %0d:%s", position, field_differences(data, beat[511:0]));
                    end else begin
                        text = $sformatf("beat %0d byte %0d is %h, expected %h", position, i,
                                         data[8*i +: 8], beat[8*i +: 8]);
                    end
                    break;
                end
            end
        end
        position++;
        return text;
    endfunction

endmodule
