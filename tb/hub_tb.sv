`timescale 1ns / 1ps

// Top-level testbench of Hubnerite-LA: host program, memory model and checkers
module hub_tb;

    // sizes and limits
    localparam int MEMORY_WORDS = 1 << 18;
    localparam int MAX_JOBS = 256;
    localparam int MAX_BEATS = 1 << 16;
    localparam int JOB_WORDS = 16;
    localparam real REG_PERIOD = 5.0;
    localparam longint CYCLE_LIMIT = 1_500_000;
    localparam longint STALL_LIMIT = 40_000;
    localparam int POLL_LIMIT = 20_000;
    localparam int ACK_LATENCY = 2;
    localparam int COMMAND_ACK_LIMIT = 14;
    localparam int HISTORY = 64;

    // STATUS, done_count and busy trail the core by up to 12 cycles of
    // clk_reg, and the read data register adds one.
    localparam int STATUS_DELAY = 13;

    // register map
    localparam logic [9:0] ADDR_ID = 10'h000;
    localparam logic [9:0] ADDR_STATUS = 10'h001;
    localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
    localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
    localparam logic [9:0] ADDR_LAMBDA = 10'h004;
    localparam logic [9:0] ADDR_KEEP_THRESHOLD = 10'h005;
    localparam logic [9:0] ADDR_GEOMETRY = 10'h006;
    localparam logic [9:0] ADDR_JOB = 10'h007;
    localparam logic [9:0] ADDR_REF_DISTANCE = 10'h008;
    localparam logic [9:0] ADDR_COMMAND = 10'h009;
    localparam logic [31:0] ID_VALUE = 32'h4855_4C41;

    // IRQ_STATUS bits and refuse reasons
    localparam int IRQ_JOB_DONE = 0;
    localparam int IRQ_PROTOCOL_ERROR = 1;
    localparam int IRQ_COMMAND_REFUSED = 2;
    localparam int IRQ_COMMAND_CANCELLED = 3;
    localparam int IRQ_CORE_RESET = 4;
    localparam int IRQ_MAP_SATURATED = 5;
    // release 1.3 adds map_saturated as bit 5
    localparam logic [31:0] IRQ_ALL = 32'h3f;
    localparam int REFUSE_NO_CREDIT = 1;
    localparam int REFUSE_NOT_READY = 2;
    localparam int REFUSE_INVALID = 3;

    // job kinds and input packets
    localparam int KIND_SEARCH = 0;
    localparam int KIND_PROPAGATE = 1;
    localparam int KIND_DECIDE = 2;
    localparam logic [2:0] IN_CURRENT = 3'd0;
    localparam logic [2:0] IN_WINDOW = 3'd1;
    localparam logic [2:0] IN_COST = 3'd2;
    localparam logic [2:0] IN_SOURCE_MAP = 3'd3;
    localparam logic [2:0] IN_REFERENCE_MAP = 3'd4;
    localparam logic [2:0] IN_DECIDE_MAP = 3'd5;

    // protocol error injections
    localparam int INJECT_NONE = 0;
    localparam int INJECT_TDEST = 1;
    localparam int INJECT_TLAST = 2;

    // Core resets of the core_reset run. The reset pin falls the given time
    // after the COMMAND request rises (before it when negative) and is held
    // for the given clk_core cycles. Some find an output beat waiting, and
    // the long one carries register accesses during and right after it.
    // The last two are timed from the acknowledge instead: from reg_ack
    // rising, and from the edge at which the master sees it.
    localparam int CORE_RESETS = 10;
    localparam int FROM_REQUEST = 0;
    localparam int FROM_ACK = 1;
    localparam int FROM_ACK_SEEN = 2;
    localparam real CORE_RESET_DELAY [CORE_RESETS] = '{-3.0, 1.6, 5.2, 9.7, 14.4, 21.0, 32.6, 80.3, 0.4, 0.6};
    localparam int CORE_RESET_LENGTH [CORE_RESETS] = '{30, 4, 20, 8, 40, 160, 12, 4, 40, 40};
    localparam int CORE_RESET_ANCHOR [CORE_RESETS] = '{FROM_REQUEST, FROM_REQUEST, FROM_REQUEST, FROM_REQUEST,
                                                      FROM_REQUEST, FROM_REQUEST, FROM_REQUEST, FROM_REQUEST,
                                                      FROM_ACK, FROM_ACK_SEEN};
    localparam bit CORE_RESET_OUTPUT_WAITING [CORE_RESETS] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
    localparam bit CORE_RESET_PROBE [CORE_RESETS] = '{0, 0, 0, 0, 0, 1, 0, 0, 0, 0};

    // Resets that act before the COMMAND handshake can close. Its request
    // and acknowledge each cross a two-flip-flop synchronizer going up and
    // again going down, so the handshake stays open until at least the
    // fourth clk_reg edge after the one that samples the write, 25 ns after
    // the request rises. These pins fall by 15.7 ns (6.7 ns and 11.9 ns for
    // the last two) and the reset acts within 3 ns, so an accepted COMMAND
    // must be cancelled and never run.
    localparam bit CORE_RESET_CANCELS [CORE_RESETS] = '{1, 1, 1, 1, 1, 0, 0, 0, 1, 1};

    // Host wait after a cancelled COMMAND, in clk_reg cycles, in which
    // neither stream may move.
    localparam int CANCEL_IDLE_CYCLES = 60;

    // Register resets of the reg_reset run: delay after the COMMAND
    // acknowledge and length in clk_reg cycles.
    localparam int REG_RESETS = 8;
    localparam real REG_RESET_DELAY [REG_RESETS] = '{0.7, 2.1, 3.6, 6.2, 9.4, 13.1, 21.3, 36.8};
    localparam int REG_RESET_LENGTH [REG_RESETS] = '{4, 5, 4, 6, 4, 8, 5, 4};

    // register reset with both queue entries held, in clk_reg cycles
    localparam int FULL_QUEUE_RESET_LENGTH = 5;

    // clocks
    real  core_period = 1.0;
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 1.0;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #0.3;
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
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
    logic         m_axis_tready;
    logic         reg_req;
    logic         reg_we;
    logic [9:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_irq;
    logic [16:0]  scan_out;

    hubnerite dut (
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
        .m_axis_tready (m_axis_tready),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .reg_irq       (reg_irq),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (17'd0),
        .scan_out      (scan_out)
    );

    // bench agents
    bit core_monitors_armed = 1'b0;
    bit reg_monitors_armed = 1'b0;
    bit output_hold_check = 1'b0;

    hub_tb_fetch_dma u_fetch_dma (
        .clk_core      (clk_core),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tdest  (s_axis_tdest),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready)
    );

    hub_tb_write_dma u_write_dma (
        .clk_core      (clk_core),
        .check_enable  (output_hold_check),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tdest  (m_axis_tdest),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    hub_tb_register_master u_register_master (
        .clk_reg      (clk_reg),
        .check_enable (reg_monitors_armed),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata)
    );

    // case data
    string       case_name = "";
    string       case_folder = "";
    int unsigned seed = 1;
    logic [31:0] job_words [0:JOB_WORDS * MAX_JOBS];
    logic [71:0] expected_beats [0:MAX_BEATS - 1];
    logic [63:0] memory [0:MEMORY_WORDS - 1];
    logic [63:0] final_memory [0:MEMORY_WORDS - 1];
    bit          has_final = 1'b0;
    int          job_count = 0;
    int          total_beats = 0;
    int          job_first_beat [MAX_JOBS];
    string       needed_files [3] = '{"jobs.hex", "memory.hex", "expected.hex"};

    // job progress
    bit     job_complete [MAX_JOBS];
    bit     job_committed [MAX_JOBS];
    bit     job_input_done [MAX_JOBS];
    int     job_done_ordinal [MAX_JOBS];
    int     job_done_epoch [MAX_JOBS];
    int     job_injection [MAX_JOBS];
    longint job_first_input_cycle [MAX_JOBS];
    longint job_last_output_cycle [MAX_JOBS];
    int     next_job = 0;
    int     pushed_jobs = 0;
    int     output_job = 0;
    int     output_beat = 0;
    int     beats_checked = 0;
    int     reset_epoch = 0;

    // fetch DMA bookkeeping, in the order the beats were queued
    int     input_job [$];
    int     input_remaining [$];
    longint input_beats_taken = 0;
    bit     fill_unused_bits = 1'b0;
    logic [31:0] random_state = 32'h3c6e_f372;

    // write DMA commits, in order
    typedef struct packed {
        longint      due;
        int          job;
        int          address;
        logic [63:0] data;
        bit          write;
        bit          last;
    } commit_t;

    commit_t commits [$];
    longint  last_commit_due = 0;

    // core domain view
    longint core_cycle = 0;
    longint last_progress_cycle = 0;
    int     core_low_edges = 0;
    bit     core_reset_window = 1'b1;
    bit     core_reset_acted = 1'b0;
    int     completions = 0;
    int     accepts = 0;
    bit          reset_beat_waiting = 1'b0;
    logic [66:0] reset_beat = '0;
    int          reset_beat_edges = 0;
    int          late_failures = 0;
    realtime     command_request_time = 0.0;
    realtime     core_reset_fall_time = 0.0;

    // register domain view
    longint reg_cycle = 0;
    int     reg_low_edges = 0;
    int     reg_high_edges = 0;
    bit     reg_reset_held = 1'b0;
    realtime reg_reset_release_time = 0.0;
    bit      request_at_release = 1'b0;
    longint reg_reset_end_cycle = -1000;
    int     completion_history [HISTORY];
    longint last_accept_reg_cycle = -1000;
    bit     status_checks = 1'b0;
    int     expected_refuse_reason = 0;
    logic [31:0] irq_enable_value = '0;
    realtime last_completion_time = 0.0;
    int      held_read_edge = 0;
    realtime job_done_clear_time = 0.0;
    logic [31:0] last_irq_status = '0;

    // host copy of the job registers and of its last STATUS
    logic [31:0] register_copy [10];
    bit          register_known [10];
    int          register_resets = 0;
    bit          status_known = 1'b0;
    int          known_credits = 0;
    int          known_done_count = 0;
    int          known_accepts = 0;

    // pushes that found an earlier job still running
    int overlap_pushes = 0;
    int overlap_map_pushes = 0;
    int pushes_behind_propagate = 0;

    function automatic void fail(string reason);
        $display("BENCH FAIL %s", reason);
        $fatal(1, "%s", reason);
    endfunction

    // Reports a failure and lets the run go on, so that one run lists every
    // reset that breaks the same rule. The run still fails at its end.
    function automatic void fail_later(string reason);
        $display("BENCH FAIL %s", reason);
        late_failures++;
    endfunction

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Job fields

    function automatic logic [31:0] job_word(int job, int index);
        return job_words[1 + JOB_WORDS * job + index];
    endfunction

    function automatic int job_kind(int job);
        return int'(job_word(job, 0) & 32'h3);
    endfunction

    function automatic int job_refs(int job);
        return int'((job_word(job, 0) >> 8) & 32'h7);
    endfunction

    function automatic int job_width(int job);
        return int'(job_word(job, 1) & 32'hff);
    endfunction

    function automatic int job_height(int job);
        return int'((job_word(job, 1) >> 8) & 32'hff);
    endfunction

    function automatic int job_blocks(int job);
        return job_width(job) * job_height(job);
    endfunction

    function automatic int job_beats(int job);
        return int'(job_word(job, 14));
    endfunction

    function automatic string job_name(int job);
        string kinds [3] = '{"search", "propagate", "decide"};
        return $sformatf("job %0d (%s, slot %0d)", job, kinds[job_kind(job)],
                         int'((job_word(job, 0) >> 4) & 32'hf));
    endfunction

    // Case files

    task automatic load_case();
        int    handle;
        string path;

        if (!$value$plusargs("case=%s", case_name))
            fail("no +case=NAME given");
        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h3c6e_f372 ^ (seed * 32'h9e37_79b9);
        case_folder = {case_folder, "/", case_name};

        for (int i = 0; i <= JOB_WORDS * MAX_JOBS; i++)
            job_words[i] = '0;
        for (int i = 0; i < MAX_BEATS; i++)
            expected_beats[i] = '1;
        for (int i = 0; i < MEMORY_WORDS; i++) begin
            memory[i] = '0;
            final_memory[i] = '1;
        end
        for (int i = 0; i < MAX_JOBS; i++) begin
            job_first_beat[i] = 0;
            job_complete[i] = 1'b0;
            job_committed[i] = 1'b0;
            job_input_done[i] = 1'b0;
            job_done_ordinal[i] = 0;
            job_done_epoch[i] = 0;
            job_injection[i] = INJECT_NONE;
            job_first_input_cycle[i] = -1;
            job_last_output_cycle[i] = -1;
        end
        for (int i = 0; i < HISTORY; i++)
            completion_history[i] = 0;

        foreach (needed_files[i]) begin
            path = {case_folder, "/", needed_files[i]};
            handle = $fopen(path, "r");
            if (handle == 0)
                fail($sformatf("cannot open %s", path));
            $fclose(handle);
        end
        $readmemh({case_folder, "/jobs.hex"}, job_words);
        $readmemh({case_folder, "/memory.hex"}, memory);
        $readmemh({case_folder, "/expected.hex"}, expected_beats);
        handle = $fopen({case_folder, "/final.hex"}, "r");
        if (handle != 0) begin
            $fclose(handle);
            has_final = 1'b1;
            $readmemh({case_folder, "/final.hex"}, final_memory);
        end

        job_count = int'(job_words[0]);
        if (job_count < 1 || job_count > MAX_JOBS)
            fail($sformatf("jobs.hex gives %0d jobs", job_count));
        total_beats = 0;
        for (int job = 0; job < job_count; job++) begin
            int beats;
            job_first_beat[job] = total_beats;
            case (job_kind(job))
                KIND_SEARCH, KIND_PROPAGATE: beats = job_blocks(job);
                KIND_DECIDE: beats = 2;
                default: fail($sformatf("jobs.hex: job %0d has kind 3", job));
            endcase
            if (job_beats(job) != beats)
                fail($sformatf("jobs.hex: %s gives %0d output beats, its geometry %0d",
                               job_name(job), job_beats(job), beats));
            if (job_width(job) < 2 || job_width(job) > 128 || job_width(job) % 2 != 0
                    || job_height(job) < 1 || job_height(job) > 128)
                fail($sformatf("jobs.hex: %s has an invalid geometry", job_name(job)));
            total_beats += beats;
        end
        if (total_beats >= MAX_BEATS)
            fail($sformatf("the case has %0d output beats, more than the bench holds", total_beats));
        for (int i = 0; i <= total_beats; i++) begin
            if (i < total_beats && expected_beats[i][71:67] != 0)
                fail($sformatf("expected.hex holds fewer beats (%0d) than jobs.hex gives (%0d)", i, total_beats));
            if (i == total_beats && expected_beats[i] !== '1)
                fail($sformatf("expected.hex holds more beats than jobs.hex gives (%0d)", total_beats));
        end
        $display("CASE %s: %0d jobs, %0d output beats%s", case_name, job_count, total_beats,
                 has_final ? ", final memory given" : "");
    endtask

    // Fetch DMA: packets of one job from the memory model

    typedef struct packed {
        logic [2:0] dest;
        int         k;
        int         row;
        int         column;
    } packet_t;

    function automatic logic [7:0] pixel(longint address);
        if (address < 0 || address >= 8 * longint'(MEMORY_WORDS))
            fail($sformatf("plane byte 0x%0h lies outside the memory", address));
        return memory[int'(address >> 3)][8 * int'(address & 7) +: 8];
    endfunction

    function automatic logic [63:0] word_at(longint address);
        if (address < 0 || address >= longint'(MEMORY_WORDS))
            fail($sformatf("word 0x%0h lies outside the memory", address));
        return memory[int'(address)];
    endfunction

    function automatic logic [127:0] unused_fill(logic [127:0] used_mask);
        logic [127:0] junk;

        if (!fill_unused_bits)
            return '0;
        junk = {next_random(), next_random(), next_random(), next_random()};
        return junk & ~used_mask;
    endfunction

    function automatic void add_packet(ref packet_t packets [$], input logic [2:0] dest, input int k,
                                       input int row, input int column);
        packet_t packet;

        packet.dest = dest;
        packet.k = k;
        packet.row = row;
        packet.column = column;
        packets.push_back(packet);
    endfunction

    // Packet order of the Input stream section
    function automatic void list_packets(ref packet_t packets [$], input int job);
        int refs = job_refs(job);
        int pairs = job_width(job) / 2;
        int height = job_height(job);

        case (job_kind(job))
            KIND_SEARCH: begin
                for (int by = 0; by < height; by++) begin
                    if (refs > 0)
                        for (int column = -1; column <= 0; column++)
                            for (int k = 0; k < refs; k++)
                                add_packet(packets, IN_WINDOW, k, by, column);
                    for (int m = 0; m < pairs; m++) begin
                        for (int k = 0; k < refs; k++)
                            add_packet(packets, IN_WINDOW, k, by, m + 1);
                        add_packet(packets, IN_CURRENT, 0, by, 2 * m);
                        add_packet(packets, IN_CURRENT, 0, by, 2 * m + 1);
                    end
                end
            end
            KIND_PROPAGATE: begin
                add_packet(packets, IN_REFERENCE_MAP, 0, 0, 0);
                if (height > 1)
                    add_packet(packets, IN_REFERENCE_MAP, 0, 1, 0);
                for (int by = 0; by < height; by++) begin
                    for (int j = 0; j < pairs; j++) begin
                        add_packet(packets, IN_COST, 0, by, j);
                        add_packet(packets, IN_SOURCE_MAP, 0, by, j);
                    end
                    if (by + 2 < height)
                        add_packet(packets, IN_REFERENCE_MAP, 0, by + 2, 0);
                end
            end
            default: begin
                for (int by = 0; by < height; by++)
                    add_packet(packets, IN_DECIDE_MAP, 0, by, 0);
            end
        endcase
    endfunction

    // Beats of one packet. CURRENT beat j holds rows 2j and 2j+1 of a block,
    // WINDOW beat r row 8by-8+r of a 16-pixel column, and the map packets
    // two 24-bit entries in [23:0] and [87:64].
    function automatic void add_beats(ref logic [131:0] beats [$], input int job, input packet_t packet);
        longint pitch = longint'(job_word(job, 5));
        longint width = longint'(job_width(job));
        longint row_base = longint'(packet.row) * width;
        longint map_base;
        int     count;
        logic [127:0] cost_used = {21'd0, 43'h7ff_ffff_ffff, 21'd0, 43'h7ff_ffff_ffff};
        logic [127:0] map_used = {40'd0, 24'hff_ffff, 40'd0, 24'hff_ffff};

        case (packet.dest)
            IN_CURRENT: count = 4;
            IN_WINDOW: count = 24;
            IN_COST, IN_SOURCE_MAP: count = 1;
            default: count = int'(width / 2);
        endcase
        map_base = longint'(job_word(job, packet.dest == IN_REFERENCE_MAP ? 13 : 12)) + row_base;

        for (int beat = 0; beat < count; beat++) begin
            logic [127:0] data = '0;
            logic [127:0] used = '1;
            longint origin;
            longint pair;

            case (packet.dest)
                IN_CURRENT: begin
                    origin = longint'(job_word(job, 6)) + longint'(8 * packet.row + 2 * beat) * pitch
                             + longint'(8 * packet.column);
                    for (int i = 0; i < 16; i++)
                        data[8 * i +: 8] = pixel(origin + (i / 8) * pitch + i % 8);
                end
                IN_WINDOW: begin
                    origin = longint'(job_word(job, 7 + packet.k)) + longint'(8 * packet.row - 8 + beat) * pitch
                             + longint'(16 * packet.column);
                    for (int i = 0; i < 16; i++)
                        data[8 * i +: 8] = pixel(origin + i);
                end
                IN_COST: begin
                    pair = longint'(job_word(job, 11)) + row_base + 2 * packet.column;
                    data = {word_at(pair + 1), word_at(pair)};
                    used = cost_used;
                end
                default: begin
                    pair = map_base + 2 * (packet.dest == IN_SOURCE_MAP ? packet.column : beat);
                    data[23:0] = word_at(pair)[23:0];
                    data[87:64] = word_at(pair + 1)[23:0];
                    used = map_used;
                end
            endcase
            beats.push_back({beat == count - 1, packet.dest, data | unused_fill(used)});
        end
    endfunction

    function automatic void build_job(ref logic [131:0] beats [$], input int job);
        packet_t packets [$];

        list_packets(packets, job);
        foreach (packets[i])
            add_beats(beats, job, packets[i]);
    endfunction

    // Protocol errors. A wrong TDEST is an extra beat, which the engine
    // takes and drops. A wrong TLAST is flipped on the job's first and last
    // beats, which the engine uses as if it were right.
    function automatic void inject(ref logic [131:0] beats [$], input int job, input int injection);
        int first_last = 0;
        logic [127:0] junk = {next_random(), next_random(), next_random(), next_random()};

        while (!beats[first_last][131])
            first_last++;
        case (injection)
            INJECT_TDEST: begin
                case (job_kind(job))
                    KIND_SEARCH: begin
                        int current = 0;
                        while (beats[current][130:128] != IN_CURRENT)
                            current++;
                        beats.insert(current + 2, {1'b0, IN_WINDOW, junk});
                        beats.insert(first_last + 1, {1'b1, 3'd6, junk});
                    end
                    KIND_PROPAGATE: begin
                        int cost = 0;
                        while (beats[cost][130:128] != IN_COST)
                            cost++;
                        beats.insert(cost, {1'b1, IN_SOURCE_MAP, junk});
                        beats.insert(first_last + 1, {1'b0, 3'd7, junk});
                    end
                    default: begin
                        beats.insert(first_last + 1, {1'b1, IN_REFERENCE_MAP, junk});
                        beats.insert(0, {1'b0, 3'd6, junk});
                    end
                endcase
            end
            INJECT_TLAST: begin
                beats[0][131] = !beats[0][131];
                beats[beats.size() - 1][131] = 1'b0;
            end
            default: ;
        endcase
    endfunction

    function automatic void program_fetch(int job);
        logic [131:0] beats [$];

        build_job(beats, job);
        if (job_injection[job] != INJECT_NONE)
            inject(beats, job, job_injection[job]);
        foreach (beats[i])
            u_fetch_dma.push_beat(beats[i][127:0], beats[i][130:128], beats[i][131]);
        input_job.push_back(job);
        input_remaining.push_back(beats.size());
        job_input_done[job] = 1'b0;
    endfunction

    // Write DMA commit of one output beat

    function automatic void commit_beat(int job, int beat, logic [63:0] data);
        commit_t entry;
        longint latency = 10 + longint'(next_random() % 50);

        entry.due = core_cycle + latency > last_commit_due ? core_cycle + latency : last_commit_due;
        last_commit_due = entry.due;
        entry.job = job;
        entry.data = data;
        entry.write = job_kind(job) != KIND_DECIDE;
        entry.address = 0;
        if (job_kind(job) == KIND_SEARCH)
            entry.address = int'(job_word(job, 11)) + beat;
        else if (job_kind(job) == KIND_PROPAGATE)
            entry.address = int'(job_word(job, 13)) + beat;
        if (entry.write && (entry.address < 0 || entry.address >= MEMORY_WORDS))
            fail($sformatf("%s: output beat %0d goes outside the memory", job_name(job), beat));
        entry.last = beat == job_beats(job) - 1;
        commits.push_back(entry);
    endfunction

    function automatic string describe_beat(logic [71:0] beat);
        logic [63:0] data = beat[63:0];
        string text = $sformatf("tdest %0d tlast %0d tdata %016h", beat[65:64], beat[66], data);

        if (beat[65:64] == 2'd0)
            text = {text, $sformatf(" (intra %0d best_cost %0d best_ref %0d mv (%0d, %0d) inter_valid %0d)",
                                    data[13:0], data[28:14], data[30:29], $signed(data[36:31]),
                                    $signed(data[41:37]), data[42])};
        return text;
    endfunction

    // Core domain monitor: reset windows, both streams, commits, watchdog

    always @(posedge clk_core) begin
        core_cycle++;
        core_low_edges = rst_core_n ? 0 : core_low_edges + 1;

        // Output beat waiting at a core reset. The reset takes effect at the
        // second edge after the pin falls, so the core's flip-flops are first
        // cleared at the third. Up to that edge the core runs normally and
        // must hold a waiting beat, and from the fourth tvalid is low.
        if (core_monitors_armed && core_reset_window && !core_reset_acted && core_low_edges >= 1) begin
            if (core_low_edges == 1) begin
                reset_beat_edges = 1;
            end else if (reset_beat_waiting && core_low_edges <= 3) begin
                if (!m_axis_tvalid || {m_axis_tlast, m_axis_tdest, m_axis_tdata} !== reset_beat)
                    fail($sformatf("m_axis beat waiting at a core reset %s at edge %0d after the pin fell, before the reset acts at edge 3",
                                   m_axis_tvalid ? "changed" : "dropped", core_low_edges));
                reset_beat_edges = core_low_edges;
            end
            reset_beat_waiting = m_axis_tvalid && !m_axis_tready && core_low_edges < 3;
            reset_beat = {m_axis_tlast, m_axis_tdest, m_axis_tdata};
        end

        // The internal reset acts at the third edge after the pin falls, so
        // from the fourth edge on both streams must be idle.
        if (core_reset_window && !core_reset_acted && core_low_edges >= 4) begin
            core_reset_acted = 1'b1;
            if (core_monitors_armed)
                abort_jobs();
            core_monitors_armed = 1'b1;
        end

        if (core_monitors_armed) begin
            if (core_reset_window && core_reset_acted) begin
                if (s_axis_tready)
                    fail("s_axis_tready high during a core reset or before a job pushed after it");
                if (m_axis_tvalid)
                    fail("m_axis_tvalid high during a core reset or before a job pushed after it");
            end

            if (s_axis_tvalid && s_axis_tready) begin
                if (input_job.size() == 0)
                    fail("s_axis beat taken that no pushed job owns");
                if (job_first_input_cycle[input_job[0]] < 0)
                    job_first_input_cycle[input_job[0]] = core_cycle;
                input_remaining[0]--;
                if (input_remaining[0] == 0) begin
                    job_input_done[input_job[0]] = 1'b1;
                    void'(input_job.pop_front());
                    void'(input_remaining.pop_front());
                end
                input_beats_taken++;
                last_progress_cycle = core_cycle;
            end

            if (m_axis_tvalid && m_axis_tready)
                check_output_beat();
        end

        while (commits.size() > 0 && commits[0].due <= core_cycle) begin
            if (commits[0].write)
                memory[commits[0].address] = commits[0].data;
            if (commits[0].last)
                job_committed[commits[0].job] = 1'b1;
            void'(commits.pop_front());
        end

        if (core_cycle > CYCLE_LIMIT)
            fail($sformatf("watchdog: run longer than %0d cycles of clk_core", CYCLE_LIMIT));
        if (output_job < pushed_jobs && core_cycle - last_progress_cycle > STALL_LIMIT)
            fail($sformatf("watchdog: no beat on either stream for %0d cycles with %s outstanding",
                           STALL_LIMIT, job_name(output_job)));
    end

    function automatic void check_output_beat();
        logic [71:0] got = {5'd0, m_axis_tlast, m_axis_tdest, m_axis_tdata};
        logic [71:0] expected;

        if (output_job >= pushed_jobs)
            fail($sformatf("output beat with no job outstanding: %s", describe_beat(got)));
        expected = expected_beats[job_first_beat[output_job] + output_beat];
        if (got !== expected)
            fail($sformatf("%s beat %0d of %0d (case beat %0d): got %s, expected %s",
                           job_name(output_job), output_beat, job_beats(output_job),
                           job_first_beat[output_job] + output_beat, describe_beat(got),
                           describe_beat(expected)));
        commit_beat(output_job, output_beat, m_axis_tdata);
        note_map_beat(output_job, output_beat);
        beats_checked++;
        last_progress_cycle = core_cycle;
        output_beat++;
        if (output_beat == job_beats(output_job)) begin
            job_complete[output_job] = 1'b1;
            completions++;
            job_done_ordinal[output_job] = completions;
            job_done_epoch[output_job] = reset_epoch;
            job_last_output_cycle[output_job] = core_cycle;
            last_completion_time = $realtime;
            output_job++;
            output_beat = 0;
        end
    endfunction

    // A core reset has acted: the running and queued jobs are gone, both
    // DMA channels are flushed and the host restarts at the oldest job that
    // did not complete.
    function automatic void abort_jobs();
        u_fetch_dma.flush();
        input_job.delete();
        input_remaining.delete();
        output_beat = 0;
        pushed_jobs = output_job;
        next_job = output_job;
        accepts = 0;
        completions = 0;
        reset_epoch++;
        status_checks = 1'b0;
        status_known = 1'b0;
        for (int i = 0; i < HISTORY; i++)
            completion_history[i] = 0;
    endfunction

    // Register domain monitor

    always @(posedge clk_reg) begin
        reg_cycle++;
        if (!rst_reg_n) begin
            reg_low_edges++;
            reg_high_edges = 0;
        end else begin
            reg_high_edges++;
            reg_low_edges = 0;
        end
        if (reg_low_edges >= 4)
            reg_reset_held = 1'b1;
        else if (rst_reg_n && reg_high_edges > 2)
            reg_reset_held = 1'b0;
        if (reg_reset_held) begin
            reg_monitors_armed = 1'b1;
            if (reg_ack)
                fail("reg_ack high while the register domain is in reset");
        end
        completion_history[int'(reg_cycle % HISTORY)] = completions;
    end

    always @(posedge reg_req)
        if (reg_we && reg_addr == ADDR_COMMAND)
            command_request_time = $realtime;

    // A register reset clears what the host knows of the registers.
    always @(negedge rst_reg_n) begin
        register_resets++;
        foreach (register_known[i])
            register_known[i] = 1'b0;
    end

    // Map saturation, release 1.3

    // A beat's event reaches the pending flag before the beat moves on m_axis, and a capture
    // of the mailbox follows within 12 cycles of clk_reg. One more cycle covers the read.
    localparam realtime MAP_CAPTURE_TIME = (STATUS_DELAY + 1) * REG_PERIOD;
    // second capture after a register reset ends, at most this many cycles of clk_reg after it
    localparam int MAP_SECOND_CAPTURE = 24;
    localparam int MAP_UNKNOWN = 2;

    bit      map_ceiling_beat [MAX_BEATS];
    int      map_ceiling_count [MAX_JOBS];
    realtime map_clear_from = 0.0;
    longint  map_clear_until_cycle = 0;
    bit      map_clear_open = 1'b0;
    realtime map_raise_until = -1.0;
    realtime map_event_time = -1.0;

    // map beats at the ceiling, against the model's count and bit in jobs.hex word 15
    function automatic void load_map_events();
        for (int job = 0; job < job_count; job++) begin
            logic [31:0] word = job_word(job, 15);
            int          count = 0;

            for (int beat = job_first_beat[job]; beat < job_first_beat[job] + job_beats(job); beat++) begin
                map_ceiling_beat[beat] = expected_beats[beat][65:64] == 2'd1 && expected_beats[beat][23:0] == 24'hff_ffff;
                if (map_ceiling_beat[beat])
                    count++;
            end
            map_ceiling_count[job] = count;
            if (int'(word[31:16]) != count || word[8] != (count > 0) || word[15:9] != 0 || word[7:4] != 0)
                fail($sformatf("jobs.hex: %s gives %0d map entries at the ceiling and map_saturated %0d, expected.hex has %0d",
                               job_name(job), word[31:16], word[8], count));
        end
    endfunction

    function automatic bit map_job_saturates(int job);
        return job_word(job, 15) >> 8 & 32'h1;
    endfunction

    // a ceiling beat of a pushed or fetched job that has not yet moved on m_axis
    function automatic bit map_ceiling_ahead();
        int last = pushed_jobs - 1;

        if (input_job.size() > 0 && input_job[input_job.size() - 1] > last)
            last = input_job[input_job.size() - 1];
        for (int job = output_job; job <= last; job++)
            for (int beat = job == output_job ? output_beat : 0; beat < job_beats(job); beat++)
                if (map_ceiling_beat[job_first_beat[job] + beat])
                    return 1'b1;
        return 1'b0;
    endfunction

    // IRQ_STATUS.map_saturated as the case data and the host's own clears fix it: 1 once a
    // ceiling beat of a job that started after the last clear has been captured, 0 when the
    // last clear came after every event that could still be captured, else MAP_UNKNOWN.
    function automatic int map_saturated_expected();
        if (map_event_time >= 0.0 && $realtime >= map_event_time + MAP_CAPTURE_TIME)
            return 1;
        if (!map_clear_open && map_clear_from > map_raise_until && !map_ceiling_ahead())
            return 0;
        return MAP_UNKNOWN;
    endfunction

    function automatic void note_map_beat(int job, int beat);
        if (!map_ceiling_beat[job_first_beat[job] + beat])
            return;
        if ($realtime + MAP_CAPTURE_TIME > map_raise_until)
            map_raise_until = $realtime + MAP_CAPTURE_TIME;
        if (rst_core_n && job_first_input_cycle[job] > map_clear_until_cycle)
            map_event_time = $realtime;
    endfunction

    // writes of 1 to map_saturated, from the first edge that can sample them to the acknowledge
    always @(posedge clk_reg) begin
        if (rst_reg_n && reg_req && reg_we && reg_addr == ADDR_IRQ_STATUS && reg_wdata[IRQ_MAP_SATURATED]) begin
            if (!map_clear_open) begin
                map_clear_open = 1'b1;
                map_clear_from = $realtime;
                map_event_time = -1.0;
            end
            if (reg_ack) begin
                map_clear_open = 1'b0;
                map_clear_until_cycle = core_cycle + 1;
            end
        end
    end

    // A register reset loses the events in the snapshot that the first capture after it takes,
    // and the bench cannot tell which those are. Those after it wait in the pending flag and are
    // reported by the second capture after the reset ends.
    always @(negedge rst_reg_n) begin
        map_clear_from = $realtime;
        map_clear_until_cycle = 64'h7fff_ffff_ffff_ffff;
        map_event_time = -1.0;
    end

    always @(posedge rst_reg_n) begin
        map_clear_until_cycle = core_cycle + longint'($ceil((STATUS_DELAY + 3) * REG_PERIOD / core_period));
        if (map_raise_until > map_clear_from && $realtime + (MAP_SECOND_CAPTURE + 3) * REG_PERIOD > map_raise_until)
            map_raise_until = $realtime + (MAP_SECOND_CAPTURE + 3) * REG_PERIOD;
    end

    // A core reset loses the events not yet captured, and one captured just before it acts
    // still raises the bit.
    always @(negedge rst_core_n) begin
        if (map_ceiling_ahead() && $realtime + 4 * core_period + 2 * REG_PERIOD > map_raise_until)
            map_raise_until = $realtime + 4 * core_period + 2 * REG_PERIOD;
        if ($realtime < map_event_time + MAP_CAPTURE_TIME)
            map_event_time = -1.0;
    end

    // Register port access

    task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        int latency;

        u_register_master.access(write, address, data, read_data, latency);
        if (latency != ACK_LATENCY)
            fail($sformatf("%s of 0x%03h acknowledged %0d cycles after the request, expected %0d",
                           write ? "write" : "read", address, latency, ACK_LATENCY));
    endtask

    task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'h0, data);
    endtask

    task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
        logic [31:0] unused;
        int          resets = register_resets;

        reg_access(1'b1, address, data, unused);
        if (address >= ADDR_LAMBDA && address <= ADDR_REF_DISTANCE && resets == register_resets) begin
            register_copy[address] = data;
            register_known[address] = 1'b1;
        end
    endtask

    task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;

        reg_read(address, value);
        if (value !== expected)
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    // STATUS against the bench's own count of accepted and completed jobs
    function automatic void check_status(logic [31:0] status, string what);
        int credits = int'(status[1:0]);
        int done_count = int'(status[31:16]);
        int oldest = completion_history[int'((reg_cycle - STATUS_DELAY) % HISTORY)];
        int newest = completions;
        int low = 2 - accepts + oldest;
        int high = 2 - accepts + newest;
        bit settled = reg_cycle - reg_reset_end_cycle > STATUS_DELAY + 1;

        if (status[7:5] != 0 || status[15:10] != 0)
            fail($sformatf("%s: STATUS 0x%08h has unlisted bits set", what, status));
        if (!status_checks)
            return;
        if (status[3])
            fail($sformatf("%s: STATUS 0x%08h shows core_not_ready", what, status));
        if (int'(status[9:8]) != expected_refuse_reason)
            fail($sformatf("%s: refuse_reason %0d, expected %0d", what, status[9:8], expected_refuse_reason));
        if (credits < low || credits > high)
            fail($sformatf("%s: credits %0d, expected %0d to %0d (%0d accepted, %0d to %0d done)",
                           what, credits, low < 0 ? 0 : low, high, accepts, oldest, newest));
        if (!(done_count >= oldest % 65536 && done_count <= newest % 65536) && !(!settled && done_count == 0))
            fail($sformatf("%s: done_count %0d, expected %0d to %0d", what, done_count, oldest, newest));
        if (reg_cycle - last_accept_reg_cycle > STATUS_DELAY + 1 && status[2])
            fail($sformatf("%s: in_flight still set %0d cycles after the last COMMAND",
                           what, reg_cycle - last_accept_reg_cycle));
        if (settled && oldest == newest && reg_cycle - last_accept_reg_cycle > 2 * STATUS_DELAY + 2
                && status[4] != (accepts > newest))
            fail($sformatf("%s: busy %0d with %0d jobs in the core", what, status[4], accepts - newest));
    endfunction

    // Credits and done_count of a STATUS read in the current core reset
    // epoch. Credits only hold until the next COMMAND.
    function automatic void remember_status(logic [31:0] status, int epoch);
        if (!status_checks || epoch != reset_epoch)
            return;
        status_known = 1'b1;
        known_credits = int'(status[1:0]);
        known_done_count = int'(status[31:16]);
        known_accepts = accepts;
    endfunction

    task automatic read_status(output logic [31:0] status, input string what);
        int epoch = reset_epoch;

        reg_read(ADDR_STATUS, status);
        check_status(status, what);
        remember_status(status, epoch);
    endtask

    task automatic irq_clear(input logic [31:0] bits);
        reg_write(ADDR_IRQ_STATUS, bits);
        if (bits[IRQ_JOB_DONE])
            job_done_clear_time = $realtime;
    endtask

    task automatic irq_expect(input logic [31:0] must_set, input logic [31:0] must_clear, input string what);
        logic [31:0] value;
        int          map_expected = map_saturated_expected();

        reg_read(ADDR_IRQ_STATUS, value);
        last_irq_status = value;
        if (map_expected == 0 && map_saturated_expected() != 0)
            map_expected = MAP_UNKNOWN;
        must_set[IRQ_MAP_SATURATED] = map_expected == 1;
        must_clear[IRQ_MAP_SATURATED] = map_expected == 0;
        // release 1.3: bits 31:6 read 0, and bit 5 as the case data gives it
        if ((value & must_set) != must_set || (value & must_clear) != 0 || value[31:6] != 0)
            fail($sformatf("%s: IRQ_STATUS 0x%02h, expected bits 0x%02h set and 0x%02h clear",
                           what, value, must_set, must_clear));
    endtask

    // reg_irq follows IRQ_STATUS and IRQ_ENABLE while nothing changes
    task automatic check_irq_pin(input string what);
        logic [31:0] status;
        logic [31:0] enable;

        reg_read(ADDR_IRQ_STATUS, status);
        reg_read(ADDR_IRQ_ENABLE, enable);
        repeat (3) @(posedge clk_reg);
        if (reg_irq !== |(status & enable))
            fail($sformatf("%s: reg_irq %0d with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h",
                           what, reg_irq, status, enable));
    endtask

    // Jobs and commands

    // Only registers whose value changes are written, since a COMMAND
    // copies all five whenever they were written.
    task automatic program_job_registers(input int job);
        logic [9:0] addresses [5] = '{ADDR_LAMBDA, ADDR_KEEP_THRESHOLD, ADDR_GEOMETRY, ADDR_JOB, ADDR_REF_DISTANCE};
        int         words [5] = '{2, 3, 1, 0, 4};

        foreach (addresses[i])
            if (!register_known[addresses[i]] || register_copy[addresses[i]] !== job_word(job, words[i]))
                reg_write(addresses[i], job_word(job, words[i]));
    endtask

    // A COMMAND write on its own. The first one after a core reset ends
    // the window in which both streams must stay idle.
    task automatic raw_command(output int latency, output bit after_reset);
        logic [31:0] unused;
        bit          ends_window = 1'b0;

        fork
            u_register_master.access(1'b1, ADDR_COMMAND, next_random(), unused, latency);
            begin
                @(posedge clk_reg);
                ends_window = rst_core_n && core_reset_window && core_reset_acted;
                if (ends_window)
                    core_reset_window = 1'b0;
            end
        join
        after_reset = ends_window;
        if (latency < ACK_LATENCY || latency > COMMAND_ACK_LIMIT)
            fail($sformatf("COMMAND acknowledged %0d cycles after the request", latency));
    endtask

    function automatic void note_accept(bit after_reset);
        if (after_reset)
            core_reset_acted = 1'b0;
        accepts++;
        last_accept_reg_cycle = reg_cycle;
    endfunction

    // COMMAND write and its outcome (0 or the refuse reason)
    task automatic command_write(output int outcome, output int latency);
        longint taken = input_beats_taken;
        bit     after_reset;

        raw_command(latency, after_reset);
        command_outcome(outcome, after_reset, taken);
    endtask

    task automatic command_outcome(output int outcome, input bit after_reset, input longint taken);
        logic [31:0] irq;
        logic [31:0] status;
        int          epoch = reset_epoch;

        reg_read(ADDR_IRQ_STATUS, irq);
        reg_read(ADDR_STATUS, status);
        outcome = 0;
        if (irq[IRQ_COMMAND_REFUSED]) begin
            outcome = int'(status[9:8]);
            if (outcome == 0)
                fail($sformatf("command_refused set with refuse_reason 0, STATUS 0x%08h", status));
            expected_refuse_reason = outcome;
            irq_clear(32'h1 << IRQ_COMMAND_REFUSED);
            if (after_reset) begin
                if (input_beats_taken != taken)
                    fail("s_axis took a beat after a core reset although the COMMAND after it was refused");
                core_reset_window = 1'b1;
            end
        end else begin
            note_accept(after_reset);
        end
        check_status(status, "STATUS after COMMAND");
        remember_status(status, epoch);
    endtask

    task automatic command_expect_refusal(input int reason, input string what);
        int outcome;
        int latency;

        command_write(outcome, latency);
        if (outcome != reason)
            fail($sformatf("%s: COMMAND gives outcome %0d, expected refuse_reason %0d", what, outcome, reason));
    endtask

    // The fetch DMA takes the job's packets at the COMMAND acknowledge, so
    // they queue right behind those of the jobs before. The next job's
    // registers are written before the outcome is read, to push it sooner.
    task automatic push_job(input int job);
        int     outcome;
        int     latency;
        longint taken = input_beats_taken;
        bit     after_reset;

        raw_command(latency, after_reset);
        accepted_job(job, 1'b0);
        if (job + 1 < job_count)
            program_job_registers(job + 1);
        command_outcome(outcome, after_reset, taken);
        if (outcome != 0)
            fail($sformatf("COMMAND for %s refused with reason %0d", job_name(job), outcome));
    endtask

    function automatic void accepted_job(int job, bit preloaded);
        if (output_job < job) begin
            overlap_pushes++;
            if (job_kind(job) != KIND_SEARCH)
                overlap_map_pushes++;
            if (job_kind(job - 1) == KIND_PROPAGATE)
                pushes_behind_propagate++;
        end
        pushed_jobs = job + 1;
        last_progress_cycle = core_cycle;
        if (!preloaded)
            program_fetch(job);
    endfunction

    // Host rule 1: a job waits for every earlier job that writes a region
    // it reads or writes to be counted in done_count and committed. A
    // region is the cost records of a frame or a propagate map, one word a
    // block of the job's geometry.
    function automatic bit regions_overlap(longint first_base, int first_count, longint second_base, int second_count);
        return first_base < second_base + second_count && second_base < first_base + first_count;
    endfunction

    // records for a search, the reference map for a propagate job
    function automatic longint written_region(int job);
        case (job_kind(job))
            KIND_SEARCH: return longint'(job_word(job, 11));
            KIND_PROPAGATE: return longint'(job_word(job, 13));
            default: return -1;
        endcase
    endfunction

    function automatic bit depends_on(int job, int earlier);
        longint written = written_region(earlier);
        longint touched [$];

        case (job_kind(job))
            KIND_SEARCH: touched = '{longint'(job_word(job, 11))};
            KIND_PROPAGATE: touched = '{longint'(job_word(job, 11)), longint'(job_word(job, 12)),
                                        longint'(job_word(job, 13))};
            default: touched = '{longint'(job_word(job, 12))};
        endcase
        if (written < 0)
            return 1'b0;
        foreach (touched[i])
            if (regions_overlap(written, job_blocks(earlier), touched[i], job_blocks(job)))
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic wait_dependencies(input int job);
        int needed = 0;
        int polls = 0;
        logic [31:0] status;

        for (int earlier = 0; earlier < job; earlier++) begin
            if (depends_on(job, earlier)) begin
                wait (job_complete[earlier] && job_committed[earlier]);
                if (job_done_epoch[earlier] == reset_epoch && job_done_ordinal[earlier] > needed)
                    needed = job_done_ordinal[earlier];
            end
        end
        if (needed == 0 || (status_known && known_done_count >= needed))
            return;
        do begin
            read_status(status, "STATUS while waiting for done_count");
            polls++;
            if (polls > POLL_LIMIT)
                fail($sformatf("done_count stays at %0d, %0d jobs are done", status[31:16], needed));
        end while (int'(status[31:16]) < needed);
    endtask

    task automatic wait_credit();
        int polls = 0;
        logic [31:0] status;

        if (status_known && known_accepts == accepts && known_credits > 0)
            return;
        forever begin
            read_status(status, "STATUS while waiting for a credit");
            if (status[1:0] != 0)
                break;
            polls++;
            if (polls > POLL_LIMIT)
                fail("credits stay at 0");
        end
    endtask

    task automatic wait_all_done();
        logic [31:0] status;

        wait (output_job == job_count);
        wait (commits.size() == 0);
        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
        read_status(status, "STATUS at the end");
        if (status[1:0] != 2 || status[2] || status[4] || int'(status[31:16]) != completions % 65536)
            fail($sformatf("STATUS 0x%08h at the end, expected 2 credits, idle and done_count %0d",
                           status, completions));
    endtask

    // Power-up and core reset recovery

    task automatic release_core_reset();
        @(posedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1'b1;
    endtask

    task automatic release_reg_reset();
        @(posedge clk_reg);
        #(REG_PERIOD / 4.0);
        rst_reg_n = 1'b1;
        reg_reset_release_time = $realtime;
        request_at_release = reg_req;
        job_done_clear_time = $realtime + 2 * REG_PERIOD;
        reg_reset_end_cycle = reg_cycle + 2;
    endtask

    // ready and empty core after a reset
    task automatic wait_core_ready(input string what);
        logic [31:0] status;
        int polls = 0;

        do begin
            reg_read(ADDR_STATUS, status);
            polls++;
            if (polls > 200)
                fail($sformatf("%s: core_not_ready stays set", what));
        end while (status[3]);
        repeat (STATUS_DELAY + 1) @(posedge clk_reg);
        reg_read(ADDR_STATUS, status);
        if (status[1:0] != 2 || status[2] || status[3] || status[4] || status[31:16] != 0
                || int'(status[9:8]) != expected_refuse_reason)
            fail($sformatf("%s: STATUS 0x%08h, expected 2 credits, idle, done_count 0 and refuse_reason %0d",
                           what, status, expected_refuse_reason));
        status_checks = 1'b1;
    endtask

    // Pushes the first job after a core reset. The core stays not ready for
    // at least 31 cycles after its reset ends, so a COMMAND in the first
    // clk_reg cycle after it must be refused, and the job is pushed again
    // once the core is ready.
    localparam int MUST_ACCEPT = 0;
    localparam int MUST_REFUSE = 1;
    localparam int MAY_REFUSE = 2;

    task automatic push_after_core_reset(input int job, input int refusal, input string what);
        int outcome;
        int latency;

        command_write(outcome, latency);
        if (refusal == MUST_REFUSE && outcome != REFUSE_NOT_READY)
            fail($sformatf("%s: COMMAND in the first cycle after the core reset gives outcome %0d, expected refuse_reason 2",
                           what, outcome));
        if (refusal == MAY_REFUSE && outcome != 0 && outcome != REFUSE_NOT_READY)
            fail($sformatf("%s: COMMAND after the core reset refused with reason %0d", what, outcome));
        if (refusal == MUST_ACCEPT && outcome != 0)
            fail($sformatf("%s: COMMAND refused with reason %0d once the core is ready", what, outcome));
        if (outcome != 0) begin
            wait_core_ready(what);
            command_write(outcome, latency);
            if (outcome != 0)
                fail($sformatf("%s: COMMAND refused with reason %0d once the core is ready", what, outcome));
        end
        status_checks = 1'b1;
        accepted_job(job, 1'b1);
        next_job = job + 1;
    endtask

    task automatic power_up(input bit push_first_job);
        repeat (12) @(posedge clk_core);
        if (!core_reset_acted)
            fail("core reset did not act at power-up");
        output_hold_check = 1'b1;
        if (push_first_job)
            program_fetch(0);

        // held request across the end of the register reset
        wait (reg_reset_held);
        fork
            held_read_across_reset(ADDR_ID, ID_VALUE, "power-up register reset");
            begin
                repeat (6) @(posedge clk_reg);
                release_reg_reset();
            end
        join

        irq_clear(IRQ_ALL);
        irq_enable_value = case_name == "registers" ? 32'h0 : IRQ_ALL;
        reg_write(ADDR_IRQ_ENABLE, irq_enable_value);
        if (push_first_job)
            program_job_registers(0);

        release_core_reset();
        #(2.5 * core_period);
        if (push_first_job) begin
            push_after_core_reset(0, MUST_REFUSE, "power-up");
        end else begin
            wait_core_ready("power-up");
        end
        irq_clear(IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
        irq_expect(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE), "after power-up");
        $display("CHECK power-up: ports idle in reset, held read served at edge %0d after the pin rose, credits 2, done_count 0",
                 held_read_edge);
    endtask

    // A read raised during a register reset and held across its end. The
    // reset ends at the second clk_reg edge after the pin rises, the port
    // first samples the request at the third and raises reg_ack after it,
    // so the master sees reg_ack at exactly the fourth edge.
    localparam int HELD_READ_ACK_EDGE = 4;

    task automatic held_read_across_reset(input logic [9:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        int latency;

        u_register_master.access(1'b0, address, 32'h0, value, latency);
        if (rst_reg_n !== 1'b1)
            fail($sformatf("%s: read acknowledged while rst_reg_n is low", what));
        if (!request_at_release)
            fail($sformatf("%s: the held read was not raised before the reset pin rose", what));
        held_read_edge = int'($ceil(($realtime - reg_reset_release_time) / REG_PERIOD));
        if (held_read_edge != HELD_READ_ACK_EDGE)
            fail($sformatf("%s: held read acknowledged at clk_reg edge %0d after the reset pin rose, expected edge %0d",
                           what, held_read_edge, HELD_READ_ACK_EDGE));
        if (value !== expected)
            fail($sformatf("%s: held read of 0x%03h returns 0x%08h, expected 0x%08h", what, address, value, expected));
    endtask

    // Ordinary flow

    task automatic push_next();
        program_job_registers(next_job);
        wait_dependencies(next_job);
        wait_credit();
        push_job(next_job);
        next_job++;
    endtask

    task automatic run_remaining_jobs();
        while (next_job < job_count)
            push_next();
        wait_all_done();
    endtask

    // Checks at the end of every run

    task automatic final_checks(input logic [31:0] irq_set, input logic [31:0] irq_clear_bits);
        int compared = 0;

        if (u_fetch_dma.queued() != 0 || s_axis_tvalid)
            fail("the fetch DMA still holds beats at the end");
        repeat (4) @(posedge clk_core);
        if (s_axis_tready)
            fail("s_axis_tready high with no job waiting for input");
        if (m_axis_tvalid)
            fail("m_axis_tvalid high after the last job");
        $display("CHECK output: %0d beats of %0d jobs equal expected.hex, streams idle at the end",
                 beats_checked, job_count);

        // The runs that cover a job queued behind a propagate job must push one.
        $display("CHECK overlap: %0d jobs pushed while an earlier job ran, %0d of them propagate or decide jobs, %0d behind a running propagate job",
                 overlap_pushes, overlap_map_pushes, pushes_behind_propagate);
        if ((case_name == "workload" || case_name == "narrow") && pushes_behind_propagate == 0)
            fail("no job was pushed while a propagate job ran, so no input waited behind one");

        if (has_final) begin
            for (int i = 0; i < MEMORY_WORDS; i++) begin
                if (final_memory[i] !== '1) begin
                    compared++;
                    if (memory[i] !== final_memory[i])
                        fail($sformatf("memory word 0x%05h is %016h after the run, final.hex gives %016h",
                                       i, memory[i], final_memory[i]));
                end
            end
            $display("CHECK memory: %0d words written back equal final.hex", compared);
        end else begin
            $display("CHECK memory: the case has no final.hex, write-back not compared");
        end

        // job_done is only certain when a job completed after its last clear.
        if (last_completion_time > job_done_clear_time)
            irq_set[IRQ_JOB_DONE] = 1'b1;
        irq_expect(irq_set, irq_clear_bits, "IRQ_STATUS at the end");
        check_irq_pin("reg_irq at the end");
        $display("CHECK status: credits, done_count, busy, in_flight and IRQ_STATUS agree with the jobs run");
    endtask

    // Runs

    task automatic run_plain();
        run_remaining_jobs();
        final_checks(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
    endtask

    // Searches go back to back as credits allow, and the figure spans them.
    task automatic run_workload();
        longint first_cycle = -1;
        longint last_cycle = -1;
        longint searches = 0;
        longint propagate_worst = 0;
        int     other_after_search = -1;

        run_plain();
        for (int job = 0; job < job_count; job++) begin
            if (job_kind(job) == KIND_SEARCH) begin
                if (other_after_search >= 0)
                    fail($sformatf("%s lies between searches, so block_ref_cycles would count it",
                                   job_name(other_after_search)));
                if (first_cycle < 0)
                    first_cycle = job_first_input_cycle[job];
                last_cycle = job_last_output_cycle[job];
                searches += longint'(job_blocks(job) * job_refs(job));
            end else begin
                if (first_cycle >= 0 && other_after_search < 0)
                    other_after_search = job;
            end

            // A propagate job queued behind another has its first beats
            // taken while that job still drains, so its span starts when the
            // job before completes. The figure then counts the cycles that
            // the engine gives the job, handover included, and not the time
            // its beats waited.
            if (job_kind(job) == KIND_PROPAGATE) begin
                longint start = job_first_input_cycle[job];
                longint per_block;

                if (job > 0 && job_last_output_cycle[job - 1] > start)
                    start = job_last_output_cycle[job - 1];
                per_block = (job_last_output_cycle[job] - start + job_blocks(job) - 1) / job_blocks(job);
                if (per_block > propagate_worst)
                    propagate_worst = per_block;
            end
        end
        if (searches == 0 || first_cycle < 0)
            fail("the workload case has no block and reference searches");
        $display("CHECK workload: %0d block and reference searches in %0d cycles", searches, last_cycle - first_cycle);
        $display("FIGURE block_ref_cycles %0d", (last_cycle - first_cycle + searches - 1) / searches);
        $display("FIGURE propagate_block_cycles %0d", propagate_worst);
    endtask

    // Core resets during a search with references, each placed in another
    // phase of the COMMAND handshake of the next search.
    task automatic run_core_reset();
        int applied = 0;

        while (next_job < job_count) begin
            if (applied < CORE_RESETS && next_job > 0 && job_kind(next_job) == KIND_SEARCH
                    && job_kind(next_job - 1) == KIND_SEARCH && job_refs(next_job - 1) > 0
                    && !job_complete[next_job - 1]) begin
                wait (output_job > next_job - 1 || (output_job == next_job - 1 && output_beat >= 1));
                if (output_job == next_job - 1) begin
                    wait_credit();
                    core_reset_during_push(next_job, applied);
                    applied++;
                    continue;
                end
            end
            push_next();
        end
        wait_all_done();
        if (applied != CORE_RESETS)
            fail($sformatf("only %0d of %0d core resets found a search to cut", applied, CORE_RESETS));
        $display("CHECK core reset: %0d resets in mid-traffic, streams idle until the next push, registers kept",
                 applied);
        final_checks(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
    endtask

    task automatic core_reset_during_push(input int job, input int index);
        real   delay = CORE_RESET_DELAY[index];
        int    length = CORE_RESET_LENGTH[index];
        int    anchor = CORE_RESET_ANCHOR[index];
        real   fall_after_request;
        string anchor_names [3] = '{"the COMMAND request", "reg_ack rising", "the edge that sees reg_ack"};
        int    outcome = 0;
        int    latency = 0;
        int    restart;
        int    done_before;
        bit    cancelled;
        string result;
        logic [31:0] value;
        logic [31:0] must_set;
        logic [31:0] must_clear;
        string what = $sformatf("core reset %0d", index);

        program_job_registers(job);
        if (CORE_RESET_OUTPUT_WAITING[index]) begin
            u_write_dma.hold_ready = 1'b1;
            wait (m_axis_tvalid);
            do
                @(posedge clk_core);
            while (!(m_axis_tvalid && !m_axis_tready));
        end
        irq_clear(32'h1 << IRQ_JOB_DONE);
        done_before = completions;
        fork
            begin
                if (anchor == FROM_REQUEST && delay < 0.0) begin
                    wait (!rst_core_n);
                    #(-delay);
                end
                command_write(outcome, latency);
                if (outcome != 0 && outcome != REFUSE_NOT_READY)
                    fail($sformatf("%s: COMMAND refused with reason %0d", what, outcome));
                if (anchor != FROM_REQUEST && outcome != 0)
                    fail($sformatf("%s: COMMAND acknowledged before the reset refused with reason %0d", what, outcome));
            end
            begin
                case (anchor)
                    FROM_ACK: begin
                        @(posedge reg_ack);
                        #(delay);
                    end
                    FROM_ACK_SEEN: begin
                        @(posedge reg_ack);
                        @(posedge clk_reg);
                        #(delay);
                    end
                    default: begin
                        if (delay >= 0.0) begin
                            @(posedge clk_reg);
                            #(delay);
                        end
                    end
                endcase
                @(posedge clk_core);
                #(core_period / 4.0);
                rst_core_n = 1'b0;
                core_reset_fall_time = $realtime;
                status_checks = 1'b0;
                output_hold_check = 1'b0;
                core_reset_window = 1'b1;
                core_reset_acted = 1'b0;
                wait (core_reset_acted);
                if (CORE_RESET_OUTPUT_WAITING[index] && reset_beat_edges != 3)
                    fail($sformatf("%s: no m_axis beat waited from the pin falling to edge 3", what));
                u_write_dma.hold_ready = 1'b0;
                if (!CORE_RESET_PROBE[index]) begin
                    while (core_low_edges < length)
                        @(posedge clk_core);
                    release_core_reset();
                end
            end
        join
        fall_after_request = core_reset_fall_time - command_request_time;

        // The command met the reset, so it never runs whatever its outcome.
        accepts = 0;
        restart = next_job;
        program_fetch(restart);

        if (CORE_RESET_PROBE[index]) begin
            repeat (4) @(posedge clk_reg);
            reg_read(ADDR_STATUS, value);
            if (!value[3])
                fail($sformatf("%s: STATUS 0x%08h during the reset has core_not_ready clear", what, value));
            command_expect_refusal(REFUSE_NOT_READY, {what, ", COMMAND during the reset"});
            if (rst_core_n !== 1'b0)
                fail($sformatf("%s: the reset ended before the COMMAND written during it", what));
            check_job_registers(job, what);
            program_job_registers(restart);
            while (core_low_edges < length)
                @(posedge clk_core);
            release_core_reset();

            // Two STATUS reads from the first cycle on. The second samples the
            // core's flag well after the reset has ended, but within its 31
            // cycles, so both show core_not_ready.
            #(2.5 * core_period);
            reg_read(ADDR_STATUS, value);
            if (!value[3])
                fail($sformatf("%s: first STATUS after the reset 0x%08h has core_not_ready clear", what, value));
            reg_read(ADDR_STATUS, value);
            if (!value[3])
                fail($sformatf("%s: second STATUS after the reset 0x%08h has core_not_ready clear", what, value));
            push_after_core_reset(restart, MAY_REFUSE, what);
            irq_expect((32'h1 << IRQ_CORE_RESET) | (done_before > 0 ? 32'h1 << IRQ_JOB_DONE : 32'h0),
                       32'h1 << IRQ_PROTOCOL_ERROR, what);
            cancelled = last_irq_status[IRQ_COMMAND_CANCELLED];
            check_irq_pin(what);
            irq_clear(IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
            irq_expect(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE), what);
        end else begin
            check_job_registers(job, what);
            wait_core_ready(what);
            must_set = (32'h1 << IRQ_CORE_RESET) | (done_before > 0 ? 32'h1 << IRQ_JOB_DONE : 32'h0);
            must_clear = 32'h1 << IRQ_PROTOCOL_ERROR;
            if (anchor == FROM_REQUEST && delay > 70.0)
                must_clear[IRQ_COMMAND_CANCELLED] = 1'b1;
            irq_expect(must_set, must_clear, what);
            cancelled = last_irq_status[IRQ_COMMAND_CANCELLED];
            if (CORE_RESET_CANCELS[index] && outcome == 0)
                check_cancelled(what);
            check_irq_pin(what);
            irq_clear(IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
            irq_expect(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE), what);
            program_job_registers(restart);
            push_after_core_reset(restart, MUST_ACCEPT, what);
        end
        output_hold_check = 1'b1;
        result = outcome == 0 ? "accepted" : "refused";
        if (cancelled)
            result = {result, " and cancelled"};
        $display("CHECK %s: %.1f ns from %s (pin fell %.2f ns after the COMMAND request), %0d cycles, COMMAND %s, restart at %s",
                 what, delay, anchor_names[anchor], fall_after_request, length, result,
                 job_name(restart));
    endtask

    // A COMMAND accepted just before a core reset that acts inside its
    // handshake. command_cancelled is sticky, and the job must never run:
    // both streams stay idle until the next COMMAND (checked by the core
    // monitor) and the core holds no job.
    task automatic check_cancelled(input string what);
        logic [31:0] value;

        if (!last_irq_status[IRQ_COMMAND_CANCELLED]) begin
            fail_later($sformatf("%s: COMMAND accepted before a core reset inside its handshake, IRQ_STATUS 0x%02h has command_cancelled clear",
                                 what, last_irq_status));
        end else begin
            reg_read(ADDR_IRQ_STATUS, value);
            if (!value[IRQ_COMMAND_CANCELLED])
                fail($sformatf("%s: command_cancelled clear on the second read of IRQ_STATUS (0x%02h)", what, value));
        end
        repeat (CANCEL_IDLE_CYCLES) @(posedge clk_reg);
        reg_read(ADDR_STATUS, value);
        if (value[1:0] != 2 || value[2] || value[4] || value[31:16] != 0)
            fail($sformatf("%s: STATUS 0x%08h %0d cycles after the cancelled COMMAND, expected 2 credits, idle and done_count 0",
                           what, value, CANCEL_IDLE_CYCLES));
    endtask

    // A core reset leaves the register domain alone.
    task automatic check_job_registers(input int job, input string what);
        reg_expect(ADDR_JOB, job_word(job, 0) & 32'h37f3, {what, ", JOB kept"});
        reg_expect(ADDR_GEOMETRY, job_word(job, 1) & 32'hffff, {what, ", GEOMETRY kept"});
    endtask

    // Register resets right after a COMMAND, each at another point of its
    // handshake with the core, while earlier jobs run. The write DMA then
    // holds the two jobs before the last one in the queue for one more
    // register reset, and the last job is first refused on the full queue.
    task automatic run_reg_reset();
        int applied = 0;
        int latency;
        bit after_reset;
        int held_job = job_count - 3;
        int done_before = 0;
        logic [31:0] value;

        if (held_job < 1 || depends_on(held_job + 1, held_job))
            fail("the reg_reset case must end with two jobs that do not depend on each other and one more");

        while (next_job < job_count) begin
            if (next_job == held_job) begin
                wait (output_job == next_job);
                repeat (STATUS_DELAY + 2) @(posedge clk_reg);
                read_status(value, "STATUS before the queue fills");
                if (value[1:0] != 2 || value[2] || value[4] || int'(value[31:16]) != completions)
                    fail($sformatf("STATUS 0x%08h before the queue fills, expected 2 credits, idle and done_count %0d",
                                   value, completions));
                done_before = completions;
                u_write_dma.hold_ready = 1'b1;
            end
            wait_dependencies(next_job);
            wait_credit();
            program_job_registers(next_job);
            raw_command(latency, after_reset);
            note_accept(after_reset);
            accepted_job(next_job, 1'b0);
            next_job++;
            if (applied < REG_RESETS) begin
                reg_reset_after_command(applied);
                applied++;
            end
            if (next_job == held_job + 2)
                full_queue_reset(next_job, done_before);
        end
        wait_all_done();
        if (applied != REG_RESETS)
            fail($sformatf("only %0d of %0d register resets were applied", applied, REG_RESETS));
        if (!job_complete[held_job + 2])
            fail($sformatf("%s did not run after its refusal", job_name(held_job + 2)));
        $display("CHECK register reset: %0d resets after a COMMAND and one with a full queue, every accepted command ran",
                 applied);
        final_checks(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
    endtask

    // Register reset alone while the two jobs before refused_job fill the
    // queue. Credits come from the core's queue, so they must read 0 from
    // the first cycle after the reset, and a COMMAND must be refused for
    // want of a credit until a job completes.
    task automatic full_queue_reset(input int refused_job, input int done_before);
        string       what = "register reset with a full queue";
        logic [31:0] value;
        int          reads = 0;
        int          since_end;
        longint      drained_cycle = -1;

        // both entries held, handshake closed
        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
        read_status(value, {what, ", STATUS before it"});
        if (value[1:0] != 0 || value[2] || !value[4] || output_job != refused_job - 2)
            fail($sformatf("%s: STATUS 0x%08h before the reset with %0d jobs held, expected credits 0, busy and in_flight clear",
                           what, value, refused_job - output_job));

        // pin edges a quarter period after clk_reg edges
        @(posedge clk_reg);
        #(REG_PERIOD / 4.0);
        rst_reg_n = 1'b0;
        expected_refuse_reason = 0;
        repeat (FULL_QUEUE_RESET_LENGTH) @(posedge clk_reg);
        release_reg_reset();

        // from the first cycle after the reset until STATUS has seen the core
        @(posedge clk_reg);
        do begin
            reg_read(ADDR_STATUS, value);
            reads++;
            since_end = int'(reg_cycle - reg_reset_end_cycle);
            if (value[1:0] != 0)
                fail($sformatf("%s: STATUS 0x%08h %0d clk_reg cycles after the reset ended shows credits %0d, expected 0 with both queue entries held",
                               what, value, since_end, value[1:0]));
            if (value[2])
                fail($sformatf("%s: STATUS 0x%08h %0d clk_reg cycles after the reset ended shows in_flight",
                               what, value, since_end));
            if (since_end > STATUS_DELAY + 1 && (!value[4] || int'(value[31:16]) != done_before))
                fail($sformatf("%s: STATUS 0x%08h %0d clk_reg cycles after the reset ended, expected busy and done_count %0d",
                               what, value, since_end, done_before));
            check_status(value, {what, ", STATUS after it"});
        end while (since_end <= STATUS_DELAY + 1);
        if (reg_irq)
            fail($sformatf("%s: reg_irq high after the reset cleared IRQ_ENABLE", what));
        irq_expect(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE), what);
        reg_write(ADDR_IRQ_ENABLE, irq_enable_value);

        program_job_registers(refused_job);
        command_expect_refusal(REFUSE_NO_CREDIT, {what, ", COMMAND for ", job_name(refused_job)});
        if (output_job != refused_job - 2)
            fail($sformatf("%s: a held job completed before the output was released", what));

        // release the output and let the pair drain
        u_write_dma.hold_ready = 1'b0;
        do begin
            read_status(value, {what, ", STATUS while the held jobs drain"});
            if (value[1:0] > 2 || int'(value[31:16]) > done_before + 2)
                fail($sformatf("%s: STATUS 0x%08h while two jobs drain, expected credits 2 at most and done_count %0d at most",
                               what, value, done_before + 2));
            if (drained_cycle < 0 && output_job == refused_job)
                drained_cycle = reg_cycle;
        end while (drained_cycle < 0 || reg_cycle - drained_cycle <= STATUS_DELAY + 1);
        if (value[1:0] != 2 || value[2] || value[4] || int'(value[31:16]) != done_before + 2)
            fail($sformatf("%s: STATUS 0x%08h after the held jobs drained, expected exactly 2 credits, idle and done_count %0d",
                           what, value, done_before + 2));
        $display("CHECK %s: credits 0 in %0d STATUS reads from the first cycle after it, COMMAND refused with reason 1, then credits 2 and done_count %0d to %0d",
                 what, reads, done_before, done_before + 2);
    endtask

    task automatic reg_reset_after_command(input int index);
        string what = $sformatf("register reset %0d", index);
        logic [31:0] value;

        #(REG_RESET_DELAY[index]);
        rst_reg_n = 1'b0;
        expected_refuse_reason = 0;
        if (index % 3 == 0) begin
            wait (reg_reset_held);
            fork
                held_read_across_reset(ADDR_ID, ID_VALUE, what);
                begin
                    repeat (REG_RESET_LENGTH[index]) @(posedge clk_reg);
                    release_reg_reset();
                end
            join
        end else begin
            repeat (REG_RESET_LENGTH[index]) @(posedge clk_reg);
            release_reg_reset();

            // request in the first cycle after the reset ends
            @(posedge clk_reg);
            if (index % 3 == 1) begin
                reg_expect(ADDR_LAMBDA, 32'h0, {what, ", LAMBDA back to 0"});
            end else begin
                reg_read(ADDR_STATUS, value);
                check_status(value, {what, ", first STATUS"});
            end
        end
        if (reg_irq)
            fail($sformatf("%s: reg_irq high after the reset cleared IRQ_ENABLE", what));
        reg_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ", IRQ_ENABLE back to 0"});
        reg_expect(ADDR_KEEP_THRESHOLD, 32'h0, {what, ", KEEP_THRESHOLD back to 0"});
        irq_expect(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE), what);
        reg_write(ADDR_IRQ_ENABLE, irq_enable_value);
        $display("CHECK %s: %.1f ns after the COMMAND acknowledge, %0d cycles, registers back to reset values",
                 what, REG_RESET_DELAY[index], REG_RESET_LENGTH[index]);
    endtask

    // Protocol errors: a wrong TDEST in the first search with references,
    // a wrong TLAST in the first propagate job and a wrong TDEST in the
    // first decide job. Each must set protocol_error, and nothing else may.
    task automatic run_protocol();
        int injected = 0;
        int chosen [3] = '{-1, -1, -1};

        for (int job = 0; job < job_count; job++) begin
            if (chosen[0] < 0 && job_kind(job) == KIND_SEARCH && job_refs(job) > 0)
                chosen[0] = job;
            if (chosen[1] < 0 && job_kind(job) == KIND_PROPAGATE)
                chosen[1] = job;
            if (chosen[2] < 0 && job_kind(job) == KIND_DECIDE)
                chosen[2] = job;
        end
        foreach (chosen[i])
            if (chosen[i] < 0)
                fail("the protocol case needs a search with references, a propagate and a decide job");
        job_injection[chosen[0]] = INJECT_TDEST;
        job_injection[chosen[1]] = INJECT_TLAST;
        job_injection[chosen[2]] = INJECT_TDEST;

        while (next_job < job_count) begin
            int job = next_job;
            if (job_injection[job] != INJECT_NONE) begin
                for (int earlier = 0; earlier < job; earlier++)
                    wait (job_input_done[earlier]);
                repeat (STATUS_DELAY + 8) @(posedge clk_reg);
                irq_expect(32'h0, 32'h1 << IRQ_PROTOCOL_ERROR, $sformatf("before the error in %s", job_name(job)));
            end
            push_next();
            if (job_injection[job] != INJECT_NONE) begin
                wait (job_input_done[job]);
                repeat (STATUS_DELAY + 8) @(posedge clk_reg);
                irq_expect(32'h1 << IRQ_PROTOCOL_ERROR, 32'h0, $sformatf("after the error in %s", job_name(job)));
                check_irq_pin("reg_irq on protocol_error");
                irq_clear(32'h1 << IRQ_PROTOCOL_ERROR);
                injected++;
            end
        end
        wait_all_done();
        $display("CHECK protocol: %0d jobs with a wrong TDEST or TLAST set protocol_error and still gave the expected output",
                 injected);
        final_checks(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
    endtask

    // Register map, refused commands and interrupts
    task automatic run_registers();
        logic [31:0] value;
        logic [31:0] base_job;
        logic [31:0] base_geometry;
        logic [9:0]  address;
        int          latency;
        int          second_latency;
        bit          after_reset;
        logic [9:0]  writable [6] = '{ADDR_IRQ_ENABLE, ADDR_LAMBDA, ADDR_KEEP_THRESHOLD, ADDR_GEOMETRY,
                                      ADDR_JOB, ADDR_REF_DISTANCE};
        // IRQ_ENABLE gains bit 5 in release 1.3
        logic [31:0] masks [6] = '{32'h3f, 32'hff, 32'hff, 32'hffff, 32'h37f3, 32'hffff};
        logic [31:0] patterns [4] = '{32'hffff_ffff, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h0000_0000};
        int          widths [6] = '{3, 0, 1, 130, 254, 255};
        int          heights [3] = '{0, 129, 255};

        if (job_count < 3 || job_kind(0) != KIND_SEARCH || job_kind(1) != KIND_SEARCH)
            fail("the registers case must start with two searches");

        // reset values and read-only registers
        reg_expect(ADDR_ID, ID_VALUE, "ID");
        foreach (writable[i])
            reg_expect(writable[i], 32'h0, "reset value");
        reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
        reg_expect(ADDR_COMMAND, 32'h0, "COMMAND reads 0");
        reg_write(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
        reg_write(ADDR_STATUS, 32'hffff_ffff);
        read_status(value, "STATUS after a write");
        if (value != 32'h2)
            fail($sformatf("idle STATUS reads 0x%08h, expected 0x00000002", value));

        // every writable field and nothing more
        foreach (patterns[p]) begin
            foreach (writable[i])
                reg_write(writable[i], patterns[p] ^ (32'h1111_1111 * i));
            foreach (writable[i])
                reg_expect(writable[i], (patterns[p] ^ (32'h1111_1111 * i)) & masks[i], "written field");
        end
        foreach (writable[i])
            reg_write(writable[i], 32'h0);

        // unlisted addresses, including an alias of every register
        for (int bit_index = 4; bit_index < 10; bit_index++) begin
            for (int base = 0; base < 10; base++) begin
                address = 10'(base) | (10'h1 << bit_index);
                reg_write(address, 32'hffff_ffff);
                reg_expect(address, 32'h0, "unlisted address");
            end
        end
        reg_expect(ADDR_ID, ID_VALUE, "ID after writes to unlisted addresses");
        foreach (writable[i])
            reg_expect(writable[i], 32'h0, "register after writes to unlisted addresses");
        reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writes to unlisted addresses");
        read_status(value, "STATUS after writes to unlisted addresses");
        $display("CHECK register map: ID, reset values, field masks, read-only and unlisted addresses");

        // two COMMAND writes back to back, the second refused on a full queue
        program_job_registers(0);
        core_reset_window = 1'b0;
        core_reset_acted = 1'b0;
        raw_command(latency, after_reset);
        note_accept(1'b0);
        accepted_job(0, 1'b1);
        reg_read(ADDR_STATUS, value);
        if (value[1:0] != 1 || !value[2])
            fail($sformatf("STATUS 0x%08h right after a COMMAND, expected credits 1 and in_flight", value));
        program_job_registers(1);
        raw_command(latency, after_reset);
        note_accept(1'b0);
        accepted_job(1, 1'b1);
        raw_command(second_latency, after_reset);
        if (second_latency <= ACK_LATENCY)
            fail($sformatf("COMMAND written while one is in flight acknowledged after %0d cycles", second_latency));
        expected_refuse_reason = REFUSE_NO_CREDIT;
        irq_expect(32'h1 << IRQ_COMMAND_REFUSED, IRQ_ALL & ~(32'h1 << IRQ_COMMAND_REFUSED), "full queue");
        read_status(value, "STATUS with a full queue");
        if (value[1:0] != 0)
            fail($sformatf("STATUS 0x%08h with a full queue", value));
        irq_clear(32'h1 << IRQ_COMMAND_REFUSED);
        reg_write(ADDR_JOB, 32'h3);
        command_expect_refusal(REFUSE_NO_CREDIT, "invalid job with a full queue");

        // The queued jobs keep their copies.
        foreach (writable[i])
            if (writable[i] != ADDR_IRQ_ENABLE)
                reg_write(writable[i], next_random());
        program_fetch(0);
        program_fetch(1);
        wait (job_complete[1]);
        $display("CHECK commands: credits drop at once, second COMMAND waited %0d cycles, full queue refused, queued jobs keep their copies",
                 second_latency);

        // invalid jobs with credits free
        wait (output_job == pushed_jobs);
        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
        base_job = job_word(2, 0);
        base_geometry = job_word(2, 1);
        program_job_registers(2);
        reg_write(ADDR_JOB, base_job | 32'h3);
        command_expect_refusal(REFUSE_INVALID, "kind 3");
        reg_write(ADDR_JOB, base_job);
        foreach (widths[i]) begin
            reg_write(ADDR_GEOMETRY, (base_geometry & 32'hff00) | widths[i]);
            command_expect_refusal(REFUSE_INVALID, $sformatf("width %0d", widths[i]));
        end
        foreach (heights[i]) begin
            reg_write(ADDR_GEOMETRY, (base_geometry & 32'h00ff) | (heights[i] << 8));
            command_expect_refusal(REFUSE_INVALID, $sformatf("height %0d", heights[i]));
        end
        reg_write(ADDR_GEOMETRY, base_geometry);
        for (int refs = 5; refs < 8; refs++) begin
            reg_write(ADDR_JOB, (base_job & ~32'h703) | (refs << 8));
            command_expect_refusal(REFUSE_INVALID, $sformatf("search with ref_count %0d", refs));
        end
        read_status(value, "STATUS after invalid jobs");
        if (value[1:0] != 2 || value[4] || int'(value[31:16]) != 2)
            fail($sformatf("STATUS 0x%08h after invalid jobs, expected 2 credits, idle, done_count 2", value));
        $display("CHECK invalid jobs: kind 3, bad widths and heights and ref_count over 4 refused with reason 3");

        // interrupts
        reg_expect(ADDR_IRQ_STATUS, 32'h1 << IRQ_JOB_DONE, "IRQ_STATUS after two jobs");
        reg_write(ADDR_JOB, base_job | 32'h3);
        raw_command(latency, after_reset);
        expected_refuse_reason = REFUSE_INVALID;
        reg_expect(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after a refusal");
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            reg_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
            check_irq_pin($sformatf("reg_irq with enable bit %0d", bit_index));
        end
        reg_write(ADDR_IRQ_ENABLE, 32'h1a);
        check_irq_pin("reg_irq with the set bits disabled");
        reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
        reg_write(ADDR_IRQ_STATUS, 32'h0);
        reg_expect(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after writing 0");
        reg_write(ADDR_IRQ_STATUS, 32'hffff_ffe0 | 32'h1a);
        reg_expect(ADDR_IRQ_STATUS, 32'h5, "IRQ_STATUS after writing 1 to clear bits");
        reg_write(ADDR_IRQ_STATUS, 32'h4);
        reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing command_refused");
        check_irq_pin("reg_irq after clearing command_refused");
        irq_clear(32'h1);
        reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing job_done");
        check_irq_pin("reg_irq with IRQ_STATUS clear");
        irq_enable_value = IRQ_ALL;
        $display("CHECK interrupts: each enable bit alone, write 1 to clear, write 0 ignored");

        next_job = 2;
        run_remaining_jobs();
        final_checks(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
    endtask

    // Map saturation interrupt: the jobs of the map_saturation case in their order
    localparam int MAP_SEARCH = 0;
    localparam int MAP_CLAMP = 1;
    localparam int MAP_UNTOUCHED = 2;
    localparam int MAP_EXACT = 3;
    localparam int MAP_NONE = 4;
    localparam int MAP_DECIDE = 5;
    localparam int MAP_MANY = 6;
    localparam int MAP_LAST = 7;
    localparam int MAP_GATED = 8;
    localparam int MAP_BURST = 9;
    localparam int MAP_CORE_RESET = 10;
    localparam int MAP_REG_RESET = 11;
    localparam int MAP_CREDIT_FIRST = 12;
    localparam int MAP_CREDIT_SECOND = 13;
    localparam int MAP_FIRST_PHASE = 14;
    localparam int MAP_PHASE_SPAN = 12;

    // idle time around the gated job, and the core reset's length
    localparam int MAP_IDLE_CYCLES = 40;
    localparam int MAP_HELD_CYCLES = 60;
    localparam int MAP_CORE_RESET_LENGTH = 100;
    localparam int MAP_CLEAR_LIMIT = 2000;

    // The run's own reasoning gives expected; where the case data and the host's clears fix
    // the bit too, both must agree, and with must_know they must fix it.
    task automatic map_expect(input bit expected, input bit must_know, input string what);
        logic [31:0] value;
        int          known = map_saturated_expected();

        if (must_know && known == MAP_UNKNOWN)
            fail($sformatf("%s: the case data and the clears leave map_saturated open, so the check cannot run", what));
        if (known != MAP_UNKNOWN && known != int'(expected))
            fail($sformatf("%s: the run expects map_saturated %0d, the case data gives %0d", what, expected, known));
        reg_read(ADDR_IRQ_STATUS, value);
        last_irq_status = value;
        if (value[IRQ_MAP_SATURATED] !== expected || value[31:6] != 0)
            fail($sformatf("%s: IRQ_STATUS 0x%02h, expected map_saturated %s", what, value, set_or_clear(expected)));
    endtask

    function automatic string set_or_clear(bit value);
        return value ? "set" : "clear";
    endfunction

    function automatic int map_ceiling_beats_from(int job, int first_beat);
        int count = 0;

        for (int beat = first_beat; beat < job_beats(job); beat++)
            count += map_ceiling_beat[job_first_beat[job] + beat];
        return count;
    endfunction

    function automatic void check_map_case();
        int width;
        int height;

        if (job_count <= MAP_FIRST_PHASE || job_kind(MAP_SEARCH) != KIND_SEARCH || job_kind(MAP_DECIDE) != KIND_DECIDE)
            fail("the map_saturation case must have more than 14 jobs, a search first and a decide sixth");
        for (int job = MAP_CLAMP; job < job_count; job++)
            if (job != MAP_DECIDE && job_kind(job) != KIND_PROPAGATE)
                fail($sformatf("map_saturation: %s must be a propagate job", job_name(job)));
        if (map_ceiling_count[MAP_CLAMP] == 0 || map_ceiling_count[MAP_UNTOUCHED] != 1 || map_ceiling_count[MAP_EXACT] != 1
                || map_ceiling_count[MAP_NONE] != 0 || map_ceiling_count[MAP_GATED] != 0)
            fail("map_saturation: the clamp job needs ceiling entries, the untouched and exact jobs one each, the none and gated jobs none");
        if (map_ceiling_count[MAP_MANY] <= 60 || map_ceiling_count[MAP_LAST] != 1
                || !map_ceiling_beat[job_first_beat[MAP_LAST] + job_beats(MAP_LAST) - 1])
            fail("map_saturation: the many job needs more events than one mailbox round takes, the last-beat job one event in its last beat");
        width = job_width(MAP_BURST);
        height = job_height(MAP_BURST);
        if (height < 3 || map_ceiling_beats_from(MAP_BURST, 0) == map_ceiling_beats_from(MAP_BURST, (height - 2) * width)
                || map_ceiling_beats_from(MAP_BURST, (height - 2) * width) == 0)
            fail("map_saturation: the burst job needs ceiling entries before and in its last two rows");
        width = job_width(MAP_CORE_RESET);
        if (map_ceiling_beats_from(MAP_CORE_RESET, 0) == 0 || map_ceiling_beats_from(MAP_CORE_RESET, width) != 0
                || job_height(MAP_CORE_RESET) < 3)
            fail("map_saturation: the core-reset job needs ceiling entries in row 0 alone");
        width = job_width(MAP_REG_RESET);
        height = job_height(MAP_REG_RESET);
        if (height < 3 || map_ceiling_beats_from(MAP_REG_RESET, (height - 2) * width) == 0
                || map_ceiling_beats_from(MAP_REG_RESET, 0) == map_ceiling_beats_from(MAP_REG_RESET, (height - 2) * width))
            fail("map_saturation: the register-reset job needs ceiling entries before and in its last two rows");
        if (map_ceiling_count[MAP_CREDIT_FIRST] != 0 || map_ceiling_count[MAP_CREDIT_SECOND] != 0)
            fail("map_saturation: the two credit jobs need no ceiling entry");
        for (int job = MAP_FIRST_PHASE; job < job_count; job++)
            if (map_ceiling_count[job] != 1)
                fail($sformatf("map_saturation: %s needs exactly one ceiling entry", job_name(job)));
    endfunction

    // every pushed job out, committed and counted in the captured done_count
    task automatic map_wait_idle();
        wait (output_job == pushed_jobs);
        wait (commits.size() == 0);
        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
    endtask

    // A push whose input the fetch DMA does not get yet
    task automatic push_held(input int job);
        int     outcome;
        int     latency;
        longint taken = input_beats_taken;
        bit     after_reset;

        program_job_registers(job);
        wait_dependencies(job);
        wait_credit();
        raw_command(latency, after_reset);
        accepted_job(job, 1'b1);
        command_outcome(outcome, after_reset, taken);
        if (outcome != 0)
            fail($sformatf("COMMAND for %s refused with reason %0d", job_name(job), outcome));
        next_job = job + 1;
    endtask

    // The fetch DMA gets all but the last held beats of the job, which are the records and
    // source entries of its last row when held is its width.
    task automatic fetch_all_but(input int job, input int held, output logic [131:0] rest [$]);
        logic [131:0] beats [$];

        build_job(beats, job);
        for (int i = 0; i < beats.size(); i++) begin
            if (i < beats.size() - held)
                u_fetch_dma.push_beat(beats[i][127:0], beats[i][130:128], beats[i][131]);
            else
                rest.push_back(beats[i]);
        end
        input_job.push_back(job);
        input_remaining.push_back(beats.size());
        job_input_done[job] = 1'b0;
    endtask

    function automatic void fetch_rest(ref logic [131:0] rest [$]);
        foreach (rest[i])
            u_fetch_dma.push_beat(rest[i][127:0], rest[i][130:128], rest[i][131]);
        rest.delete();
    endfunction

    // A job pushed with job_done and map_saturated clear. The read that first shows job_done
    // must also show the job's map_saturated from the case data.
    task automatic map_job_on_done(input int job, input string what, input int phase = -1, input bit report = 1'b1);
        logic [31:0] value;
        int          polls = 0;
        bit          expected = map_job_saturates(job);

        if (next_job != job)
            fail($sformatf("map_saturation: %s comes out of order", job_name(job)));
        map_wait_idle();
        irq_clear((32'h1 << IRQ_JOB_DONE) | (32'h1 << IRQ_MAP_SATURATED));
        map_expect(1'b0, 1'b1, {what, ", before it"});
        if (phase >= 0)
            do
                @(posedge clk_reg);
            while (reg_cycle % MAP_PHASE_SPAN != phase);
        push_next();
        do begin
            reg_read(ADDR_IRQ_STATUS, value);
            polls++;
            if (polls > POLL_LIMIT)
                fail($sformatf("%s: job_done stays clear", what));
        end while (!value[IRQ_JOB_DONE]);
        if (value[IRQ_MAP_SATURATED] !== expected)
            fail($sformatf("%s: IRQ_STATUS 0x%02h on job_done, expected map_saturated %s", what, value,
                           set_or_clear(expected)));
        map_wait_idle();
        map_expect(expected, 1'b1, {what, ", after it"});
        if (report)
            $display("CHECK map_saturated %s: %s on the read that first shows job_done, %0d ceiling beats",
                 what, set_or_clear(expected), map_ceiling_count[job]);
    endtask

    // IRQ_ENABLE bit 5 reads back as written, and reg_irq follows it
    task automatic map_enable(input logic [31:0] enable, input bit pin, input string what);
        reg_write(ADDR_IRQ_ENABLE, enable);
        reg_expect(ADDR_IRQ_ENABLE, enable, {what, ", IRQ_ENABLE read back"});
        check_irq_pin(what);
        if (reg_irq !== pin)
            fail($sformatf("%s: reg_irq %0d with IRQ_ENABLE 0x%02h", what, reg_irq, enable));
    endtask

    task automatic map_enable_checks();
        logic [31:0] only = 32'h1 << IRQ_MAP_SATURATED;

        irq_clear(IRQ_ALL & ~only);
        irq_expect(32'h0, IRQ_ALL & ~only, "map_saturated alone");
        if (!last_irq_status[IRQ_MAP_SATURATED])
            fail("map_saturated clear before the enable checks");
        map_enable(only, 1'b1, "map_saturated with its enable alone");
        map_enable(IRQ_ALL & ~only, 1'b0, "map_saturated with every other enable");
        map_enable(IRQ_ALL, 1'b1, "map_saturated with every enable");
        map_enable(32'h0, 1'b0, "map_saturated with no enable");
        map_enable(only, 1'b1, "map_saturated with its enable again");
        irq_clear(only);
        map_expect(1'b0, 1'b1, "map_saturated cleared with its enable on");
        check_irq_pin("reg_irq after clearing map_saturated");
        if (reg_irq)
            fail("reg_irq high after clearing map_saturated with only its enable on");
        reg_write(ADDR_IRQ_ENABLE, irq_enable_value);
        $display("CHECK map_saturated enable: IRQ_ENABLE bit 5 reads back as written, reg_irq follows it on and off");
    endtask

    // The last-beat job leaves its ceiling entry in the engine's output register. Neither the
    // idle time after it nor a propagate job waiting for input, both with the engine's clock
    // gate closed, may count it again.
    task automatic map_gate_check();
        string what = "clock gate closed after a ceiling beat";

        map_wait_idle();
        repeat (MAP_IDLE_CYCLES) @(posedge clk_reg);
        irq_clear(32'h1 << IRQ_MAP_SATURATED);
        map_expect(1'b0, 1'b1, {what, ", cleared while idle"});
        repeat (MAP_IDLE_CYCLES) @(posedge clk_reg);
        map_expect(1'b0, 1'b1, {what, ", idle after the clear"});
        push_held(MAP_GATED);
        repeat (MAP_HELD_CYCLES) @(posedge clk_reg);
        if (output_job != MAP_GATED || output_beat != 0)
            fail($sformatf("%s: %s gave output before its input", what, job_name(MAP_GATED)));
        map_expect(1'b0, 1'b1, {what, ", propagate job waiting for its input"});
        program_fetch(MAP_GATED);
        map_wait_idle();
        map_expect(1'b0, 1'b1, {what, ", after a job with no ceiling entry"});
        $display("CHECK map_saturated %s: stays clear through %0d idle cycles and %0d cycles of a job without input",
                 what, 2 * MAP_IDLE_CYCLES, MAP_HELD_CYCLES);
    endtask

    // Writes of 1 to map_saturated back to back while rows of ceiling entries leave the engine,
    // so that some meet a capture that raises the bit. The host cannot see the capture's cycle,
    // so the meeting itself is not checked. The last row's records are held back until the
    // clears are over, and the rows that wait for them must then raise the bit.
    task automatic map_burst();
        string        what = "writes of 1 during a saturating job";
        int           width = job_width(MAP_BURST);
        int           drained = (job_height(MAP_BURST) - 2) * width;
        int           clears = 0;
        logic [131:0] rest [$];

        map_wait_idle();
        push_held(MAP_BURST);
        fetch_all_but(MAP_BURST, width, rest);
        wait (output_job == MAP_BURST && output_beat >= 1);
        while (output_job == MAP_BURST && output_beat < drained) begin
            irq_clear(32'h1 << IRQ_MAP_SATURATED);
            clears++;
            if (clears > MAP_CLEAR_LIMIT)
                fail($sformatf("%s: rows 0 to %0d have not left after %0d clears", what, job_height(MAP_BURST) - 3, clears));
        end
        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
        if (output_job != MAP_BURST || output_beat != drained)
            fail($sformatf("%s: %0d beats left before the last row's records, expected %0d", what, output_beat, drained));
        irq_clear(32'h1 << IRQ_MAP_SATURATED);
        map_expect(1'b0, 1'b0, {what, ", last row's records held back"});
        fetch_rest(rest);
        wait (job_complete[MAP_BURST]);
        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
        map_expect(1'b1, 1'b0, {what, ", after the held rows left"});
        $display("CHECK map_saturated %s: %0d clears while %0d ceiling beats left, clear with the job held, set after its last rows",
                 what, clears, drained);
    endtask

    // Core reset alone after row 0's events were captured and cleared, with the output held.
    // It clears the pending flag and raises nothing.
    task automatic map_core_reset();
        string what = "core reset with a saturating job running";
        int    width = job_width(MAP_CORE_RESET);
        int    done_before;

        map_wait_idle();
        push_next();
        wait (output_job == MAP_CORE_RESET && output_beat >= width);
        u_write_dma.hold_ready = 1'b1;
        do
            @(posedge clk_core);
        while (!(m_axis_tvalid && !m_axis_tready));
        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
        irq_clear(IRQ_ALL);
        map_expect(1'b0, 1'b1, {what, ", cleared before it"});
        if (job_complete[MAP_CORE_RESET])
            fail($sformatf("%s: %s completed with its output held", what, job_name(MAP_CORE_RESET)));
        done_before = completions;

        @(posedge clk_core);
        #(core_period / 4.0);
        rst_core_n = 1'b0;
        core_reset_fall_time = $realtime;
        status_checks = 1'b0;
        output_hold_check = 1'b0;
        core_reset_window = 1'b1;
        core_reset_acted = 1'b0;
        wait (core_reset_acted);
        u_write_dma.hold_ready = 1'b0;
        map_expect(1'b0, 1'b1, {what, ", during it"});
        while (core_low_edges < MAP_CORE_RESET_LENGTH)
            @(posedge clk_core);
        release_core_reset();

        // first clk_reg cycle after the reset ends
        #(2.5 * core_period);
        map_expect(1'b0, 1'b1, {what, ", first cycle after it"});
        wait_core_ready(what);
        irq_expect((32'h1 << IRQ_CORE_RESET) | (done_before > 0 ? 32'h1 << IRQ_JOB_DONE : 32'h0),
                   32'h1 << IRQ_PROTOCOL_ERROR, what);
        map_expect(1'b0, 1'b1, {what, ", core ready again"});
        irq_clear(IRQ_ALL);

        // The job runs again from the start, so its first input is after the clear.
        job_first_input_cycle[MAP_CORE_RESET] = -1;
        program_fetch(MAP_CORE_RESET);
        program_job_registers(MAP_CORE_RESET);
        push_after_core_reset(MAP_CORE_RESET, MUST_ACCEPT, what);
        output_hold_check = 1'b1;
        map_wait_idle();
        map_expect(1'b1, 1'b1, {what, ", after the job ran again"});
        $display("CHECK map_saturated %s: clear during it, in the first cycle after it and once the core is ready, set after the job ran again",
                 what);
    endtask

    // Register reset alone while rows 0 and 1 leave, with the last row's records held back.
    // Their events may fall in the snapshot that the first capture after the reset takes and
    // loses. The held rows leave later in the reset, after that snapshot, and the job completes
    // there too, so the second capture after the reset raises map_saturated and job_done at once.
    task automatic map_reg_reset();
        string        what = "register reset with a saturating job running";
        int           width = job_width(MAP_REG_RESET);
        int           drained = (job_height(MAP_REG_RESET) - 2) * width;
        int           beats_at_reset;
        int           since_end;
        int           set_at = -1;
        logic [31:0]  value;
        logic [131:0] rest [$];

        map_wait_idle();
        push_held(MAP_REG_RESET);
        fetch_all_but(MAP_REG_RESET, width, rest);
        wait (output_job == MAP_REG_RESET && output_beat >= 1);
        @(posedge clk_reg);
        #(REG_PERIOD / 4.0);
        rst_reg_n = 1'b0;
        expected_refuse_reason = 0;
        repeat (2) @(posedge clk_reg);
        beats_at_reset = output_beat;
        repeat (2) @(posedge clk_reg);
        wait (output_beat >= drained);
        repeat (2) @(posedge clk_reg);
        if (beats_at_reset >= drained)
            fail($sformatf("%s: no ceiling beat left the engine during the reset", what));

        // past the last snapshot that the core can load in the reset's first cycles
        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
        if (output_job != MAP_REG_RESET || output_beat != drained)
            fail($sformatf("%s: %0d beats left before the last row's records, expected %0d", what, output_beat, drained));
        fetch_rest(rest);
        wait (job_complete[MAP_REG_RESET]);
        repeat (2) @(posedge clk_reg);
        release_reg_reset();

        // first clk_reg cycle after the reset ends
        @(posedge clk_reg);
        map_expect(1'b0, 1'b0, {what, ", first cycle after it"});
        if (reg_irq)
            fail($sformatf("%s: reg_irq high after the reset cleared IRQ_ENABLE", what));
        reg_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ", IRQ_ENABLE back to 0"});

        // The held rows left after the lost snapshot, so the second capture reports their events.
        do begin
            reg_read(ADDR_IRQ_STATUS, value);
            since_end = int'(reg_cycle - reg_reset_end_cycle);
            if (value[IRQ_MAP_SATURATED] !== value[IRQ_JOB_DONE] || value[31:6] != 0)
                fail($sformatf("%s: IRQ_STATUS 0x%02h %0d clk_reg cycles after the reset ended, expected map_saturated and job_done to rise together at the second capture",
                               what, value, since_end));
            if (value[IRQ_MAP_SATURATED] && set_at < 0)
                set_at = since_end;
        end while (since_end <= MAP_SECOND_CAPTURE + 2);
        if (!value[IRQ_MAP_SATURATED])
            fail($sformatf("%s: IRQ_STATUS 0x%02h %0d clk_reg cycles after the reset ended, expected map_saturated set by the held rows' events",
                           what, value, since_end));
        reg_write(ADDR_IRQ_ENABLE, irq_enable_value);
        map_expect(1'b1, 1'b0, {what, ", after the held rows left"});
        check_irq_pin(what);
        $display("CHECK map_saturated %s: %0d ceiling beats early in it and %0d later, clear with its enable from the first cycle after it, set with job_done by a read %0d clk_reg cycles after it",
                 what, map_ceiling_beats_from(MAP_REG_RESET, beats_at_reset) - map_ceiling_beats_from(MAP_REG_RESET, drained),
                 map_ceiling_beats_from(MAP_REG_RESET, drained), set_at);
    endtask

    // map_saturated, its enable and reg_irq as a COMMAND write must leave them
    task automatic map_irq_kept(input string what);
        logic [31:0] enable;

        map_expect(1'b1, 1'b0, what);
        reg_read(ADDR_IRQ_ENABLE, enable);
        if (enable !== irq_enable_value)
            fail($sformatf("%s: IRQ_ENABLE 0x%02h, expected 0x%02h with bit 5 set", what, enable, irq_enable_value));
        if (reg_irq !== 1'b1)
            fail($sformatf("%s: reg_irq %0d with map_saturated and its enable set", what, reg_irq));
    endtask

    // COMMAND writes while map_saturated and its enable are set, after the register reset left
    // the bit set. The two credit jobs are accepted with their input held back, so they fill the
    // queue, and the writes after them are refused for want of a credit. No write of either kind
    // may touch the bit, its enable or reg_irq.
    task automatic map_credit_check();
        string       what = "COMMAND writes with map_saturated set";
        logic [31:0] status;

        if (!irq_enable_value[IRQ_MAP_SATURATED])
            fail($sformatf("%s: IRQ_ENABLE bit 5 is off in this run, so the check cannot run", what));
        map_wait_idle();
        map_irq_kept({what, ", before them"});

        // accepted writes
        for (int job = MAP_CREDIT_FIRST; job <= MAP_CREDIT_SECOND; job++) begin
            push_held(job);
            map_irq_kept($sformatf("%s, after the one for %s", what, job_name(job)));
        end

        // refused writes, before and after a STATUS read of the full queue
        command_expect_refusal(REFUSE_NO_CREDIT, {what, ", first write with the queue full"});
        map_irq_kept({what, ", after the first refusal"});
        read_status(status, {what, ", STATUS with the queue full"});
        if (status[1:0] != 0)
            fail($sformatf("%s: STATUS 0x%08h with both credit jobs held, expected credits 0", what, status));
        command_expect_refusal(REFUSE_NO_CREDIT, {what, ", second write with the queue full"});
        map_irq_kept({what, ", after the second refusal"});

        // release both jobs' input
        program_fetch(MAP_CREDIT_FIRST);
        program_fetch(MAP_CREDIT_SECOND);
        map_wait_idle();
        map_irq_kept({what, ", after the credit jobs ran"});
        $display("CHECK map_saturated %s: set with its enable and reg_irq high after 2 accepted writes and 2 refused for want of a credit",
                 what);
    endtask

    task automatic run_map_saturation();
        check_map_case();
        map_wait_idle();
        map_job_on_done(MAP_CLAMP, "clamps in both maps and both entries of a word");
        map_enable_checks();
        map_job_on_done(MAP_UNTOUCHED, "entry loaded at the ceiling and left untouched");
        map_job_on_done(MAP_EXACT, "2^24 - 2 plus 1");
        map_job_on_done(MAP_NONE, "no entry at the ceiling");
        map_job_on_done(MAP_DECIDE, "decide job over ceiling entries");
        push_next();
        map_wait_idle();
        map_expect(1'b1, 1'b1, "after events over several mailbox rounds");
        map_job_on_done(MAP_LAST, "one event in the job's last beat");
        map_gate_check();
        map_burst();
        map_core_reset();
        map_reg_reset();
        map_credit_check();

        // one event a job, pushed in every phase of a 12-cycle frame of clk_reg
        for (int job = MAP_FIRST_PHASE; job < job_count; job++)
            map_job_on_done(job, $sformatf("one event, %s", job_name(job)), (job - MAP_FIRST_PHASE) % MAP_PHASE_SPAN, 1'b0);
        $display("CHECK map_saturated on job_done: %0d jobs of one event each, pushed in every phase of %0d clk_reg cycles",
                 job_count - MAP_FIRST_PHASE, MAP_PHASE_SPAN);
        wait_all_done();
        final_checks(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
    endtask

    // Main program

    initial begin
        load_case();
        load_map_events();
        case (case_name)
            "stalls": begin
                u_fetch_dma.configure(35, seed);
                u_write_dma.configure(55, seed);
                fill_unused_bits = 1'b1;
            end
            "saturate": u_write_dma.configure(33, seed);
            "protocol": fill_unused_bits = 1'b1;
            "map_saturation": begin
                u_write_dma.configure(100, seed);
                fill_unused_bits = 1'b1;
            end
            default: u_write_dma.configure(100, seed);
        endcase
        power_up(case_name != "registers");
        case (case_name)
            "workload": run_workload();
            "core_reset": run_core_reset();
            "reg_reset": run_reg_reset();
            "protocol": run_protocol();
            "registers": run_registers();
            "map_saturation": run_map_saturation();
            default: run_plain();
        endcase
        if (late_failures > 0)
            fail($sformatf("%0d failures reported above", late_failures));
        $display("BENCH PASS");
        $finish;
    end

endmodule
