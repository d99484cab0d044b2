// Added logic of the change in hub_ctrl, on the nets it taps
module control_delta (
    input  logic       clk,
    input  logic       reset,
    input  logic       map_saturated,
    input  logic       snapshot_load,
    input  logic       ready_set,
    input  logic       status_acknowledge_sync,
    output logic [6:0] snapshot,
    output logic       ready_set_changed
);

    logic [6:0] saturate_count_q;
    logic [6:0] snapshot_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            saturate_count_q <= '0;
        end else if (map_saturated) begin
            saturate_count_q <= saturate_count_q + 7'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (snapshot_load) begin
            snapshot_q <= saturate_count_q;
        end
    end

    assign snapshot = snapshot_q;

    // extra compare bit on the ready flag
    assign ready_set_changed = ready_set & ~status_acknowledge_sync;

endmodule
