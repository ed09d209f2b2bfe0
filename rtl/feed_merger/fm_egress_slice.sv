// Egress port register with a skid entry, so that tready only loads registers at the port.
// Every output is a register. tvalid is cleared by the synchronized core reset, whose output
// register takes the fall of rst_n at the first clk edge, so tvalid falls at the second.
module fm_egress_slice (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         up_valid,
    output logic         up_ready,
    input  logic [511:0] up_data,
    input  logic [6:0]   up_count,
    input  logic         up_last,
    input  logic [1:0]   up_id,
    input  logic         up_user,

    output logic [511:0] m_axis_tdata,
    output logic [63:0]  m_axis_tkeep,
    output logic         m_axis_tlast,
    output logic [1:0]   m_axis_tid,
    output logic         m_axis_tuser,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready
);

    logic         skid_valid;
    logic [522:0] skid_word;
    logic [522:0] next_word;
    logic [63:0]  next_keep;
    logic         load_out;
    logic         skid_clk;
    logic         out_clk;

    assign up_ready = !skid_valid;
    assign load_out = !m_axis_tvalid || m_axis_tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (load_out) begin
            m_axis_tvalid <= skid_valid || up_valid;
            skid_valid <= 1'b0;
        end else if (up_valid) begin
            skid_valid <= 1'b1;
        end
    end

    // skid entry
    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (up_valid),
        .test_mode (test_mode),
        .gclk      (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_word <= {up_data, up_count, up_last, up_id, up_user};
    end

    // port register, tkeep from the byte count
    assign next_word = skid_valid ? skid_word : {up_data, up_count, up_last, up_id, up_user};

    always_comb begin
        for (int lane = 0; lane < 64; lane++) begin
            next_keep[lane] = (7'(lane) < next_word[10:4]);
        end
    end

    clock_gate u_out_gate (
        .clk       (clk),
        .enable    (load_out),
        .test_mode (test_mode),
        .gclk      (out_clk)
    );

    always_ff @(posedge out_clk) begin
        m_axis_tdata <= next_word[522:11];
        m_axis_tkeep <= next_keep;
        {m_axis_tlast, m_axis_tid, m_axis_tuser} <= next_word[3:0];
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) up_valid |-> up_ready);

endmodule
