// Propagation engine. Each source block's amount is formed by a pipelined
// multiplier and divider, split into four area parts, and added into a window
// of four reference-map rows held in two map macros, one row parity each.
// A parts queue per macro shares the macro's ports with the row loads and
// drains and stalls the arithmetic pipeline when it fills. Rows drain in
// order once no part for them can remain in flight, and only a drained slot
// takes the next row.
module hub_propagate
    import hub_pkg::*;
(
    input  logic             clk,
    input  logic             reset,
    input  logic             test_mode,

    input  logic             exec_valid,
    input  job_t             exec_job,
    input  logic             exec_start,

    input  logic             source_valid,
    input  logic [1:0][63:0] source_record,
    input  logic [1:0][23:0] source_propagate,
    output logic             source_ready,

    input  logic             reference_valid,
    input  logic [47:0]      reference_data,
    output logic             reference_ready,

    output logic             map_valid,
    output logic [63:0]      map_data,
    output logic             map_row_last,
    output logic             map_job_last,
    input  logic             map_ready,

    output logic             map_saturated
);

    localparam int QUEUE_DEPTH = 2;
    localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH) + 1;

    // one queue entry: the parts of one block for one map row
    typedef struct packed {
        logic        row_end;
        logic        slot;
        logic [5:0]  word;
        logic        odd;
        logic        even_valid;
        logic        odd_valid;
        logic [24:0] even_part;
        logic [24:0] odd_part;
    } update_t;

    // job control
    logic       start_job;
    logic       job_end;
    logic       active_q;
    logic       active_next;
    logic       advance_q;
    logic       unit_clk;
    logic [7:0] width;
    logic [7:0] height;
    logic [5:0] last_word;

    assign start_job   = exec_start & exec_valid & (exec_job.kind == KIND_PROPAGATE);
    assign active_next = start_job | (active_q & ~job_end);
    assign width       = exec_job.width;
    assign height      = exec_job.height;
    assign last_word   = width[6:1] - 6'd1;

    hub_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active_q | exec_start),
        .reset       (reset),
        .test_enable (test_mode),
        .gated_clk   (unit_clk)
    );

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            active_q <= 1'b0;
        end else begin
            active_q <= active_next;
        end
    end

    // The arithmetic pipeline moves as a whole. Its clock stops on a stall, so
    // advance_q must come from this domain and never from the pipeline itself.
    logic pipeline_clk;

    hub_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (advance_q),
        .reset       (reset),
        .test_enable (test_mode),
        .gated_clk   (pipeline_clk)
    );

    // Source pairs. The loader holds a pair until it is taken, so block 0
    // enters from the port in one cycle and block 1 in the next, with ready.
    logic       second_block_q;
    logic [1:0] selected;

    assign source_ready = advance_q & second_block_q;

    for (genvar b = 0; b < 2; b++) begin : g_select
        assign selected[b] = source_record[b][42] & (source_record[b][30:29] == exec_job.ref_index);
    end

    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            second_block_q <= 1'b0;
        end else begin
            second_block_q <= source_valid & ~second_block_q;
        end
    end

    // stage A: P + I and I - E
    logic        block_valid;
    logic [63:0] block_record;
    logic [23:0] block_propagate;
    logic [13:0] block_intra;
    logic [14:0] block_cost;
    logic [8:0]  block_vector;
    logic        block_selected;
    logic [15:0] gain;
    logic        contributes;

    assign block_valid     = source_valid;
    assign block_record    = second_block_q ? source_record[1] : source_record[0];
    assign block_propagate = second_block_q ? source_propagate[1] : source_propagate[0];
    assign block_selected  = second_block_q ? selected[1] : selected[0];
    assign block_intra     = block_record[13:0];
    assign block_cost      = block_record[28:14];
    assign block_vector    = {block_record[35:31], block_record[40:37]};

    // A block that does not contribute gets a zero multiplier and an odd
    // divisor, so its amount is 0 even when I is 0.
    assign gain        = {2'b00, block_intra} - {1'b0, block_cost};
    assign contributes = block_selected & ~gain[15] & (gain[14:0] != 15'd0);

    logic        valid_a_q;
    logic [24:0] sum_a_q;
    logic [13:0] gain_a_q;
    logic [13:0] divisor_a_q;
    logic [8:0]  vector_a_q;

    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            valid_a_q <= 1'b0;
        end else begin
            valid_a_q <= block_valid;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        sum_a_q     <= {1'b0, block_propagate} + {11'd0, block_intra};
        gain_a_q    <= contributes ? gain[13:0] : 14'd0;
        divisor_a_q <= {block_intra[13:1], block_intra[0] | ~contributes};
        vector_a_q  <= block_vector;
    end

    // stage B: two 25 x 7 partial products
    logic        valid_b_q;
    logic [31:0] low_product_b_q;
    logic [31:0] high_product_b_q;
    logic [13:0] divisor_b_q;
    logic [8:0]  vector_b_q;

    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            valid_b_q <= 1'b0;
        end else begin
            valid_b_q <= valid_a_q;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        low_product_b_q  <= sum_a_q * gain_a_q[6:0];
        high_product_b_q <= sum_a_q * gain_a_q[13:7];
        divisor_b_q      <= divisor_a_q;
        vector_b_q       <= vector_a_q;
    end

    // stage C: (P + I) x max(I - E, 0)
    logic        valid_c_q;
    logic [38:0] product_c_q;
    logic [13:0] divisor_c_q;
    logic [8:0]  vector_c_q;

    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            valid_c_q <= 1'b0;
        end else begin
            valid_c_q <= valid_b_q;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        product_c_q <= {7'd0, low_product_b_q} + {high_product_b_q, 7'd0};
        divisor_c_q <= divisor_b_q;
        vector_c_q  <= vector_b_q;
    end

    // amount
    logic        amount_valid;
    logic [24:0] amount;
    logic [8:0]  amount_vector;

    hub_divider #(
        .TAG_BITS (9)
    ) u_divider (
        .clk          (clk),
        .reset        (reset),
        .test_mode    (test_mode),
        .stall        (~advance_q),
        .in_valid     (valid_c_q),
        .in_dividend  (product_c_q),
        .in_divisor   (divisor_c_q),
        .in_tag       (vector_c_q),
        .out_valid    (amount_valid),
        .out_quotient (amount),
        .out_tag      (amount_vector)
    );

    // parts
    logic [4:0]       vector_x;
    logic [3:0]       vector_y;
    logic [3:0][24:0] part;

    assign vector_x = amount_vector[8:4];
    assign vector_y = amount_vector[3:0];

    hub_weight u_weight (
        .clk        (clk),
        .reset      (reset),
        .test_mode  (test_mode),
        .stall      (~advance_q),
        .amount     (amount),
        .fraction_x (vector_x[2:0]),
        .fraction_y (vector_y[2:0]),
        .part       (part)
    );

    // targets, alongside the first weight stage
    logic [6:0] column_q;
    logic [6:0] row_q;
    logic       column_last;
    logic [8:0] target_x;
    logic [8:0] target_x_next;
    logic [1:0] target_y;
    logic       left_inside;
    logic       right_inside;
    logic       upper_inside;
    logic       lower_inside;
    logic       amount_nonzero;
    logic [3:0] part_inside;

    assign column_last    = ({1'b0, column_q} == width - 8'd1);
    assign target_x       = {2'b00, column_q} + {{7{vector_x[4]}}, vector_x[4:3]};
    assign target_x_next  = target_x + 9'd1;
    assign target_y       = row_q[1:0] - {1'b0, vector_y[3]};
    assign left_inside    = ~target_x[8] & (target_x[7:0] < width);
    assign right_inside   = ~target_x_next[8] & (target_x_next[7:0] < width);
    assign upper_inside   = ~(vector_y[3] & (row_q == 7'd0));
    assign lower_inside   = vector_y[3] | ({1'b0, row_q} != height - 8'd1);
    assign amount_nonzero = (amount != 25'd0);

    // zero weights: fx = 0 empties the right column, fy = 0 the lower row
    assign part_inside[0] = amount_nonzero & upper_inside & left_inside;
    assign part_inside[1] = amount_nonzero & upper_inside & right_inside & (vector_x[2:0] != 3'd0);
    assign part_inside[2] = amount_nonzero & lower_inside & left_inside & (vector_y[2:0] != 3'd0);
    assign part_inside[3] = amount_nonzero & lower_inside & right_inside & (vector_x[2:0] != 3'd0)
                            & (vector_y[2:0] != 3'd0);

    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            column_q <= 7'd0;
            row_q    <= 7'd0;
        end else if (amount_valid) begin
            if (column_last) begin
                column_q <= 7'd0;
                row_q    <= ({1'b0, row_q} == height - 8'd1) ? 7'd0 : row_q + 7'd1;
            end else begin
                column_q <= column_q + 7'd1;
            end
        end
    end

    logic       valid_w1_q;
    logic       row_end_w1_q;
    logic [5:0] word_w1_q;
    logic       odd_w1_q;
    logic [1:0] row_w1_q;
    logic [3:0] part_inside_w1_q;

    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            valid_w1_q <= 1'b0;
        end else begin
            valid_w1_q <= amount_valid;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        row_end_w1_q     <= column_last;
        word_w1_q        <= target_x[6:1];
        odd_w1_q         <= target_x[0];
        row_w1_q         <= target_y;
        part_inside_w1_q <= part_inside;
    end

    logic       valid_w2_q;
    logic       row_end_w2_q;
    logic [5:0] word_w2_q;
    logic       odd_w2_q;
    logic [1:0] row_w2_q;
    logic [3:0] part_inside_w2_q;

    always_ff @(posedge pipeline_clk) begin
        if (reset) begin
            valid_w2_q <= 1'b0;
        end else begin
            valid_w2_q <= valid_w1_q;
        end
    end

    always_ff @(posedge pipeline_clk) begin
        row_end_w2_q     <= row_end_w1_q;
        word_w2_q        <= word_w1_q;
        odd_w2_q         <= odd_w1_q;
        row_w2_q         <= row_w1_q;
        part_inside_w2_q <= part_inside_w1_q;
    end

    // Row ty goes to macro ty mod 2 and row ty + 1 to the other. For an odd
    // left column the left part lands in the odd entry of word tx / 2 and the
    // right part in the even entry of the next word.
    logic       lower_slot;
    update_t    upper_update;
    update_t    lower_update;
    update_t    [1:0] route;
    logic [1:0] push;

    assign lower_slot = row_w2_q[1] ^ row_w2_q[0];

    always_comb begin
        upper_update.row_end    = row_end_w2_q;
        upper_update.slot       = row_w2_q[1];
        upper_update.word       = word_w2_q;
        upper_update.odd        = odd_w2_q;
        upper_update.even_valid = odd_w2_q ? part_inside_w2_q[1] : part_inside_w2_q[0];
        upper_update.odd_valid  = odd_w2_q ? part_inside_w2_q[0] : part_inside_w2_q[1];
        upper_update.even_part  = odd_w2_q ? part[1] : part[0];
        upper_update.odd_part   = odd_w2_q ? part[0] : part[1];

        lower_update.row_end    = row_end_w2_q;
        lower_update.slot       = lower_slot;
        lower_update.word       = word_w2_q;
        lower_update.odd        = odd_w2_q;
        lower_update.even_valid = odd_w2_q ? part_inside_w2_q[3] : part_inside_w2_q[2];
        lower_update.odd_valid  = odd_w2_q ? part_inside_w2_q[2] : part_inside_w2_q[3];
        lower_update.even_part  = odd_w2_q ? part[3] : part[2];
        lower_update.odd_part   = odd_w2_q ? part[2] : part[3];
    end

    // A row's last block always reaches both queues, with no parts if need
    // be, so that each queue can count the source rows that it has finished.
    for (genvar m = 0; m < 2; m++) begin : g_route
        assign route[m] = (row_w2_q[0] == 1'(m)) ? upper_update : lower_update;
        assign push[m]  = advance_q & valid_w2_q
                          & (route[m].even_valid | route[m].odd_valid | route[m].row_end);
    end

    // row loads
    logic [7:0] load_row_q;
    logic [5:0] load_word_q;
    logic       load_open_q;
    logic       load_pending_q;
    logic       load_macro_q;
    logic [6:0] load_address_q;
    logic [47:0] load_data_q;
    logic [1:0] load_write;
    logic [1:0] load_blocks;
    logic [1:0] accumulate_write_q;
    logic [7:0] drain_row_q;
    logic       reference_fire;

    // A pending load beat holds off new updates on its macro, so it is
    // written within a cycle. That keeps every load well ahead of the first
    // part for its row, which is at least a pipeline length behind it.
    for (genvar m = 0; m < 2; m++) begin : g_load
        assign load_write[m]  = load_pending_q & (load_macro_q == 1'(m)) & ~accumulate_write_q[m];
        assign load_blocks[m] = load_pending_q & (load_macro_q == 1'(m));
    end

    // A slot takes its next row only after the row four above has drained.
    assign reference_ready = load_open_q
                             & ({1'b0, load_row_q} < {1'b0, drain_row_q} + 9'd4)
                             & (~load_pending_q | (|load_write));
    assign reference_fire  = reference_valid & reference_ready;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            load_open_q <= 1'b0;
        end else if (start_job) begin
            load_open_q <= 1'b1;
        end else if (reference_fire & (load_word_q == last_word) & (load_row_q == height - 8'd1)) begin
            load_open_q <= 1'b0;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            load_pending_q <= 1'b0;
        end else if (reference_fire) begin
            load_pending_q <= 1'b1;
        end else if (|load_write) begin
            load_pending_q <= 1'b0;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset | start_job) begin
            load_row_q  <= 8'd0;
            load_word_q <= 6'd0;
        end else if (reference_fire) begin
            if (load_word_q == last_word) begin
                load_word_q <= 6'd0;
                load_row_q  <= load_row_q + 8'd1;
            end else begin
                load_word_q <= load_word_q + 6'd1;
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reference_fire) begin
            load_macro_q   <= load_row_q[0];
            load_address_q <= {load_row_q[1], load_word_q};
            load_data_q    <= reference_data;
        end
    end

    // row drains
    logic [5:0]      drain_word_q;
    logic [1:0][7:0] rows_retired_q;
    logic [7:0]      drain_retired;
    logic            drain_ready;
    logic            drain_credit;
    logic            drain_issue;
    logic            drain_last_word;
    logic [1:0]      drain_read;
    logic [6:0]      drain_address;
    logic            drain_inflight_q;
    logic            drain_macro_q;
    logic            drain_row_last_q;
    logic            drain_job_last_q;
    logic [1:0]      buffer_count;

    // Row d is final once its own macro has finished source row d + 1, or
    // every source row at the end of the job.
    assign drain_retired   = rows_retired_q[drain_row_q[0]];
    assign drain_ready     = active_q & (drain_row_q < height)
                             & (({1'b0, drain_retired} >= {1'b0, drain_row_q} + 9'd2)
                                | (drain_retired == height));
    assign drain_credit    = ({1'b0, buffer_count} + {2'b00, drain_inflight_q}) < 3'd2;
    assign drain_issue     = drain_ready & drain_credit;
    assign drain_last_word = (drain_word_q == last_word);
    assign drain_address   = {drain_row_q[1], drain_word_q};

    for (genvar m = 0; m < 2; m++) begin : g_drain
        assign drain_read[m] = drain_issue & (drain_row_q[0] == 1'(m));
    end

    always_ff @(posedge unit_clk) begin
        if (reset | start_job) begin
            drain_row_q  <= 8'd0;
            drain_word_q <= 6'd0;
        end else if (drain_issue) begin
            if (drain_last_word) begin
                drain_word_q <= 6'd0;
                drain_row_q  <= drain_row_q + 8'd1;
            end else begin
                drain_word_q <= drain_word_q + 6'd1;
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            drain_inflight_q <= 1'b0;
        end else begin
            drain_inflight_q <= drain_issue;
        end
    end

    always_ff @(posedge unit_clk) begin
        drain_macro_q    <= drain_row_q[0];
        drain_row_last_q <= drain_last_word;
        drain_job_last_q <= drain_last_word & (drain_row_q == height - 8'd1);
    end

    // map window, queues and accumulate stages
    logic [1:0][63:0] read_data;
    logic [1:0]       queue_full_next;

    for (genvar m = 0; m < 2; m++) begin : g_map
        update_t         head;
        logic [COUNT_BITS-1:0] queue_count;
        logic [COUNT_BITS-1:0] count_next;
        logic            head_valid;
        logic            needs_port;
        logic            two_step;
        logic            second_word;
        logic            last_step;
        logic            can_issue;
        logic            issue;
        logic            pop;
        logic [6:0]      issue_address;
        logic [1:0]      issue_mask;
        logic            second_q;

        hub_propagate_queue #(
            .WIDTH ($bits(update_t)),
            .DEPTH (QUEUE_DEPTH)
        ) u_queue (
            .clk       (unit_clk),
            .reset     (reset),
            .push      (push[m]),
            .push_data (route[m]),
            .pop       (pop),
            .head_data (head),
            .count     (queue_count)
        );

        // issue
        assign head_valid    = (queue_count != '0);
        assign needs_port    = head.even_valid | head.odd_valid;
        assign two_step      = head.odd & head.even_valid & head.odd_valid;
        assign second_word   = head.odd & (second_q | ~head.odd_valid);
        assign last_step     = ~two_step | second_q;
        assign can_issue     = ~drain_read[m] & ~load_blocks[m];
        assign issue         = head_valid & needs_port & can_issue;
        assign pop           = head_valid & (~needs_port | (can_issue & last_step));
        assign issue_address = {head.slot, head.word + {5'd0, second_word}};
        assign issue_mask    = head.odd ? {~second_word, second_word} : {head.odd_valid, head.even_valid};

        assign count_next         = queue_count + COUNT_BITS'(push[m]) - COUNT_BITS'(pop);
        assign queue_full_next[m] = (count_next == COUNT_BITS'(QUEUE_DEPTH));

        always_ff @(posedge unit_clk) begin
            if (reset) begin
                second_q <= 1'b0;
            end else if (issue & two_step & ~second_q) begin
                second_q <= 1'b1;
            end else if (pop) begin
                second_q <= 1'b0;
            end
        end

        // accumulate
        logic            row_end_q;
        logic            forward_hit_q;
        logic [6:0]      address_q;
        logic [1:0]      mask_q;
        logic [24:0]     even_part_q;
        logic [24:0]     odd_part_q;
        logic [47:0]     forward_word_q;
        logic [47:0]     base_word;
        logic [25:0]     even_sum;
        logic [25:0]     odd_sum;
        logic [23:0]     even_entry;
        logic [23:0]     odd_entry;
        logic [47:0]     result_word;
        logic [15:0]     read_unused;

        always_ff @(posedge unit_clk) begin
            if (reset) begin
                accumulate_write_q[m] <= 1'b0;
                row_end_q             <= 1'b0;
                forward_hit_q         <= 1'b0;
            end else begin
                accumulate_write_q[m] <= issue;
                row_end_q             <= pop & head.row_end;
                forward_hit_q         <= issue & accumulate_write_q[m] & (address_q == issue_address);
            end
        end

        always_ff @(posedge unit_clk) begin
            if (issue) begin
                address_q   <= issue_address;
                mask_q      <= issue_mask;
                even_part_q <= head.even_part;
                odd_part_q  <= head.odd_part;
            end
        end

        // The macro's read of a word written in the same cycle is undefined,
        // so an update right behind one to the same word takes the forwarded
        // word, both entries, instead of the read data.
        assign base_word   = forward_hit_q ? forward_word_q : read_data[m][47:0];
        assign read_unused = read_data[m][63:48];
        assign even_sum    = {2'b00, base_word[23:0]} + {1'b0, even_part_q};
        assign odd_sum     = {2'b00, base_word[47:24]} + {1'b0, odd_part_q};
        assign even_entry  = (even_sum[25:24] != 2'b00) ? 24'hFF_FFFF : even_sum[23:0];
        assign odd_entry   = (odd_sum[25:24] != 2'b00) ? 24'hFF_FFFF : odd_sum[23:0];
        assign result_word = {mask_q[1] ? odd_entry : base_word[47:24],
                              mask_q[0] ? even_entry : base_word[23:0]};

        always_ff @(posedge unit_clk) begin
            forward_word_q <= result_word;
        end

        always_ff @(posedge unit_clk) begin
            if (reset | start_job) begin
                rows_retired_q[m] <= 8'd0;
            end else if (row_end_q) begin
                rows_retired_q[m] <= rows_retired_q[m] + 8'd1;
            end
        end

        // macro
        logic [6:0]  read_address;
        logic [6:0]  write_address;
        logic [63:0] write_data;
        logic [63:0] write_mask;

        assign read_address  = drain_read[m] ? drain_address : issue_address;
        assign write_address = accumulate_write_q[m] ? address_q : load_address_q;
        assign write_data    = {16'd0, accumulate_write_q[m] ? result_word : load_data_q};
        assign write_mask    = accumulate_write_q[m] ? {16'd0, {24{mask_q[1]}}, {24{mask_q[0]}}}
                                                     : {16'd0, {48{1'b1}}};

        hub_sram_map u_map (
            .clk           (clk),
            .read_enable   (issue | drain_read[m]),
            .read_address  (read_address),
            .read_data     (read_data[m]),
            .write_enable  (accumulate_write_q[m] | load_write[m]),
            .write_address (write_address),
            .write_data    (write_data),
            .write_mask    (write_mask)
        );
    end

    // stall ahead of a full queue
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            advance_q <= 1'b0;
        end else begin
            advance_q <= active_next & ~(|queue_full_next);
        end
    end

    // drained words, two entries each
    logic [49:0] buffer_push_data;
    logic [49:0] buffer_head;
    logic        buffer_pop;
    logic        half_q;
    logic        output_load;
    logic        map_valid_q;
    logic [23:0] map_entry_q;
    logic        map_row_last_q;
    logic        map_job_last_q;

    assign buffer_push_data = {drain_job_last_q, drain_row_last_q,
                               drain_macro_q ? read_data[1][47:0] : read_data[0][47:0]};

    hub_propagate_queue #(
        .WIDTH (50),
        .DEPTH (2)
    ) u_drain_buffer (
        .clk       (unit_clk),
        .reset     (reset),
        .push      (drain_inflight_q),
        .push_data (buffer_push_data),
        .pop       (buffer_pop),
        .head_data (buffer_head),
        .count     (buffer_count)
    );

    // output register
    assign output_load = (buffer_count != 2'd0) & (~map_valid_q | map_ready);
    assign buffer_pop  = output_load & half_q;
    assign job_end     = map_valid_q & map_ready & map_job_last_q;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            map_valid_q <= 1'b0;
            half_q      <= 1'b0;
        end else begin
            if (output_load) begin
                map_valid_q <= 1'b1;
                half_q      <= ~half_q;
            end else if (map_ready) begin
                map_valid_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            map_row_last_q <= 1'b0;
            map_job_last_q <= 1'b0;
        end else if (output_load) begin
            map_row_last_q <= half_q & buffer_head[48];
            map_job_last_q <= half_q & buffer_head[49];
        end
    end

    always_ff @(posedge unit_clk) begin
        if (output_load) begin
            map_entry_q <= half_q ? buffer_head[47:24] : buffer_head[23:0];
        end
    end

    // saturation event
    // An entry at the ceiling counts as its beat moves. The flop runs on the
    // ungated clock, so the gate's enable keeps a stopped cycle from counting.
    logic map_saturated_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            map_saturated_q <= 1'b0;
        end else begin
            map_saturated_q <= map_valid_q & map_ready & (active_q | exec_start) & (&map_entry_q);
        end
    end

    assign map_saturated = map_saturated_q;

    assign map_valid    = map_valid_q;
    assign map_data     = {40'd0, map_entry_q};
    assign map_row_last = map_row_last_q;
    assign map_job_last = map_job_last_q;

    // record and job fields that this unit does not use
    logic unused_fields;

    assign unused_fields = ^{block_record[63:41], block_record[36], block_record[30:29],
                             exec_job.threshold, exec_job.lambda, exec_job.distances,
                             exec_job.ref_count, exec_job.slot};

endmodule
