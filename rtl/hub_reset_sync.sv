// Reset synchronizer: asynchronous active-low pin to a synchronous active-high reset
module hub_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset,
    output logic synchronized
);

    logic [1:0] stage_q;

    always_ff @(posedge clk) begin
        stage_q[0] <= ~reset_n;
        stage_q[1] <= stage_q[0];
    end

    // In test mode the pin drives the reset directly, so scan controls it
    assign reset = test_mode ? ~reset_n : stage_q[1];

    // The second stage alone, for logic that must not see the pin through gates in test mode
    assign synchronized = stage_q[1];

endmodule
