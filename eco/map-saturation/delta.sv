// Logic that release 1.3 adds to release 1.2, on the nets of its final netlist
// Each port is a net that eco/map-saturation/bindings.txt names and checks. A
// port ending in _n carries the complement of its signal, as the released
// flops give only QN. irq_next and read_next_5 replace the D inputs of
// u_regs.reg_irq and u_regs.reg_rdata[5].
module map_saturation_delta (
    input  logic        clk_core,
    input  logic        clk_reg,

    // propagation engine
    input  logic        core_reset_propagate,
    input  logic [23:0] entry_n,
    input  logic        map_valid_n,
    input  logic        accept_n,
    input  logic        select_propagate_n,
    input  logic        gate_enable_n,

    // control unit
    input  logic        core_reset_control,
    input  logic        snapshot_load_n,

    // register unit
    input  logic        reg_reset_n,
    input  logic        status_capture,
    input  logic        status_seen_n,
    input  logic        enable_write_n,
    input  logic        status_write,
    input  logic        write_data_5,
    input  logic        address_is_2_n,
    input  logic        address_is_3,
    input  logic        serve_read,
    input  logic        irq_next_old,
    input  logic        read_next_5_old,
    output logic        irq_next,
    output logic        read_next_5
);

    // event at the output register
    // The flop-fed terms (the entry, valid, ready and select) form hit. The late terms, the core
    // reset and the clock gate's enable, which in the flow's constraints arrive from the
    // rst_core_n port through the test-mode bypass about 130 ps before the setup edge at SS, join
    // only at the last gates: the enable, taken in its complement at the AND3 that drives the
    // gate's inverter, at the very last one. keep holds hit and held_n, so that synthesis can't
    // pull the late terms into the tree (runs/eco-3.rst).
    logic map_saturated_q;
    (* keep *) logic hit;
    (* keep *) logic held_n;

    assign hit    = ~map_valid_n & ~accept_n & ~select_propagate_n & ~(|entry_n);
    assign held_n = ~(hit & ~core_reset_propagate);

    always_ff @(posedge clk_core) begin
        map_saturated_q <= ~(held_n | gate_enable_n);
    end

    // pending flag and mailbox payload bit 25
    logic saturate_pending_q;
    logic snapshot_saturated_q;

    always_ff @(posedge clk_core) begin
        saturate_pending_q <= ~core_reset_control & (saturate_pending_q | map_saturated_q) & snapshot_load_n;
    end

    always_ff @(posedge clk_core) begin
        if (~snapshot_load_n) begin
            snapshot_saturated_q <= saturate_pending_q | map_saturated_q;
        end
    end

    // register unit
    logic map_event;
    logic status_q;
    logic enable_q;

    assign map_event = status_capture & ~status_seen_n & snapshot_saturated_q;

    always_ff @(posedge clk_reg) begin
        if (~reg_reset_n) begin
            status_q <= 1'b0;
            enable_q <= 1'b0;
        end else begin
            status_q <= (status_q & ~(status_write & write_data_5)) | map_event;
            if (~enable_write_n) begin
                enable_q <= write_data_5;
            end
        end
    end

    assign irq_next    = irq_next_old | (reg_reset_n & status_q & enable_q);
    assign read_next_5 = read_next_5_old | (serve_read & ((~address_is_2_n & status_q) | (address_is_3 & enable_q)));

endmodule
