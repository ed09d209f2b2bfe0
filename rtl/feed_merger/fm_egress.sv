// Egress arbiter of the four connections. Descriptors leave in the order the merger made them,
// from one queue whose head counts as a request of its own tid. An event descriptor may go at
// once, and a message descriptor once its stream reports that the message's last data beat has
// gone. The arbiter takes the connections round robin, one beat per cycle into the port register,
// and a granted connection sends the queue head ahead of its own data beat.
module fm_egress (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,

    // streams
    input  logic [3:0]        beat_ready,
    input  logic [3:0][511:0] beat_data,
    input  logic [3:0][6:0]   beat_count,
    input  logic [3:0]        beat_last,
    output logic [3:0]        beat_take,
    input  logic [3:0]        message_descriptor_allowed,
    output logic [3:0]        message_descriptor_taken,

    // descriptors from the merger
    input  logic              dsc_valid,
    output logic              dsc_ready,
    input  logic [511:0]      dsc_beat,
    input  logic              dsc_message,
    input  logic [1:0]        dsc_tid,

    // port
    output logic [511:0]      m_axis_dma_tdata,
    output logic [63:0]       m_axis_dma_tkeep,
    output logic              m_axis_dma_tlast,
    output logic [1:0]        m_axis_dma_tid,
    output logic              m_axis_dma_tuser,
    output logic              m_axis_dma_tvalid,
    input  logic              m_axis_dma_tready
);

    logic         head_valid;
    logic         head_message;
    logic [1:0]   head_tid;
    logic [511:0] head_beat;

    logic [3:0]   head_owner;
    logic         descriptor_eligible;
    logic [3:0]   descriptor_request;
    logic [3:0]   request;
    logic [3:0]   grant;
    logic         send_descriptor;

    logic         up_valid;
    logic         up_ready;
    logic [511:0] up_data;
    logic [6:0]   up_count;
    logic         up_last;
    logic [1:0]   up_id;

    fm_desc_buffer u_descriptors (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .dsc_valid       (dsc_valid),
        .dsc_ready       (dsc_ready),
        .dsc_beat        (dsc_beat),
        .dsc_message     (dsc_message),
        .dsc_tid         (dsc_tid),
        .head_valid      (head_valid),
        .head_message    (head_message),
        .head_tid        (head_tid),
        .head_beat       (head_beat),
        .pop             (send_descriptor)
    );

    // requests
    assign head_owner = 4'b0001 << head_tid;
    assign descriptor_eligible = head_valid && (!head_message || |(message_descriptor_allowed & head_owner));
    assign descriptor_request = descriptor_eligible ? head_owner : 4'b0;
    assign request = descriptor_request | beat_ready;

    fm_round_robin u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (up_ready ? request : 4'b0),
        .advance (up_ready),
        .grant   (grant)
    );

    assign send_descriptor = |(grant & descriptor_request);
    assign beat_take = grant & ~descriptor_request;
    assign message_descriptor_taken = (send_descriptor && head_message) ? head_owner : 4'b0;

    // beat selection
    always_comb begin
        up_data = send_descriptor ? head_beat : 512'b0;
        up_count = send_descriptor ? 7'd64 : 7'd0;
        up_last = send_descriptor;
        up_id = 2'd0;
        for (int connection = 0; connection < 4; connection++) begin
            if (beat_take[connection]) begin
                up_data = up_data | beat_data[connection];
                up_count = up_count | beat_count[connection];
                up_last = up_last | beat_last[connection];
            end
            if (grant[connection]) begin
                up_id = up_id | 2'(connection);
            end
        end
    end

    assign up_valid = (grant != 4'b0);

    fm_egress_slice u_slice (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .up_valid      (up_valid),
        .up_ready      (up_ready),
        .up_data       (up_data),
        .up_count      (up_count),
        .up_last       (up_last),
        .up_id         (up_id),
        .up_user       (send_descriptor),
        .m_axis_tdata  (m_axis_dma_tdata),
        .m_axis_tkeep  (m_axis_dma_tkeep),
        .m_axis_tlast  (m_axis_dma_tlast),
        .m_axis_tid    (m_axis_dma_tid),
        .m_axis_tuser  (m_axis_dma_tuser),
        .m_axis_tvalid (m_axis_dma_tvalid),
        .m_axis_tready (m_axis_dma_tready)
    );

endmodule
