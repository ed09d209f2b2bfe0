// Reset synchronizers of both clocks and the per-partition reset registers.
//
// Every output but the partitions' asserts and releases on an edge of its own clock, through the
// output register of its synchronizer: the logic takes a fall of the pin at the second edge of its
// clock and a rise at the fourth. The partitions' resets come from three registers with
// asynchronous clears, which the core synchronizer's clear_n clears when the pin falls, and which
// release a partition three clk edges after the core. The minimum low times of the pins are
// derived in doc/specification.rst (Resets).
module fm_reset (
    input  logic       clk,
    input  logic       axil_clk,
    input  logic       rst_n,
    input  logic       axil_rst_n,
    input  logic       test_mode,

    output logic       core_rst_n,
    output logic [3:0] port_rst_n,
    output logic       axil_slave_rst_n,
    output logic       axil_core_rst_n,
    output logic [3:0] partition_rst_n
);

    // clear_n serves only the partitions' registers
    logic       core_clear_n;
    logic [3:0] port_clear_n;
    logic       axil_clear_n;
    logic       axil_core_clear_n;
    logic       unused_clears;

    assign unused_clears = ^{port_clear_n, axil_clear_n, axil_core_clear_n};

    fm_reset_sync u_core_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n),
        .clear_n   (core_clear_n)
    );

    // one copy of the core reset for each ingress port's tready register, placed beside that port
    // in the notch channel, so that the tready path stays short
    for (genvar k = 0; k < 4; k++) begin : g_port_sync
        fm_reset_sync u_port_sync (
            .clk       (clk),
            .rst_in_n  (rst_n),
            .test_mode (test_mode),
            .rst_out_n (port_rst_n[k]),
            .clear_n   (port_clear_n[k])
        );
    end

    fm_reset_sync u_axil_sync (
        .clk       (axil_clk),
        .rst_in_n  (axil_rst_n),
        .test_mode (test_mode),
        .rst_out_n (axil_slave_rst_n),
        .clear_n   (axil_clear_n)
    );

    // rst_n as the AXI4-Lite slave sees it
    fm_reset_sync u_axil_core_sync (
        .clk       (axil_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (axil_core_rst_n),
        .clear_n   (axil_core_clear_n)
    );

    // Three registers per partition, which the floorplan spreads along the way from the
    // synchronizer to the partition's rst_n pin. The arm's tip is too far for one register. The
    // first is cleared by the synchronizer's clear_n and each of the others by the one before it,
    // so a partition enters reset when the pin falls, before the first clk edge, and nothing in
    // it runs a cycle on the state that it powered up in while the core's own reset waits for its
    // edge. The first takes core_rst_n, so a partition leaves reset three clk edges after the
    // core. Each takes the value of the one before rather than a constant 1, so an unknown core
    // reset at the start of a four-state simulation leaves the partitions unknown instead of
    // releasing them.
    logic [3:0] partition_near_n;
    logic [3:0] partition_mid_n;

    for (genvar k = 0; k < 4; k++) begin : g_partition
        always_ff @(posedge clk or negedge core_clear_n) begin
            if (!core_clear_n) partition_near_n[k] <= 1'b0;
            else partition_near_n[k] <= core_rst_n;
        end

        always_ff @(posedge clk or negedge partition_near_n[k]) begin
            if (!partition_near_n[k]) partition_mid_n[k] <= 1'b0;
            else partition_mid_n[k] <= partition_near_n[k];
        end

        always_ff @(posedge clk or negedge partition_mid_n[k]) begin
            if (!partition_mid_n[k]) partition_rst_n[k] <= 1'b0;
            else partition_rst_n[k] <= partition_mid_n[k];
        end
    end

endmodule
