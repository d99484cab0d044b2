// Hubnerite-LA lookahead engine. The register file runs on clk_reg and hands
// jobs to the core domain, where the loader fills the window banks, the block
// buffer and the propagation and decision inputs from the input stream. The
// search, propagation and decision units run one job at a time in queue order
// and their records leave on the output stream.
module hubnerite #(
    parameter int LANES = 16
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_reg,
    input  logic         rst_reg_n,

    input  logic [127:0] s_axis_tdata,
    input  logic [2:0]   s_axis_tdest,
    input  logic         s_axis_tlast,
    input  logic         s_axis_tvalid,
    output logic         s_axis_tready,

    output logic [63:0]  m_axis_tdata,
    output logic [1:0]   m_axis_tdest,
    output logic         m_axis_tlast,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,

    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [9:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,
    output logic         reg_irq,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

    import hub_pkg::*;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // resets
    logic core_reset;
    logic core_reset_synchronized;
    logic reg_reset;

    hub_reset_sync u_core_reset (
        .clk          (clk_core),
        .reset_n      (rst_core_n),
        .test_mode    (test_mode),
        .reset        (core_reset),
        .synchronized (core_reset_synchronized)
    );

    hub_reset_sync u_reg_reset (
        .clk          (clk_reg),
        .reset_n      (rst_reg_n),
        .test_mode    (test_mode),
        .reset        (reg_reset),
        .synchronized ()
    );

    // register domain
    logic        command_request;
    job_t        command_payload;
    logic        command_acknowledge;
    logic        core_ready;
    logic [1:0]  queue_free_code;
    logic        status_request;
    logic [31:0] status_payload;
    logic        status_acknowledge;

    hub_regs u_regs (
        .clk                 (clk_reg),
        .reset               (reg_reset),
        .reg_req             (reg_req),
        .reg_we              (reg_we),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .reg_irq             (reg_irq),
        .command_request     (command_request),
        .command_payload     (command_payload),
        .command_acknowledge (command_acknowledge),
        .core_ready          (core_ready),
        .queue_free_code     (queue_free_code),
        .status_request      (status_request),
        .status_payload      (status_payload),
        .status_acknowledge  (status_acknowledge)
    );

    // job queue
    logic load_valid;
    job_t load_job;
    logic load_start;
    logic load_done;
    logic exec_valid;
    job_t exec_job;
    logic exec_start;
    logic exec_done;
    logic protocol_error;
    logic map_saturated;

    hub_ctrl u_ctrl (
        .clk                 (clk_core),
        .reset               (core_reset),
        .command_request     (command_request),
        .command_payload     (command_payload),
        .command_acknowledge (command_acknowledge),
        .core_ready          (core_ready),
        .queue_free_code     (queue_free_code),
        .status_request      (status_request),
        .status_payload      (status_payload),
        .status_acknowledge  (status_acknowledge),
        .protocol_error      (protocol_error),
        .map_saturated       (map_saturated),
        .load_valid          (load_valid),
        .load_job            (load_job),
        .load_start          (load_start),
        .load_done           (load_done),
        .exec_valid          (exec_valid),
        .exec_job            (exec_job),
        .exec_start          (exec_start),
        .exec_done           (exec_done)
    );

    // loader
    logic              window_write_valid;
    logic [1:0]        window_write_bank;
    logic [7:0]        window_write_address;
    logic [127:0]      window_write_data;
    logic [3:0]        window_bank_busy;
    logic [1:0][7:0]   columns_loaded;
    logic [1:0][1:0]   half_rotation;
    logic              search_half;
    logic [6:0]        search_pairs_done;
    logic              search_row_active;
    logic [1:0]        block_valid;
    logic [1:0][511:0] block_pixels;
    logic [1:0]        block_release;
    logic              source_valid;
    logic [1:0][63:0]  source_record;
    logic [1:0][23:0]  source_propagate;
    logic              source_ready;
    logic              reference_valid;
    logic [47:0]       reference_data;
    logic              reference_ready;
    logic              decide_valid;
    logic [47:0]       decide_data;
    logic              decide_ready;

    hub_stream_in u_stream_in (
        .clk                  (clk_core),
        .reset                (core_reset),
        .ready_reset          (core_reset_synchronized),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tdest         (s_axis_tdest),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tready        (s_axis_tready),
        .load_valid           (load_valid),
        .load_job             (load_job),
        .load_start           (load_start),
        .load_done            (load_done),
        .protocol_error       (protocol_error),
        .window_write_valid   (window_write_valid),
        .window_write_bank    (window_write_bank),
        .window_write_address (window_write_address),
        .window_write_data    (window_write_data),
        .window_bank_busy     (window_bank_busy),
        .columns_loaded       (columns_loaded),
        .half_rotation        (half_rotation),
        .search_half          (search_half),
        .search_pairs_done    (search_pairs_done),
        .search_row_active    (search_row_active),
        .block_valid          (block_valid),
        .block_pixels         (block_pixels),
        .block_release        (block_release),
        .source_valid         (source_valid),
        .source_record        (source_record),
        .source_propagate     (source_propagate),
        .source_ready         (source_ready),
        .reference_valid      (reference_valid),
        .reference_data       (reference_data),
        .reference_ready      (reference_ready),
        .decide_valid         (decide_valid),
        .decide_data          (decide_data),
        .decide_ready         (decide_ready)
    );

    // search
    logic        record_valid;
    logic [63:0] record_data;
    logic        record_row_last;
    logic        record_job_last;
    logic        record_ready;
    logic        sums_write;
    logic [5:0]  sums_address;
    logic [63:0] sums_data;

    hub_search #(
        .LANES (LANES)
    ) u_search (
        .clk                  (clk_core),
        .reset                (core_reset),
        .test_mode            (test_mode),
        .exec_valid           (exec_valid),
        .exec_job             (exec_job),
        .exec_start           (exec_start),
        .window_write_valid   (window_write_valid),
        .window_write_bank    (window_write_bank),
        .window_write_address (window_write_address),
        .window_write_data    (window_write_data),
        .window_bank_busy     (window_bank_busy),
        .columns_loaded       (columns_loaded),
        .half_rotation        (half_rotation),
        .search_half          (search_half),
        .search_pairs_done    (search_pairs_done),
        .search_row_active    (search_row_active),
        .block_valid          (block_valid),
        .block_pixels         (block_pixels),
        .block_release        (block_release),
        .record_valid         (record_valid),
        .record_data          (record_data),
        .record_row_last      (record_row_last),
        .record_job_last      (record_job_last),
        .record_ready         (record_ready),
        .sums_write           (sums_write),
        .sums_address         (sums_address),
        .sums_data            (sums_data)
    );

    // propagation
    logic        map_valid;
    logic [63:0] map_data;
    logic        map_row_last;
    logic        map_job_last;
    logic        map_ready;

    hub_propagate u_propagate (
        .clk              (clk_core),
        .reset            (core_reset),
        .test_mode        (test_mode),
        .exec_valid       (exec_valid),
        .exec_job         (exec_job),
        .exec_start       (exec_start),
        .source_valid     (source_valid),
        .source_record    (source_record),
        .source_propagate (source_propagate),
        .source_ready     (source_ready),
        .reference_valid  (reference_valid),
        .reference_data   (reference_data),
        .reference_ready  (reference_ready),
        .map_valid        (map_valid),
        .map_data         (map_data),
        .map_row_last     (map_row_last),
        .map_job_last     (map_job_last),
        .map_ready        (map_ready),
        .map_saturated    (map_saturated)
    );

    // decision
    logic        decision_valid;
    logic [63:0] decision_data;
    logic        decision_last;
    logic        decision_ready;

    hub_decide u_decide (
        .clk            (clk_core),
        .reset          (core_reset),
        .test_mode      (test_mode),
        .exec_valid     (exec_valid),
        .exec_job       (exec_job),
        .exec_start     (exec_start),
        .decide_valid   (decide_valid),
        .decide_data    (decide_data),
        .decide_ready   (decide_ready),
        .sums_write     (sums_write),
        .sums_address   (sums_address),
        .sums_data      (sums_data),
        .decision_valid (decision_valid),
        .decision_data  (decision_data),
        .decision_last  (decision_last),
        .decision_ready (decision_ready)
    );

    // output stream
    hub_stream_out u_stream_out (
        .clk             (clk_core),
        .reset           (core_reset),
        .exec_valid      (exec_valid),
        .exec_job        (exec_job),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_row_last (record_row_last),
        .record_job_last (record_job_last),
        .record_ready    (record_ready),
        .map_valid       (map_valid),
        .map_data        (map_data),
        .map_row_last    (map_row_last),
        .map_job_last    (map_job_last),
        .map_ready       (map_ready),
        .decision_valid  (decision_valid),
        .decision_data   (decision_data),
        .decision_last   (decision_last),
        .decision_ready  (decision_ready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tdest    (m_axis_tdest),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .exec_done       (exec_done)
    );

endmodule
