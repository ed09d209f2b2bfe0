// Reset synchronizer of the top, with its test-mode bypass as a gate of its own.
//
// In test mode the tester drives the reset pin directly, so that capture and shift see it. The
// bypass is the AND of test_mode and the pin, a net of its own in each synchronizer (dont_touch)
// that no logic is merged across:
// in mission mode test_mode holds it at 0, so the pin reaches nothing past the synchronizer.
// Merged into the logic behind it, the pin had stayed an input of gates that a constant test_mode
// does not cut off. The OR below equals the select "test_mode ? rst_in_n : synchronized_n",
// since the synchronizer is low whenever the pin is.
module fm_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic synchronized_n;

    reset_sync u_sync (
        .clk       (clk),
        .rst_in_n  (rst_in_n),
        .test_mode (1'b0),
        .rst_out_n (synchronized_n)
    );

    (* dont_touch *) logic bypass_n;

    assign bypass_n  = test_mode & rst_in_n;
    assign rst_out_n = bypass_n | synchronized_n;

endmodule
