`timescale 1ns / 1ps

// Core resets that fall while a decide job's input streams in at full rate
module hub_tb_reset_stream #(
    parameter int LANES = 16
);

    // register map
    localparam logic [9:0] ADDR_ID = 10'h000;
    localparam logic [9:0] ADDR_STATUS = 10'h001;
    localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
    localparam logic [9:0] ADDR_LAMBDA = 10'h004;
    localparam logic [9:0] ADDR_KEEP_THRESHOLD = 10'h005;
    localparam logic [9:0] ADDR_GEOMETRY = 10'h006;
    localparam logic [9:0] ADDR_JOB = 10'h007;
    localparam logic [9:0] ADDR_REF_DISTANCE = 10'h008;
    localparam logic [9:0] ADDR_COMMAND = 10'h009;
    localparam logic [31:0] ID_VALUE = 32'h4855_4C41;
    localparam logic [31:0] IRQ_ALL = 32'h3f;
    localparam int IRQ_COMMAND_REFUSED = 2;

    // jobs and input packets
    localparam int KIND_SEARCH = 0;
    localparam int KIND_DECIDE = 2;
    localparam logic [2:0] IN_CURRENT = 3'd0;
    localparam logic [2:0] IN_DECIDE_MAP = 3'd5;
    localparam int SLOT = 5;
    localparam int WIDTH = 128;
    localparam int HEIGHT = 16;
    localparam int ROW_BEATS = WIDTH / 2;

    // limits
    localparam int FULL_RATE_RUN = 16;
    localparam int POLL_LIMIT = 200;
    localparam real TIME_LIMIT_NS = 200_000.0;

    // Core resets. The pin falls the given picoseconds after the edge at
    // which the given beat of the decide job moved, and stays low for the
    // given picoseconds. The first ten offsets step across the period and
    // the rest come back near both edges. The rise lands on another offset
    // each time, never on an edge.
    localparam int RESETS = 20;
    localparam int FALL_AFTER_BEAT [RESETS] = '{40, 63, 64, 129, 200, 255, 300, 383, 448, 511,
                                                520, 575, 640, 700, 767, 800, 895, 960, 1000, 1010};
    localparam int FALL_OFFSET_PS [RESETS] = '{50, 150, 250, 350, 450, 550, 650, 750, 850, 950,
                                               5, 995, 700, 300, 900, 100, 500, 600, 200, 800};
    localparam int LOW_PS [RESETS] = '{4000, 7300, 10000, 5550, 8120, 4480, 9640, 6000, 5010, 7770,
                                       4000, 9990, 6450, 8800, 4210, 10000, 5330, 7000, 9100, 4600};

    // clocks
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;

    initial forever #0.5 clk_core = ~clk_core;

    initial begin
        #0.3;
        forever #2.5 clk_reg = ~clk_reg;
    end

    // design under test
    logic         rst_core_n = 1'b0;
    logic         rst_reg_n = 1'b0;
    logic [127:0] s_axis_tdata;
    logic [2:0]   s_axis_tdest;
    logic         s_axis_tlast;
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic [63:0]  m_axis_tdata;
    logic [1:0]   m_axis_tdest;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    logic         reg_req;
    logic         reg_we;
    logic [9:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_irq;
    logic [16:0]  scan_out;
    bit           register_checks = 1'b0;

    hubnerite #(
        .LANES (LANES)
    ) u_dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_reg       (clk_reg),
        .rst_reg_n     (rst_reg_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tdest  (s_axis_tdest),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tdest  (m_axis_tdest),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_irq       (reg_irq),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (17'h0),
        .scan_out      (scan_out)
    );

    hub_tb_fetch_dma u_fetch_dma (
        .clk_core      (clk_core),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tdest  (s_axis_tdest),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready)
    );

    hub_tb_register_master u_register_master (
        .clk_reg      (clk_reg),
        .check_enable (register_checks),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata)
    );

    // verdict
    int    failures = 0;
    string stage = "power-up";

    function automatic void fail(string reason);
        failures++;
        $display("BENCH FAIL %s", reason);
    endfunction

    function automatic void stop(string reason);
        $display("BENCH FAIL %s", reason);
        $fatal(1, "%s", reason);
    endfunction

    initial begin
        #(TIME_LIMIT_NS);
        stop($sformatf("watchdog at %0t during %s", $realtime, stage));
    end

    // s_axis beats around each core reset
    bit      armed = 1'b0;
    int      round = 0;
    int      job_beats = 0;
    int      beat_run = 0;
    int      low_edges = 0;
    int      high_edges = 0;
    int      run_before_fall = 0;
    int      beats_before_fall = 0;
    int      early_beats = 0;
    int      blocked_edges = 0;
    int      blocked_beats = 0;
    bit      offered_at_edge_3 = 1'b0;
    int      windows_checked = 0;
    realtime last_edge = 0.0;
    int      fall_phase_ps = 0;
    int      rise_phase_ps = 0;

    always @(posedge clk_core) begin
        automatic bit beat = s_axis_tvalid && s_axis_tready;
        automatic bit blocked;

        last_edge = $realtime;
        if (!rst_core_n) begin
            if (low_edges == 0) begin
                run_before_fall = beat_run;
                beats_before_fall = job_beats;
            end
            low_edges++;
        end else if (low_edges > 0) begin
            high_edges++;
        end
        blocked = low_edges >= 3 && high_edges <= 2;

        if (armed) begin
            if (low_edges inside {1, 2} && high_edges == 0 && beat)
                early_beats++;
            if (low_edges == 3 && high_edges == 0)
                offered_at_edge_3 = s_axis_tvalid;
            if (blocked) begin
                blocked_edges++;
                if (beat) begin
                    blocked_beats++;
                    fail($sformatf("reset %0d: s_axis beat moved at %0t, edge %0d after the fall%s", round,
                                   $realtime, low_edges + high_edges,
                                   high_edges > 0 ? $sformatf(" (edge %0d after the rise)", high_edges) : ""));
                end
            end
        end

        if (beat) begin
            beat_run++;
            job_beats++;
        end else begin
            beat_run = 0;
        end

        if (high_edges == 3) begin
            if (armed)
                close_window();
            low_edges = 0;
            high_edges = 0;
        end
    end

    function automatic void close_window();
        $display("reset %0d: fall %0d ps after the edge of beat %0d, low %0d ps, rise %0d ps after an edge, %0d edges low, %0d beats in a row before it, %0d at edges 1 and 2, %0d in %0d blocked edges",
                 round, fall_phase_ps, beats_before_fall, LOW_PS[round], rise_phase_ps, low_edges,
                 run_before_fall, early_beats, blocked_beats, blocked_edges);
        if (run_before_fall < FULL_RATE_RUN)
            fail($sformatf("reset %0d: only %0d beats in a row before the fall, not at full rate", round, run_before_fall));
        if (!offered_at_edge_3)
            fail($sformatf("reset %0d: s_axis_tvalid low at edge 3, so the check saw nothing", round));
        if (blocked_edges < low_edges)
            fail($sformatf("reset %0d: only %0d edges checked", round, blocked_edges));
        early_beats = 0;
        blocked_edges = 0;
        blocked_beats = 0;
        offered_at_edge_3 = 1'b0;
        windows_checked++;
    endfunction

    // The pin must never move on an edge, where the order against the clock is a race.
    always @(rst_core_n) begin
        automatic int phase_ps = int'(($realtime - last_edge) * 1000.0);

        if (armed && (phase_ps <= 0 || phase_ps >= 1000))
            stop($sformatf("rst_core_n moved on an edge of clk_core at %0t", $realtime));
        if (rst_core_n)
            rise_phase_ps = phase_ps;
        else
            fall_phase_ps = phase_ps;
    end

    // register access
    task automatic write_register(input logic [9:0] address, input logic [31:0] data);
        logic [31:0] unused;
        int latency;
        u_register_master.access(1'b1, address, data, unused, latency);
    endtask

    task automatic read_register(input logic [9:0] address, output logic [31:0] data);
        int latency;
        u_register_master.access(1'b0, address, 32'h0, data, latency);
    endtask

    task automatic wait_core_ready();
        logic [31:0] status;

        for (int polls = 0; polls < POLL_LIMIT; polls++) begin
            read_register(ADDR_STATUS, status);
            if (!status[3] && !status[2] && status[1:0] == 2'd2)
                return;
        end
        stop($sformatf("core not ready for a job, STATUS 0x%08h", status));
    endtask

    task automatic wait_done_count(input int count);
        logic [31:0] status;

        for (int polls = 0; polls < POLL_LIMIT; polls++) begin
            read_register(ADDR_STATUS, status);
            if (int'(status[31:16]) == count)
                return;
        end
        stop($sformatf("done_count stays at %0d, expected %0d", status[31:16], count));
    endtask

    task automatic push_command(input int kind, input int width, input int height);
        logic [31:0] irq_status;

        write_register(ADDR_GEOMETRY, (height << 8) | width);
        write_register(ADDR_JOB, (SLOT << 4) | kind);
        write_register(ADDR_IRQ_STATUS, IRQ_ALL);
        write_register(ADDR_COMMAND, 32'h1);
        read_register(ADDR_IRQ_STATUS, irq_status);
        if (irq_status[IRQ_COMMAND_REFUSED])
            stop($sformatf("%s: COMMAND refused, IRQ_STATUS 0x%08h", stage, irq_status));
    endtask

    // input packets
    function automatic void queue_current_blocks(input int blocks);
        logic [127:0] data;

        for (int block = 0; block < blocks; block++)
            for (int j = 0; j < 4; j++) begin
                for (int i = 0; i < 16; i++)
                    data[8*i +: 8] = 8'(16 * block + 8 * j + i);
                u_fetch_dma.push_beat(data, IN_CURRENT, j == 3);
            end
    endfunction

    function automatic void queue_decide_map();
        logic [127:0] data;

        for (int by = 0; by < HEIGHT; by++)
            for (int j = 0; j < ROW_BEATS; j++) begin
                data = '0;
                data[23:0] = 24'(by * WIDTH + 2 * j);
                data[87:64] = 24'(by * WIDTH + 2 * j + 1);
                u_fetch_dma.push_beat(data, IN_DECIDE_MAP, j == ROW_BEATS - 1);
            end
    endfunction

    // test
    initial begin
        logic [31:0] id;

        $timeformat(-9, 3, " ns", 0);
        $display("hub_tb_reset_stream: LANES=%0d, %0d core resets", LANES, RESETS);

        // power-up
        #20.3;
        rst_core_n = 1'b1;
        #20.4;
        rst_reg_n = 1'b1;
        repeat (3) @(posedge clk_reg);
        register_checks = 1'b1;
        read_register(ADDR_ID, id);
        if (id !== ID_VALUE)
            stop($sformatf("ID reads 0x%08h", id));
        armed = 1'b1;

        // Write the slot's sums once, as a decide job reads them.
        stage = "search job";
        write_register(ADDR_LAMBDA, 32'd4);
        write_register(ADDR_KEEP_THRESHOLD, 32'd128);
        write_register(ADDR_REF_DISTANCE, 32'h0);
        wait_core_ready();
        push_command(KIND_SEARCH, 2, 1);
        queue_current_blocks(2);
        wait_done_count(1);

        // one decide job per reset
        for (round = 0; round < RESETS; round++) begin
            stage = $sformatf("decide job %0d", round);
            wait_core_ready();
            job_beats = 0;
            push_command(KIND_DECIDE, WIDTH, HEIGHT);
            queue_decide_map();

            wait (job_beats >= FALL_AFTER_BEAT[round]);
            #(FALL_OFFSET_PS[round] / 1000.0);
            rst_core_n = 1'b0;
            #(LOW_PS[round] / 1000.0);
            rst_core_n = 1'b1;

            stage = $sformatf("reset %0d", round);
            wait (windows_checked == round + 1);
            u_fetch_dma.flush();
        end

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("hub_tb_reset_stream: %0d failures", failures);
        $finish;
    end

endmodule
