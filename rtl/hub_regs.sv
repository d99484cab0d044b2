// Register file on clk_reg. It serves the four-phase register port, keeps the
// job registers and pushes a copy of them to the core over a four-phase command
// handshake. Queue credits, the core's ready flag and the status mailbox come
// back through synchronizers, and the sticky event bits drive reg_irq.
module hub_regs
    import hub_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [9:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_irq,

    output logic        command_request,
    output job_t        command_payload,
    input  logic        command_acknowledge,
    input  logic        core_ready,
    input  logic [1:0]  queue_free_code,

    input  logic        status_request,
    input  logic [31:0] status_payload,
    output logic        status_acknowledge
);

    localparam logic [9:0] ADDRESS_ID             = 10'h000;
    localparam logic [9:0] ADDRESS_STATUS         = 10'h001;
    localparam logic [9:0] ADDRESS_IRQ_STATUS     = 10'h002;
    localparam logic [9:0] ADDRESS_IRQ_ENABLE     = 10'h003;
    localparam logic [9:0] ADDRESS_LAMBDA         = 10'h004;
    localparam logic [9:0] ADDRESS_KEEP_THRESHOLD = 10'h005;
    localparam logic [9:0] ADDRESS_GEOMETRY       = 10'h006;
    localparam logic [9:0] ADDRESS_JOB            = 10'h007;
    localparam logic [9:0] ADDRESS_REF_DISTANCE   = 10'h008;
    localparam logic [9:0] ADDRESS_COMMAND        = 10'h009;

    localparam logic [31:0] ID_VALUE = 32'h4855_4C41;

    localparam int IRQ_JOB_DONE          = 0;
    localparam int IRQ_PROTOCOL_ERROR    = 1;
    localparam int IRQ_COMMAND_REFUSED   = 2;
    localparam int IRQ_COMMAND_CANCELLED = 3;
    localparam int IRQ_CORE_RESET        = 4;
    localparam int IRQ_MAP_SATURATED     = 5;

    localparam logic [1:0] REFUSE_NO_CREDIT   = 2'd1;
    localparam logic [1:0] REFUSE_NOT_READY   = 2'd2;
    localparam logic [1:0] REFUSE_INVALID_JOB = 2'd3;

    // core to register synchronizers
    logic       acknowledge_sync;
    logic       core_ready_sync;
    logic [1:0] free_code_sync;
    logic       status_request_sync;

    hub_sync #(
        .WIDTH (5)
    ) u_sync (
        .clk      (clk),
        .async_in ({command_acknowledge, core_ready, queue_free_code, status_request}),
        .sync_out ({acknowledge_sync, core_ready_sync, free_code_sync, status_request_sync})
    );

    // register port
    logic request_wait_q;
    logic reg_ack_q;
    logic command_request_q;
    logic request_new;
    logic command_write;
    logic handshake_open;
    logic serve;
    logic serve_write;
    logic serve_read;

    assign handshake_open = command_request_q || acknowledge_sync;
    assign request_new    = reg_req && !request_wait_q && !reset;
    assign command_write  = request_new && reg_we && (reg_addr == ADDRESS_COMMAND);
    assign serve          = request_new && !(command_write && handshake_open);
    assign serve_write    = serve && reg_we;
    assign serve_read     = serve && !reg_we;

    // A request stays served until the master drops reg_req, so a slow
    // master never gets a second acknowledge for one access.
    always_ff @(posedge clk) begin
        if (reset) begin
            request_wait_q <= 1'b0;
            reg_ack_q      <= 1'b0;
        end else begin
            request_wait_q <= reg_req && (request_wait_q || serve);
            reg_ack_q      <= serve;
        end
    end

    assign reg_ack = reg_ack_q;

    // job registers
    logic [7:0]  lambda_q;
    logic [7:0]  threshold_q;
    logic [7:0]  width_q;
    logic [7:0]  height_q;
    logic [1:0]  kind_q;
    logic [3:0]  slot_q;
    logic [2:0]  ref_count_q;
    logic [1:0]  ref_index_q;
    logic [15:0] distances_q;
    logic [5:0]  irq_enable_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            lambda_q     <= '0;
            threshold_q  <= '0;
            width_q      <= '0;
            height_q     <= '0;
            kind_q       <= '0;
            slot_q       <= '0;
            ref_count_q  <= '0;
            ref_index_q  <= '0;
            distances_q  <= '0;
            irq_enable_q <= '0;
        end else if (serve_write) begin
            case (reg_addr)
                ADDRESS_IRQ_ENABLE: begin
                    irq_enable_q <= reg_wdata[5:0];
                end
                ADDRESS_LAMBDA: begin
                    lambda_q <= reg_wdata[7:0];
                end
                ADDRESS_KEEP_THRESHOLD: begin
                    threshold_q <= reg_wdata[7:0];
                end
                ADDRESS_GEOMETRY: begin
                    width_q  <= reg_wdata[7:0];
                    height_q <= reg_wdata[15:8];
                end
                ADDRESS_JOB: begin
                    kind_q      <= reg_wdata[1:0];
                    slot_q      <= reg_wdata[7:4];
                    ref_count_q <= reg_wdata[10:8];
                    ref_index_q <= reg_wdata[13:12];
                end
                ADDRESS_REF_DISTANCE: begin
                    distances_q <= reg_wdata[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    // command checks
    logic [1:0] credits_q;
    logic [1:0] free_credits;
    logic       job_invalid;
    logic       refuse_not_ready;
    logic       refuse_no_credit;
    logic       refuse_invalid;
    logic       accept;
    logic       cancel;

    // Code 10 only shows while the code passes from 00 to 11 at a core reset,
    // when commands are refused anyway, so it counts as no credit.
    assign free_credits = {free_code_sync[1] && free_code_sync[0], free_code_sync[0] && !free_code_sync[1]};

    assign job_invalid = (kind_q == 2'd3)
                      || width_q[0]
                      || (width_q == 8'd0)
                      || (width_q > 8'd128)
                      || (height_q == 8'd0)
                      || (height_q > 8'd128)
                      || ((kind_q == KIND_SEARCH) && (ref_count_q > 3'd4));

    assign refuse_not_ready = command_write && serve && !core_ready_sync;
    assign refuse_no_credit = command_write && serve && core_ready_sync && (credits_q == 2'd0);
    assign refuse_invalid   = command_write && serve && core_ready_sync && (credits_q != 2'd0) && job_invalid;
    assign accept           = command_write && serve && core_ready_sync && (credits_q != 2'd0) && !job_invalid;

    // A core reset clears the core's acknowledge and its ready flag in the
    // same cycle, so the handshake can look closed in the very cycle that
    // the not-ready flag arrives. The delayed copy keeps that case cancelled.
    logic handshake_open_q;

    always_ff @(posedge clk) begin
        handshake_open_q <= handshake_open;
    end

    assign cancel = (handshake_open || handshake_open_q) && !core_ready_sync;

    // command handshake
    job_t command_payload_q;

    // The request has no plain reset. A register reset keeps an open request
    // until the core acknowledges it, so an accepted command always reaches the
    // core, and the not-ready flag of a core reset cancels it as usual.
    always_ff @(posedge clk) begin
        command_request_q <= accept || (command_request_q && core_ready_sync && !acknowledge_sync);
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            command_payload_q.height    <= height_q;
            command_payload_q.width     <= width_q;
            command_payload_q.threshold <= threshold_q;
            command_payload_q.lambda    <= lambda_q;
            command_payload_q.distances <= distances_q;
            command_payload_q.ref_index <= ref_index_q;
            command_payload_q.ref_count <= ref_count_q;
            command_payload_q.slot      <= slot_q;
            command_payload_q.kind      <= kind_q;
        end
    end

    assign command_request = command_request_q;
    assign command_payload = command_payload_q;

    // We count down at an accept and follow the core's code again only once
    // the handshake has closed, when the code already holds that command.
    // There is no reset, since a register reset must not lose the credit of
    // a command that is still in flight.
    always_ff @(posedge clk) begin
        if (accept) begin
            credits_q <= credits_q - 2'd1;
        end else if (!handshake_open) begin
            credits_q <= free_credits;
        end
    end

    // status mailbox
    logic        status_capture;
    logic        status_acknowledge_q;
    logic        status_seen_q;
    logic [15:0] done_count_q;
    logic [7:0]  error_count_q;
    logic        busy_q;

    assign status_acknowledge = status_acknowledge_q;
    assign status_capture     = status_request_sync && !status_acknowledge_q && !reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            status_acknowledge_q <= 1'b0;
            status_seen_q        <= 1'b0;
            done_count_q         <= '0;
            error_count_q        <= '0;
            busy_q               <= 1'b0;
        end else begin
            status_acknowledge_q <= status_request_sync;
            if (status_capture) begin
                status_seen_q <= 1'b1;
                done_count_q  <= status_payload[15:0];
                error_count_q <= status_payload[23:16];
                busy_q        <= status_payload[24];
            end
        end
    end

    // events
    // The first capture after a register reset only loads the counts, since
    // there is no earlier one to compare with.
    logic       core_ready_seen_q;
    logic [5:0] irq_event;
    logic [5:0] irq_clear;
    logic [5:0] irq_status_q;
    logic [1:0] refuse_reason_q;
    logic       reg_irq_q;

    assign irq_event[IRQ_JOB_DONE]          = status_capture && status_seen_q && (status_payload[15:0] != done_count_q);
    assign irq_event[IRQ_PROTOCOL_ERROR]    = status_capture && status_seen_q && (status_payload[23:16] != error_count_q);
    assign irq_event[IRQ_COMMAND_REFUSED]   = refuse_not_ready || refuse_no_credit || refuse_invalid;
    assign irq_event[IRQ_COMMAND_CANCELLED] = cancel;
    assign irq_event[IRQ_CORE_RESET]        = core_ready_seen_q && !core_ready_sync;

    assign irq_event[IRQ_MAP_SATURATED] = status_capture && status_seen_q && status_payload[25];

    assign irq_clear = (serve_write && (reg_addr == ADDRESS_IRQ_STATUS)) ? reg_wdata[5:0] : 6'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            core_ready_seen_q <= 1'b0;
            irq_status_q      <= '0;
            refuse_reason_q   <= '0;
            reg_irq_q         <= 1'b0;
        end else begin
            core_ready_seen_q <= core_ready_sync;
            irq_status_q      <= (irq_status_q & ~irq_clear) | irq_event;
            reg_irq_q         <= |(irq_status_q & irq_enable_q);
            if (refuse_not_ready) begin
                refuse_reason_q <= REFUSE_NOT_READY;
            end else if (refuse_no_credit) begin
                refuse_reason_q <= REFUSE_NO_CREDIT;
            end else if (refuse_invalid) begin
                refuse_reason_q <= REFUSE_INVALID_JOB;
            end
        end
    end

    assign reg_irq = reg_irq_q;

    // read data
    logic [31:0] status_word;
    logic [31:0] reg_rdata_q;
    logic [31:0] read_value;

    assign status_word = {done_count_q, 6'd0, refuse_reason_q, 3'd0, busy_q, !core_ready_sync, handshake_open, credits_q};

    always_comb begin
        case (reg_addr)
            ADDRESS_ID:             read_value = ID_VALUE;
            ADDRESS_STATUS:         read_value = status_word;
            ADDRESS_IRQ_STATUS:     read_value = {26'd0, irq_status_q};
            ADDRESS_IRQ_ENABLE:     read_value = {26'd0, irq_enable_q};
            ADDRESS_LAMBDA:         read_value = {24'd0, lambda_q};
            ADDRESS_KEEP_THRESHOLD: read_value = {24'd0, threshold_q};
            ADDRESS_GEOMETRY:       read_value = {16'd0, height_q, width_q};
            ADDRESS_JOB:            read_value = {18'd0, ref_index_q, 1'b0, ref_count_q, slot_q, 2'd0, kind_q};
            ADDRESS_REF_DISTANCE:   read_value = {16'd0, distances_q};
            default:                read_value = 32'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            reg_rdata_q <= '0;
        end else if (serve_read) begin
            reg_rdata_q <= read_value;
        end
    end

    assign reg_rdata = reg_rdata_q;

endmodule
