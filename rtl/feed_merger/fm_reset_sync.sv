// Reset synchronizer of the top: two stages that clear with the pin, an output register, and the
// test-mode bypass as a gate of its own.
//
// The stages clear at once when the pin falls, at any point of a cycle. The logic behind reads
// the reset at its registers' data inputs, so a fall shortly before an edge would reach some of
// them in time and miss others. The output register moves the fall to a clock edge, so the reset
// both asserts and releases on an edge of its own clock. clear_n is the reset before that
// register, for asynchronous clear pins alone: it asserts with the pin and releases one edge
// before rst_out_n.
//
// In test mode the tester drives the reset pin directly, so that capture and shift see it. The
// bypass is the AND of test_mode and the pin, a net of its own in each synchronizer (dont_touch)
// that no logic is merged across: in mission mode test_mode holds it at 0, so the pin reaches
// nothing past the synchronizer. Merged into the logic behind it, the pin had stayed an input of
// gates that a constant test_mode does not cut off. The output register is a scan flop, which
// holds scan data in test mode, so test_mode cuts it off as well.
module fm_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n,
    output logic clear_n
);

    logic synchronized_n;
    logic registered_n;
    logic mission_n;

    reset_sync u_sync (
        .clk       (clk),
        .rst_in_n  (rst_in_n),
        .test_mode (1'b0),
        .rst_out_n (synchronized_n)
    );

    always_ff @(posedge clk) begin
        registered_n <= synchronized_n;
    end

    (* dont_touch *) logic bypass_n;

    assign bypass_n  = test_mode & rst_in_n;
    assign mission_n = !test_mode & registered_n;
    assign rst_out_n = bypass_n | mission_n;
    assign clear_n   = bypass_n | (!test_mode & synchronized_n);

endmodule
