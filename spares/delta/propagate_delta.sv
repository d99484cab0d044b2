// Added logic of the change in hub_propagate, on the nets it taps
module propagate_delta (
    input  logic       clk,
    input  logic       reset,
    input  logic [1:0] accumulate_write_q,
    input  logic [1:0] even_mask_q,
    input  logic [1:0] odd_mask_q,
    input  logic [1:0] even_clamp,
    input  logic [1:0] odd_clamp,
    output logic       map_saturated
);

    // clamp selects of even_entry and odd_entry
    logic [1:0] saturated;
    logic       map_saturated_q;

    for (genvar m = 0; m < 2; m++) begin : g_map
        assign saturated[m] = accumulate_write_q[m]
                              & ((odd_mask_q[m] & odd_clamp[m]) | (even_mask_q[m] & even_clamp[m]));
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            map_saturated_q <= 1'b0;
        end else begin
            map_saturated_q <= |saturated;
        end
    end

    assign map_saturated = map_saturated_q;

endmodule
