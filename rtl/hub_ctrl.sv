// Job control on clk_core. It takes commands from the register domain into a
// two-entry queue, hands the oldest job whose input is still due to the loader
// and the oldest job to the execution units, and reports done and error counts
// back through a free-running status mailbox. Entry 0 of the queue is always
// the job at the head, so exec_job comes straight from its flops.
module hub_ctrl
    import hub_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic        command_request,
    input  job_t        command_payload,
    output logic        command_acknowledge,
    output logic        core_ready,
    output logic [1:0]  queue_free_code,

    output logic        status_request,
    output logic [31:0] status_payload,
    input  logic        status_acknowledge,

    input  logic        protocol_error,
    input  logic        map_saturated,

    output logic        load_valid,
    output job_t        load_job,
    output logic        load_start,
    input  logic        load_done,

    output logic        exec_valid,
    output job_t        exec_job,
    output logic        exec_start,
    input  logic        exec_done
);

    // register to core synchronizers
    logic request_sync;
    logic status_acknowledge_sync;

    hub_sync #(
        .WIDTH (2)
    ) u_sync (
        .clk      (clk),
        .async_in ({command_request, status_acknowledge}),
        .sync_out ({request_sync, status_acknowledge_sync})
    );

    // ready flag
    // We hold the flag low for 31 cycles after a reset even when the request is
    // already low. A shorter pulse can fall between two clk_reg edges, and the
    // register domain could accept a command on its stale view of the flag
    // that we would then take after the reset.
    logic [4:0] ready_delay_q;
    logic       core_ready_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_delay_q <= '0;
            core_ready_q  <= 1'b0;
        end else begin
            if (ready_delay_q != 5'd31) begin
                ready_delay_q <= ready_delay_q + 5'd1;
            end
            if (ready_delay_q == 5'd31 && !request_sync) begin
                core_ready_q <= 1'b1;
            end
        end
    end

    assign core_ready = core_ready_q;

    // queue state
    job_t [1:0] entry_job_q;
    logic [1:0] entry_valid_q;
    logic [1:0] entry_loaded_q;

    logic       command_acknowledge_q;
    logic       exec_valid_q;
    logic       load_valid_q;
    logic       pop;
    logic       capture;
    logic       loaded_mark;
    logic       load_index;
    logic [1:0] shifted_valid;
    logic [1:0] shifted_loaded;
    logic [1:0] loaded_now;
    logic [1:0] valid_next;
    logic       capture_index;

    assign pop     = exec_done && exec_valid_q;
    assign capture = core_ready_q && request_sync && !command_acknowledge_q && !entry_valid_q[1];

    // The loader works on the first entry whose input is still due.
    assign load_index  = entry_loaded_q[0];
    assign loaded_mark = load_done && load_valid_q;

    always_comb begin
        loaded_now = entry_loaded_q;
        if (loaded_mark) begin
            loaded_now[load_index] = 1'b1;
        end
    end

    assign shifted_valid  = pop ? {1'b0, entry_valid_q[1]} : entry_valid_q;
    assign shifted_loaded = pop ? {1'b0, loaded_now[1]} : loaded_now;
    assign capture_index  = shifted_valid[0];

    always_comb begin
        valid_next = shifted_valid;
        if (capture) begin
            valid_next[capture_index] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid_q  <= '0;
            entry_loaded_q <= '0;
        end else begin
            entry_valid_q  <= valid_next;
            entry_loaded_q <= shifted_loaded;
        end
    end

    always_ff @(posedge clk) begin
        if (capture && !capture_index) begin
            entry_job_q[0] <= command_payload;
        end else if (pop) begin
            entry_job_q[0] <= entry_job_q[1];
        end
        if (capture && capture_index) begin
            entry_job_q[1] <= command_payload;
        end
    end

    // command acknowledge and credits
    logic [1:0] queue_free_code_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            command_acknowledge_q <= 1'b0;
            queue_free_code_q     <= 2'b11;
        end else begin
            command_acknowledge_q <= capture || (command_acknowledge_q && request_sync);
            case (valid_next)
                2'b00:   queue_free_code_q <= 2'b11;
                2'b01:   queue_free_code_q <= 2'b01;
                default: queue_free_code_q <= 2'b00;
            endcase
        end
    end

    assign command_acknowledge = command_acknowledge_q;
    assign queue_free_code     = queue_free_code_q;

    // execution pointer
    // exec_valid drops for one cycle at every pop, so the units see a gap
    // between two jobs and exec_job never changes while exec_valid is high.
    logic exec_start_q;

    assign exec_valid = exec_valid_q;
    assign exec_start = exec_start_q;
    assign exec_job   = entry_job_q[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            exec_valid_q <= 1'b0;
            exec_start_q <= 1'b0;
        end else begin
            exec_start_q <= !exec_valid_q && entry_valid_q[0];
            if (pop) begin
                exec_valid_q <= 1'b0;
            end else if (entry_valid_q[0]) begin
                exec_valid_q <= 1'b1;
            end
        end
    end

    // load pointer
    logic load_pending;
    logic load_start_q;
    job_t load_job_q;

    assign load_pending = entry_valid_q[load_index] && !entry_loaded_q[load_index];

    always_ff @(posedge clk) begin
        if (reset) begin
            load_valid_q <= 1'b0;
            load_start_q <= 1'b0;
        end else begin
            load_start_q <= !load_valid_q && load_pending;
            if (loaded_mark) begin
                load_valid_q <= 1'b0;
            end else if (load_pending) begin
                load_valid_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!load_valid_q) begin
            load_job_q <= entry_job_q[load_index];
        end
    end

    assign load_valid = load_valid_q;
    assign load_start = load_start_q;
    assign load_job   = load_job_q;

    // status counters
    logic [15:0] done_count_q;
    logic [7:0]  error_count_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            done_count_q  <= '0;
            error_count_q <= '0;
        end else begin
            if (pop) begin
                done_count_q <= done_count_q + 16'd1;
            end
            if (protocol_error) begin
                error_count_q <= error_count_q + 8'd1;
            end
        end
    end

    // status mailbox
    // The snapshot loads in one cycle of each handshake round. A saturation
    // event waits in saturate_pending_q until that cycle, so every event goes
    // into exactly one snapshot.
    logic        status_request_q;
    logic        snapshot_load;
    logic        saturate_pending_q;
    logic [25:0] status_snapshot_q;

    assign snapshot_load = !status_request_q && !status_acknowledge_sync;

    always_ff @(posedge clk) begin
        if (reset) begin
            status_request_q <= 1'b0;
        end else begin
            status_request_q <= !status_acknowledge_sync;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            saturate_pending_q <= 1'b0;
        end else begin
            saturate_pending_q <= (saturate_pending_q | map_saturated) & !snapshot_load;
        end
    end

    always_ff @(posedge clk) begin
        if (snapshot_load) begin
            status_snapshot_q <= {saturate_pending_q | map_saturated, entry_valid_q[0], error_count_q, done_count_q};
        end
    end

    assign status_request = status_request_q;
    assign status_payload = {6'd0, status_snapshot_q};

endmodule
