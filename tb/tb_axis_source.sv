// AXI4-Stream source that plays ingress beats from a vector file
module tb_axis_source #(
    parameter int DEPTH = 1 << 17
) (
    input  logic        clk,
    output logic [63:0] tdata,
    output logic [7:0]  tkeep,
    output logic        tlast,
    output logic [1:0]  tuser,
    output logic        tvalid,
    input  logic        tready
);

    logic [95:0] beats [DEPTH];
    int          count = 0;

    // Playback state
    bit          running = 0;
    bit          random_valid = 0;
    bit          clear_new_connection = 0;
    int          position = 0;
    int          idle_cycles = 0;
    longint      cycle = 0;
    longint      last_accept_cycle = -1;
    int          accepted = 0;

    // Delay of each acceptance behind the schedule of the gaps, as backpressure adds it
    longint      schedule = 0;
    longint      lag = 0;
    longint      worst_lag = 0;

    // Bytes accepted, for the bench's frame tracking
    bit          accept_event = 0;
    logic [63:0] accept_data = '0;
    logic [7:0]  accept_keep = '0;
    logic [1:0]  accept_user = '0;

    logic [1:0]  user_raw;

    // Clearing the new-connection mark also applies to the beat on offer
    assign tuser = {user_raw[1], user_raw[0] & !clear_new_connection};

    initial begin
        tdata    = '0;
        tkeep    = '0;
        tlast    = 1'b0;
        user_raw = '0;
        tvalid   = 1'b0;
    end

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
        return count >= 0;
    endfunction

    function automatic int gap_of(int index);
        return int'(beats[index][95:80]);
    endfunction

    // Total idle cycles and beats, for the bench's time limits
    function automatic longint length_in_cycles();
        longint total = 0;
        for (int i = 0; i < count; i++) begin
            total += gap_of(i) + 1;
        end
        return total;
    endfunction

    function automatic void start(int first);
        position    = first;
        idle_cycles = 0;
        running     = 1;
        schedule    = cycle;
        worst_lag   = 0;
    endfunction

    function automatic void stop();
        running = 0;
    endfunction

    function automatic bit done();
        return position >= count;
    endfunction

    // True while the source sits in a gap that the vectors ask for
    function automatic bit in_gap();
        return running && !tvalid && position < count && idle_cycles < gap_of(position);
    endfunction

    always @(posedge clk) begin
        logic [95:0] beat;
        bit          offer;

        cycle <= cycle + 1;
        accept_event <= 0;
        if (!running) begin
            tvalid <= 1'b0;
        end else begin
            offer = 0;
            if (tvalid && tready) begin
                accepted          <= accepted + 1;
                last_accept_cycle <= cycle;
                accept_event      <= 1;
                accept_data       <= tdata;
                accept_keep       <= tkeep;
                accept_user       <= tuser;
                schedule          =  schedule + gap_of(position) + 1;
                lag               =  cycle - schedule;
                if (lag > worst_lag) worst_lag = lag;
                position          =  position + 1;
                idle_cycles       =  0;
                offer = position < count && gap_of(position) == 0 && !random_valid;
            end else if (!tvalid && position < count) begin
                if (idle_cycles < gap_of(position)) begin
                    idle_cycles++;
                end
                offer = idle_cycles >= gap_of(position) && !(random_valid && $urandom_range(2, 0) == 0);
            end else if (tvalid) begin
                offer = 1;
            end

            // Between beats the payload is noise, which the design must not take
            if (offer && !(tvalid && !tready)) begin
                beat = beats[position];
                tdata    <= beat[63:0];
                tkeep    <= beat[71:64];
                tlast    <= beat[72];
                user_raw <= beat[74:73];
            end else if (!offer) begin
                tdata    <= {$urandom, $urandom};
                tkeep    <= 8'($urandom);
                tlast    <= 1'($urandom);
                user_raw <= 2'($urandom);
            end
            tvalid <= offer;
        end
    end

endmodule
