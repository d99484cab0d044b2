// Added logic of the change in hub_regs, on the nets it taps
module register_delta (
    input  logic       clk,
    input  logic       reset,
    input  logic       status_capture,
    input  logic       status_seen_q,
    input  logic [6:0] status_payload,
    input  logic       enable_write,
    input  logic       status_write,
    input  logic       write_data,
    input  logic       irq_pending,
    input  logic       read_status,
    input  logic       read_irq_status,
    input  logic       read_irq_enable,
    input  logic       read_value_bit,
    input  logic       refuse_update,
    input  logic       refuse_pending,
    input  logic       reg_ack_q,
    output logic       irq_pending_changed,
    output logic       read_value_bit_changed,
    output logic       refuse_update_changed,
    output logic       read_load
);

    // existing nets: irq_pending is |(irq_status_q & irq_enable_q) of the
    // five old bits, read_value_bit is read_value[5] before the change
    logic [6:0] saturate_count_q;
    logic       enable_q;
    logic       status_q;
    logic       event_now;

    always_ff @(posedge clk) begin
        if (reset) begin
            saturate_count_q <= '0;
        end else if (status_capture) begin
            saturate_count_q <= status_payload;
        end
    end

    assign event_now = status_capture & status_seen_q & (status_payload != saturate_count_q);

    always_ff @(posedge clk) begin
        if (reset) begin
            enable_q <= 1'b0;
            status_q <= 1'b0;
        end else begin
            if (enable_write) begin
                enable_q <= write_data;
            end
            status_q <= (status_q & ~(status_write & write_data)) | event_now;
        end
    end

    assign irq_pending_changed    = irq_pending | (status_q & enable_q);
    assign read_value_bit_changed = read_value_bit | (read_status & status_seen_q)
                                    | (read_irq_status & status_q) | (read_irq_enable & enable_q);

    // gated enable of refuse_reason_q
    assign refuse_update_changed = refuse_update & ~refuse_pending;

    // inverted enable of reg_rdata_q
    assign read_load = ~reg_ack_q;

endmodule
