// Ingress port register with a skid entry, so that tready leaves the block straight from a
// register. The slice is reset with its partition, which leaves reset three clk edges after the
// core. The partition's reset asserts when rst_n falls, so tready falls at the first clk edge after
// it, and port_rst_n, the port's own copy of the core reset, holds it low from the second. A beat
// taken at the first edge is dropped with the rest of the stream.
module fm_ingress_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,

    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic [63:0] m_axis_tdata,
    output logic [7:0]  m_axis_tkeep,
    output logic        m_axis_tlast,
    output logic [1:0]  m_axis_tuser,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    logic        skid_valid;
    logic [74:0] skid_word;
    logic        accept;
    logic        load_out;

    assign accept = s_axis_tvalid && s_axis_tready;
    assign load_out = !m_axis_tvalid || m_axis_tready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (load_out) begin
                m_axis_tvalid <= skid_valid || accept;
                skid_valid <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // tready, as the skid entry will be free
    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= load_out || (!skid_valid && !accept);
        end
    end

    // The skid entry samples the port in every cycle that it is free, so tvalid reaches only the
    // few control flops and not the enables of the whole word.
    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_word <= {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser};
        end
        if (load_out) begin
            {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} <=
                skid_valid ? skid_word : {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser};
        end
    end

endmodule
