// Reset synchronizers of both clocks and the per-partition reset registers.
//
// Minimum reset lengths. Both resets must stay low for at least one axil_clk cycle (1.702 ns,
// two clk cycles), so that the pulse spans a rising edge of every clock that samples it (rst_n is
// synchronized on clk and on axil_clk). The synchronizers assert at once and then hold their
// domain for two more edges after release: the core sees at least two clk edges of reset; each
// partition sees those and three more, since its three registers assert with the core and release
// three cycles after it; and the AXI4-Lite slave sees at least two axil_clk edges. The slave drops
// a request in flight at the first of those edges, and after axil_rst_n its request stays low for
// at least three axil_clk cycles, so the bridge on clk always sees a request withdrawn before a
// new one rises.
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

    fm_reset_sync u_core_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // one copy of the core reset for each ingress port's tready register, placed beside that port
    // in the notch channel, so that the tready path stays short
    for (genvar k = 0; k < 4; k++) begin : g_port_sync
        fm_reset_sync u_port_sync (
            .clk       (clk),
            .rst_in_n  (rst_n),
            .test_mode (test_mode),
            .rst_out_n (port_rst_n[k])
        );
    end

    fm_reset_sync u_axil_sync (
        .clk       (axil_clk),
        .rst_in_n  (axil_rst_n),
        .test_mode (test_mode),
        .rst_out_n (axil_slave_rst_n)
    );

    // rst_n as the AXI4-Lite slave sees it
    fm_reset_sync u_axil_core_sync (
        .clk       (axil_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (axil_core_rst_n)
    );

    // Three registers per partition, which the floorplan spreads along the way from the
    // synchronizer to the partition's rst_n pin. The arm's tip is too far for one register. Each
    // register is cleared at once by the one before it, so a partition enters reset with the core,
    // and leaves it three clk edges after the core.
    logic [3:0] partition_near_n;
    logic [3:0] partition_mid_n;

    for (genvar k = 0; k < 4; k++) begin : g_partition
        always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) partition_near_n[k] <= 1'b0;
            else partition_near_n[k] <= 1'b1;
        end

        always_ff @(posedge clk or negedge partition_near_n[k]) begin
            if (!partition_near_n[k]) partition_mid_n[k] <= 1'b0;
            else partition_mid_n[k] <= 1'b1;
        end

        always_ff @(posedge clk or negedge partition_mid_n[k]) begin
            if (!partition_mid_n[k]) partition_rst_n[k] <= 1'b0;
            else partition_rst_n[k] <= 1'b1;
        end
    end

endmodule
