// Egress arbiter of the four connections. Each connection offers either its oldest descriptor or
// its packed data beat, as its stream allows, and the arbiter takes the connections round robin,
// one beat per cycle into the port register. Descriptors from the merger wait in a buffer of two
// entries shared by the connections.
module fm_egress (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              port_rst_n,
    input  logic              test_mode,

    // streams
    input  logic [3:0]        beat_ready,
    input  logic [3:0][511:0] beat_data,
    input  logic [3:0][6:0]   beat_count,
    input  logic [3:0]        beat_last,
    output logic [3:0]        beat_take,
    input  logic [3:0]        message_descriptor_allowed,
    input  logic [3:0]        event_descriptor_allowed,
    output logic [3:0]        message_descriptor_taken,

    // descriptors from the merger
    input  logic              dsc_valid,
    output logic              dsc_ready,
    input  logic [511:0]      dsc_beat,
    input  logic              dsc_message,

    // port
    output logic [511:0]      m_axis_dma_tdata,
    output logic [63:0]       m_axis_dma_tkeep,
    output logic              m_axis_dma_tlast,
    output logic [1:0]        m_axis_dma_tid,
    output logic              m_axis_dma_tuser,
    output logic              m_axis_dma_tvalid,
    input  logic              m_axis_dma_tready
);

    logic [3:0]        head_valid;
    logic [3:0]        head_message;
    logic [3:0][1:0]   head_entry;
    logic [1:0][511:0] entry_beat;
    logic [1:0]        send_entry;

    logic [3:0]        descriptor_eligible;
    logic [3:0]        request;
    logic [3:0]        grant;
    logic [3:0]        send_descriptor;
    logic [3:0]        send_data;

    logic              up_valid;
    logic              up_ready;
    logic [511:0]      up_data;
    logic [6:0]        up_count;
    logic              up_last;
    logic [1:0]        up_id;
    logic              up_user;

    fm_desc_buffer u_descriptors (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .dsc_valid    (dsc_valid),
        .dsc_ready    (dsc_ready),
        .dsc_beat     (dsc_beat),
        .dsc_message  (dsc_message),
        .head_valid   (head_valid),
        .head_message (head_message),
        .head_entry   (head_entry),
        .pop          (send_descriptor),
        .entry_beat   (entry_beat)
    );

    // requests: a descriptor goes ahead of data of the same connection
    assign descriptor_eligible = head_valid
        & ((head_message & message_descriptor_allowed) | (~head_message & event_descriptor_allowed));
    assign request = descriptor_eligible | beat_ready;

    fm_round_robin u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (up_ready ? request : 4'b0),
        .advance (up_ready),
        .grant   (grant)
    );

    assign send_descriptor = grant & descriptor_eligible;
    assign send_data = grant & ~descriptor_eligible;
    assign beat_take = send_data;
    assign message_descriptor_taken = send_descriptor & head_message;

    // beat selection
    always_comb begin
        send_entry = 2'b00;
        for (int connection = 0; connection < 4; connection++) begin
            if (send_descriptor[connection]) begin
                send_entry = send_entry | head_entry[connection];
            end
        end
    end

    always_comb begin
        up_data = 512'b0;
        up_count = 7'd0;
        up_last = 1'b0;
        up_id = 2'd0;
        for (int entry = 0; entry < 2; entry++) begin
            if (send_entry[entry]) begin
                up_data = up_data | entry_beat[entry];
            end
        end
        for (int connection = 0; connection < 4; connection++) begin
            if (send_data[connection]) begin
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
    assign up_user = (send_descriptor != 4'b0);

    fm_egress_slice u_slice (
        .clk           (clk),
        .rst_n         (rst_n),
        .port_rst_n    (port_rst_n),
        .test_mode     (test_mode),
        .up_valid      (up_valid),
        .up_ready      (up_ready),
        .up_data       (up_data),
        .up_count      (up_user ? 7'd64 : up_count),
        .up_last       (up_last || up_user),
        .up_id         (up_id),
        .up_user       (up_user),
        .m_axis_tdata  (m_axis_dma_tdata),
        .m_axis_tkeep  (m_axis_dma_tkeep),
        .m_axis_tlast  (m_axis_dma_tlast),
        .m_axis_tid    (m_axis_dma_tid),
        .m_axis_tuser  (m_axis_dma_tuser),
        .m_axis_tvalid (m_axis_dma_tvalid),
        .m_axis_tready (m_axis_dma_tready)
    );

endmodule
