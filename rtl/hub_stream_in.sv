// Window loader. Beats from the fetch DMA are registered at the pins and wait
// in a two-entry skid buffer, and a sequencer follows the packet order of the
// job at the load pointer by counting beats. Search beats become window bank
// writes and block buffer fills, and propagate and decide beats go to their
// units through output registers.
module hub_stream_in
    import hub_pkg::*;
(
    input  logic              clk,
    input  logic              reset,
    input  logic              ready_reset,

    input  logic [127:0]      s_axis_tdata,
    input  logic [2:0]        s_axis_tdest,
    input  logic              s_axis_tlast,
    input  logic              s_axis_tvalid,
    output logic              s_axis_tready,

    input  logic              load_valid,
    // only the kind, ref_count and geometry of the job are used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  job_t              load_job,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic              load_start,
    output logic              load_done,
    output logic              protocol_error,

    output logic              window_write_valid,
    output logic [1:0]        window_write_bank,
    output logic [7:0]        window_write_address,
    output logic [127:0]      window_write_data,
    input  logic [3:0]        window_bank_busy,
    output logic [1:0][7:0]   columns_loaded,
    output logic [1:0][1:0]   half_rotation,
    input  logic              search_half,
    input  logic [6:0]        search_pairs_done,
    input  logic              search_row_active,

    output logic [1:0]        block_valid,
    output logic [1:0][511:0] block_pixels,
    input  logic [1:0]        block_release,

    output logic              source_valid,
    output logic [1:0][63:0]  source_record,
    output logic [1:0][23:0]  source_propagate,
    input  logic              source_ready,

    output logic              reference_valid,
    output logic [47:0]       reference_data,
    input  logic              reference_ready,

    output logic              decide_valid,
    output logic [47:0]       decide_data,
    input  logic              decide_ready
);

    typedef struct packed {
        logic [127:0] data;
        logic [2:0]   dest;
        logic         last;
    } beat_t;

    logic job_begin;

    assign job_begin = load_start & load_valid;

    // pin registers
    beat_t pin_q;
    logic  pin_valid_q;
    logic  pin_ready_q;
    logic  ready_q;
    logic  pin_beat;

    always_ff @(posedge clk) begin
        pin_q.data <= s_axis_tdata;
        pin_q.dest <= s_axis_tdest;
        pin_q.last <= s_axis_tlast;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pin_valid_q <= 1'b0;
            pin_ready_q <= 1'b0;
        end else begin
            pin_valid_q <= s_axis_tvalid;
            pin_ready_q <= ready_q;
        end
    end

    // The handshake is resolved behind the pin flops. tready alone passes a gate: the
    // synchronized reset drops it in the cycle before the reset clears the pin registers,
    // so no beat is taken at that edge and then lost. The gate takes the synchronizer's
    // second stage rather than the reset, which test_mode switches to the pin, so that no
    // input reaches tready through gates alone.
    assign pin_beat = pin_valid_q & pin_ready_q;
    assign s_axis_tready = ready_q & ~ready_reset;

    // skid buffer
    beat_t [1:0] skid_q;
    logic  [1:0] skid_valid_q;
    beat_t       head;
    logic        head_valid;
    logic        pop;
    logic [1:0]  held;

    assign head = skid_valid_q[0] ? skid_q[0] : pin_q;
    assign head_valid = skid_valid_q[0] | pin_beat;
    assign held = 2'(skid_valid_q[0]) + 2'(skid_valid_q[1]) + 2'(pin_beat) - 2'(pop);

    // pop arrives late, so it is the last select in front of each entry
    beat_t second;

    assign second = skid_valid_q[1] ? skid_q[1] : pin_q;

    always_ff @(posedge clk) begin
        skid_q[0] <= pop ? second : head;
        skid_q[1] <= pop ? pin_q : second;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid_q <= '0;
        end else begin
            skid_valid_q <= {held[1], held != 2'd0};
        end
    end

    // job size
    logic [6:0]  half_width;
    logic [8:0]  window_count_q;
    logic [12:0] row_beats_q;
    logic [1:0]  start_delay_q;

    assign half_width = load_job.width[7:1];

    always_ff @(posedge clk) begin
        window_count_q <= 9'(load_job.ref_count) * (9'(half_width) + 9'd2);
        if (load_job.kind == KIND_SEARCH) begin
            row_beats_q <= {10'(3 * window_count_q) + 10'(half_width), 3'b000};
        end else if (load_job.kind == KIND_PROPAGATE) begin
            row_beats_q <= 13'(3 * half_width);
        end else begin
            row_beats_q <= 13'(half_width);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            start_delay_q <= '0;
        end else begin
            start_delay_q <= {start_delay_q[0], job_begin};
        end
    end

    // Beats still owed by the job, as rows_left x row_beats + beats_left. A
    // dropped beat is owed again. Counting stops tready at the job's last
    // beat, so no beat of a job that is not yet at the load pointer is taken.
    logic [12:0] beats_left_q;
    logic [6:0]  rows_left_q;
    logic [12:0] beats_left_next;
    logic [6:0]  rows_left_next;
    logic        drop;
    logic        owed;
    logic        ready_next;

    always_comb begin
        beats_left_next = beats_left_q;
        rows_left_next = rows_left_q;
        if (start_delay_q[1]) begin
            beats_left_next = row_beats_q;
            rows_left_next = 7'(load_job.height - 8'd1);
        end else if (pin_beat && !drop) begin
            if (beats_left_q == 13'd1 && rows_left_q != 7'd0) begin
                beats_left_next = row_beats_q;
                rows_left_next = rows_left_q - 7'd1;
            end else begin
                beats_left_next = beats_left_q - 13'd1;
            end
        end else if (drop && !pin_beat) begin
            beats_left_next = beats_left_q + 13'd1;
        end
    end

    // While tready is high one more beat may be on its way to the pin
    // register, so it must be owed too.
    always_comb begin
        if (ready_q) begin
            owed = rows_left_next != 7'd0 || beats_left_next > 13'd1;
        end else begin
            owed = beats_left_next != 13'd0;
        end
    end

    assign ready_next = owed && (held == 2'd0 || (held == 2'd1 && !ready_q));

    always_ff @(posedge clk) begin
        if (reset) begin
            beats_left_q <= '0;
            rows_left_q <= '0;
            ready_q <= 1'b0;
        end else begin
            beats_left_q <= beats_left_next;
            rows_left_q <= rows_left_next;
            ready_q <= ready_next;
        end
    end

    // search state seen one cycle late
    logic       search_half_q;
    logic       search_active_q;
    logic [6:0] search_pairs_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            search_half_q <= 1'b0;
            search_active_q <= 1'b0;
            search_pairs_q <= '0;
        end else begin
            search_half_q <= search_half;
            search_active_q <= search_row_active;
            search_pairs_q <= search_pairs_done;
        end
    end

    // packet sequencer
    logic       active_q;
    logic [2:0] expect_q;
    logic       has_refs_q;
    logic [1:0] last_index_q;
    logic [1:0] rotation_step_q;
    logic [6:0] column_last_q;
    logic [6:0] row_last_q;
    logic [6:0] row_q;
    logic [6:0] column_q;
    logic [1:0] list_index_q;
    logic [4:0] beat_q;
    logic       second_block_q;
    logic       first_map_q;

    logic       head_expected;
    logic       packet_last;
    logic       row_end;
    logic       window_clear;
    logic [1:0] window_bank;
    logic       current_go;
    logic       cost_go;
    logic       entry_go;
    logic       entry_free;
    logic       consume;
    logic       row_half_q;
    logic       fill_slot_q;
    logic [1:0] block_valid_q;
    logic       source_valid_q;
    logic       reference_valid_q;
    logic       decide_valid_q;
    logic [1:0][1:0] half_rotation_q;
    logic [1:0][7:0] columns_loaded_q;
    logic       head_match;

    assign head_match = skid_valid_q[0] ? skid_q[0].dest == expect_q : pin_q.dest == expect_q;
    assign head_expected = active_q && head_valid && head_match;
    assign drop = active_q && head_valid && !head_match;

    always_comb begin
        case (expect_q)
            TDEST_WINDOW:     packet_last = beat_q == 5'd23;
            TDEST_CURRENT:    packet_last = beat_q[1:0] == 2'd3;
            TDEST_COST:       packet_last = 1'b1;
            TDEST_SOURCE_MAP: packet_last = 1'b1;
            default:          packet_last = column_q == column_last_q;
        endcase
    end

    assign row_end = column_q == column_last_q
                   && (expect_q == TDEST_SOURCE_MAP
                       || expect_q == TDEST_DECIDE_MAP
                       || (expect_q == TDEST_CURRENT && second_block_q && packet_last));

    // Column c >= 3 overwrites column c - 4 of the same row, whose last reader
    // is pair c - 3. The search state is a cycle old, which is safe because a
    // pair once issued stays issued.
    assign window_clear = column_q < 7'd4
                        || (search_active_q
                            && search_half_q == row_half_q
                            && 8'(search_pairs_q) + 8'd3 >= 8'(column_q));

    // column_q holds c + 1
    assign window_bank = column_q[1:0] + half_rotation_q[row_half_q] + 2'd3;

    assign window_write_valid = head_expected
                              && expect_q == TDEST_WINDOW
                              && window_clear
                              && !window_bank_busy[window_bank];

    assign current_go = head_expected && expect_q == TDEST_CURRENT && !block_valid_q[fill_slot_q];

    assign cost_go = head_expected && expect_q == TDEST_COST && (!source_valid_q || source_ready);

    assign entry_free = !(source_valid_q || reference_valid_q || decide_valid_q)
                      || (source_valid_q && source_ready)
                      || (reference_valid_q && reference_ready)
                      || (decide_valid_q && decide_ready);

    assign entry_go = head_expected
                    && (expect_q == TDEST_SOURCE_MAP
                        || expect_q == TDEST_REFERENCE_MAP
                        || expect_q == TDEST_DECIDE_MAP)
                    && entry_free;

    assign consume = window_write_valid | current_go | cost_go | entry_go;
    assign pop = drop | consume;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_q <= 1'b0;
            expect_q <= TDEST_CURRENT;
            has_refs_q <= 1'b0;
            last_index_q <= '0;
            rotation_step_q <= '0;
            column_last_q <= '0;
            row_last_q <= '0;
            row_q <= '0;
            column_q <= '0;
            list_index_q <= '0;
            beat_q <= '0;
            second_block_q <= 1'b0;
            first_map_q <= 1'b0;
        end else if (job_begin) begin
            active_q <= 1'b1;
            has_refs_q <= load_job.kind == KIND_SEARCH && load_job.ref_count != 3'd0;
            last_index_q <= 2'(load_job.ref_count - 3'd1);
            rotation_step_q <= half_width[1:0] + 2'd1;
            row_last_q <= 7'(load_job.height - 8'd1);
            row_q <= '0;
            list_index_q <= '0;
            beat_q <= '0;
            second_block_q <= 1'b0;
            first_map_q <= 1'b1;
            if (load_job.kind == KIND_SEARCH) begin
                column_last_q <= half_width + 7'd1;
                if (load_job.ref_count != 3'd0) begin
                    expect_q <= TDEST_WINDOW;
                    column_q <= 7'd0;
                end else begin
                    expect_q <= TDEST_CURRENT;
                    column_q <= 7'd2;
                end
            end else if (load_job.kind == KIND_PROPAGATE) begin
                column_last_q <= half_width - 7'd1;
                expect_q <= TDEST_REFERENCE_MAP;
                column_q <= '0;
            end else begin
                column_last_q <= half_width - 7'd1;
                expect_q <= TDEST_DECIDE_MAP;
                column_q <= '0;
            end
        end else if (consume) begin
            case (expect_q)
                TDEST_WINDOW: begin
                    if (!packet_last) begin
                        beat_q <= beat_q + 5'd1;
                    end else begin
                        beat_q <= '0;
                        if (list_index_q != last_index_q) begin
                            list_index_q <= list_index_q + 2'd1;
                        end else begin
                            list_index_q <= '0;
                            if (column_q < 7'd2) begin
                                column_q <= column_q + 7'd1;
                            end else begin
                                expect_q <= TDEST_CURRENT;
                            end
                        end
                    end
                end

                TDEST_CURRENT: begin
                    if (!packet_last) begin
                        beat_q <= beat_q + 5'd1;
                    end else begin
                        beat_q <= '0;
                        second_block_q <= !second_block_q;
                        if (second_block_q) begin
                            expect_q <= has_refs_q ? TDEST_WINDOW : TDEST_CURRENT;
                            if (column_q != column_last_q) begin
                                column_q <= column_q + 7'd1;
                            end else if (row_q != row_last_q) begin
                                row_q <= row_q + 7'd1;
                                column_q <= has_refs_q ? 7'd0 : 7'd2;
                            end else begin
                                active_q <= 1'b0;
                            end
                        end
                    end
                end

                TDEST_REFERENCE_MAP: begin
                    if (!packet_last) begin
                        column_q <= column_q + 7'd1;
                    end else begin
                        column_q <= '0;
                        first_map_q <= 1'b0;
                        // map rows 0 and 1 come back to back
                        if (!first_map_q || row_last_q == 7'd0) begin
                            expect_q <= TDEST_COST;
                        end
                    end
                end

                TDEST_COST: begin
                    expect_q <= TDEST_SOURCE_MAP;
                end

                TDEST_SOURCE_MAP: begin
                    if (!row_end) begin
                        column_q <= column_q + 7'd1;
                        expect_q <= TDEST_COST;
                    end else if (row_q != row_last_q) begin
                        column_q <= '0;
                        row_q <= row_q + 7'd1;
                        if (8'(row_q) + 8'd2 <= 8'(row_last_q)) begin
                            expect_q <= TDEST_REFERENCE_MAP;
                        end else begin
                            expect_q <= TDEST_COST;
                        end
                    end else begin
                        active_q <= 1'b0;
                    end
                end

                default: begin
                    if (!row_end) begin
                        column_q <= column_q + 7'd1;
                    end else if (row_q != row_last_q) begin
                        column_q <= '0;
                        row_q <= row_q + 7'd1;
                    end else begin
                        active_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Window row sequence. Each row of a job with references takes the other
    // half and moves the rotation on by width/2 + 1 of the row before.
    logic       next_half_q;
    logic [1:0] next_rotation_q;
    logic       row_entry;
    logic       column_done;

    assign row_entry = (job_begin && load_job.kind == KIND_SEARCH && load_job.ref_count != 3'd0)
                     || (consume && has_refs_q && expect_q == TDEST_CURRENT && row_end && row_q != row_last_q);

    assign column_done = window_write_valid && packet_last && list_index_q == last_index_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            next_half_q <= 1'b0;
            next_rotation_q <= '0;
            row_half_q <= 1'b0;
        end else if (row_entry) begin
            row_half_q <= next_half_q;
            next_half_q <= !next_half_q;
            if (job_begin) begin
                next_rotation_q <= next_rotation_q + half_width[1:0] + 2'd1;
            end else begin
                next_rotation_q <= next_rotation_q + rotation_step_q;
            end
        end
    end

    for (genvar half = 0; half < 2; half++) begin : gen_half
        always_ff @(posedge clk) begin
            if (reset) begin
                half_rotation_q[half] <= '0;
                columns_loaded_q[half] <= '0;
            end else if (row_entry && next_half_q == 1'(half)) begin
                half_rotation_q[half] <= next_rotation_q;
                columns_loaded_q[half] <= '0;
            end else if (column_done && row_half_q == 1'(half)) begin
                columns_loaded_q[half] <= 8'(column_q) + 8'd1;
            end
        end
    end

    // block buffer
    logic [1:0][3:0][127:0] block_q;

    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
        for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_quarter
            always_ff @(posedge clk) begin
                if (current_go && fill_slot_q == 1'(slot) && beat_q[1:0] == 2'(quarter)) begin
                    block_q[slot][quarter] <= head.data;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                block_valid_q[slot] <= 1'b0;
            end else if (current_go && packet_last && fill_slot_q == 1'(slot)) begin
                block_valid_q[slot] <= 1'b1;
            end else if (block_release[slot]) begin
                block_valid_q[slot] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_slot_q <= 1'b0;
        end else if (current_go && packet_last) begin
            fill_slot_q <= !fill_slot_q;
        end
    end

    // propagate and decide outputs. SOURCE_MAP, REFERENCE_MAP and DECIDE_MAP
    // beats share one entry register, since their units take them in stream
    // order anyway.
    logic [127:0] cost_q;
    logic [47:0]  entry_q;

    always_ff @(posedge clk) begin
        if (cost_go) begin
            cost_q <= head.data;
        end
        if (entry_go) begin
            entry_q <= {head.data[87:64], head.data[23:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            source_valid_q <= 1'b0;
            reference_valid_q <= 1'b0;
            decide_valid_q <= 1'b0;
        end else begin
            source_valid_q <= (source_valid_q && !source_ready) || (entry_go && expect_q == TDEST_SOURCE_MAP);
            reference_valid_q <= (reference_valid_q && !reference_ready) || (entry_go && expect_q == TDEST_REFERENCE_MAP);
            decide_valid_q <= (decide_valid_q && !decide_ready) || (entry_go && expect_q == TDEST_DECIDE_MAP);
        end
    end

    // job end and protocol errors
    logic load_done_q;
    logic protocol_error_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            load_done_q <= 1'b0;
            protocol_error_q <= 1'b0;
        end else begin
            load_done_q <= consume && row_end && row_q == row_last_q;
            protocol_error_q <= drop || (consume && head.last != packet_last);
        end
    end

    // outputs
    assign load_done = load_done_q;
    assign protocol_error = protocol_error_q;
    assign window_write_bank = window_bank;
    assign window_write_address = {row_half_q, list_index_q, beat_q};
    assign window_write_data = head.data;
    assign columns_loaded = columns_loaded_q;
    assign half_rotation = half_rotation_q;
    assign block_valid = block_valid_q;
    assign block_pixels[0] = block_q[0];
    assign block_pixels[1] = block_q[1];
    assign source_valid = source_valid_q;
    assign source_record[0] = cost_q[63:0];
    assign source_record[1] = cost_q[127:64];
    assign source_propagate[0] = entry_q[23:0];
    assign source_propagate[1] = entry_q[47:24];
    assign reference_valid = reference_valid_q;
    assign reference_data = entry_q;
    assign decide_valid = decide_valid_q;
    assign decide_data = entry_q;

endmodule
