diff -ru a/tb/hub_tb.sv b/tb/hub_tb.sv
--- a/tb/hub_tb.sv
+++ b/tb/hub_tb.sv
@@ -39,7 +39,9 @@
     localparam int IRQ_COMMAND_REFUSED = 2;
     localparam int IRQ_COMMAND_CANCELLED = 3;
     localparam int IRQ_CORE_RESET = 4;
-    localparam logic [31:0] IRQ_ALL = 32'h1f;
+    localparam int IRQ_MAP_SATURATED = 5;
+    // release 1.3 adds map_saturated as bit 5
+    localparam logic [31:0] IRQ_ALL = 32'h3f;
     localparam int REFUSE_NO_CREDIT = 1;
     localparam int REFUSE_NOT_READY = 2;
     localparam int REFUSE_INVALID = 3;
@@ -757,6 +759,7 @@
                            job_first_beat[output_job] + output_beat, describe_beat(got),
                            describe_beat(expected)));
         commit_beat(output_job, output_beat, m_axis_tdata);
+        note_map_beat(output_job, output_beat);
         beats_checked++;
         last_progress_cycle = core_cycle;
         output_beat++;
@@ -825,6 +828,117 @@
             register_known[i] = 1'b0;
     end
 
+    // Map saturation, release 1.3
+
+    // A beat's event reaches the pending flag before the beat moves on m_axis, and a capture
+    // of the mailbox follows within 12 cycles of clk_reg. One more cycle covers the read.
+    localparam realtime MAP_CAPTURE_TIME = (STATUS_DELAY + 1) * REG_PERIOD;
+    // second capture after a register reset ends, at most this many cycles of clk_reg after it
+    localparam int MAP_SECOND_CAPTURE = 24;
+    localparam int MAP_UNKNOWN = 2;
+
+    bit      map_ceiling_beat [MAX_BEATS];
+    int      map_ceiling_count [MAX_JOBS];
+    realtime map_clear_from = 0.0;
+    longint  map_clear_until_cycle = 0;
+    bit      map_clear_open = 1'b0;
+    realtime map_raise_until = -1.0;
+    realtime map_event_time = -1.0;
+
+    // map beats at the ceiling, against the model's count and bit in jobs.hex word 15
+    function automatic void load_map_events();
+        for (int job = 0; job < job_count; job++) begin
+            logic [31:0] word = job_word(job, 15);
+            int          count = 0;
+
+            for (int beat = job_first_beat[job]; beat < job_first_beat[job] + job_beats(job); beat++) begin
+                map_ceiling_beat[beat] = expected_beats[beat][65:64] == 2'd1 && expected_beats[beat][23:0] == 24'hff_ffff;
+                if (map_ceiling_beat[beat])
+                    count++;
+            end
+            map_ceiling_count[job] = count;
+            if (int'(word[31:16]) != count || word[8] != (count > 0) || word[15:9] != 0 || word[7:4] != 0)
+                fail($sformatf("jobs.hex: %s gives %0d map entries at the ceiling and map_saturated %0d, expected.hex has %0d",
+                               job_name(job), word[31:16], word[8], count));
+        end
+    endfunction
+
+    function automatic bit map_job_saturates(int job);
+        return job_word(job, 15) >> 8 & 32'h1;
+    endfunction
+
+    // a ceiling beat of a pushed or fetched job that has not yet moved on m_axis
+    function automatic bit map_ceiling_ahead();
+        int last = pushed_jobs - 1;
+
+        if (input_job.size() > 0 && input_job[input_job.size() - 1] > last)
+            last = input_job[input_job.size() - 1];
+        for (int job = output_job; job <= last; job++)
+            for (int beat = job == output_job ? output_beat : 0; beat < job_beats(job); beat++)
+                if (map_ceiling_beat[job_first_beat[job] + beat])
+                    return 1'b1;
+        return 1'b0;
+    endfunction
+
+    // IRQ_STATUS.map_saturated as the case data and the host's own clears fix it: 1 once a
+    // ceiling beat of a job that started after the last clear has been captured, 0 when the
+    // last clear came after every event that could still be captured, else MAP_UNKNOWN.
+    function automatic int map_saturated_expected();
+        if (map_event_time >= 0.0 && $realtime >= map_event_time + MAP_CAPTURE_TIME)
+            return 1;
+        if (!map_clear_open && map_clear_from > map_raise_until && !map_ceiling_ahead())
+            return 0;
+        return MAP_UNKNOWN;
+    endfunction
+
+    function automatic void note_map_beat(int job, int beat);
+        if (!map_ceiling_beat[job_first_beat[job] + beat])
+            return;
+        if ($realtime + MAP_CAPTURE_TIME > map_raise_until)
+            map_raise_until = $realtime + MAP_CAPTURE_TIME;
+        if (rst_core_n && job_first_input_cycle[job] > map_clear_until_cycle)
+            map_event_time = $realtime;
+    endfunction
+
+    // writes of 1 to map_saturated, from the first edge that can sample them to the acknowledge
+    always @(posedge clk_reg) begin
+        if (rst_reg_n && reg_req && reg_we && reg_addr == ADDR_IRQ_STATUS && reg_wdata[IRQ_MAP_SATURATED]) begin
+            if (!map_clear_open) begin
+                map_clear_open = 1'b1;
+                map_clear_from = $realtime;
+                map_event_time = -1.0;
+            end
+            if (reg_ack) begin
+                map_clear_open = 1'b0;
+                map_clear_until_cycle = core_cycle + 1;
+            end
+        end
+    end
+
+    // A register reset loses the events in the snapshot that the first capture after it takes,
+    // and the bench cannot tell which those are. Those after it wait in the pending flag and are
+    // reported by the second capture after the reset ends.
+    always @(negedge rst_reg_n) begin
+        map_clear_from = $realtime;
+        map_clear_until_cycle = 64'h7fff_ffff_ffff_ffff;
+        map_event_time = -1.0;
+    end
+
+    always @(posedge rst_reg_n) begin
+        map_clear_until_cycle = core_cycle + longint'($ceil((STATUS_DELAY + 3) * REG_PERIOD / core_period));
+        if (map_raise_until > map_clear_from && $realtime + (MAP_SECOND_CAPTURE + 3) * REG_PERIOD > map_raise_until)
+            map_raise_until = $realtime + (MAP_SECOND_CAPTURE + 3) * REG_PERIOD;
+    end
+
+    // A core reset loses the events not yet captured, and one captured just before it acts
+    // still raises the bit.
+    always @(negedge rst_core_n) begin
+        if (map_ceiling_ahead() && $realtime + 4 * core_period + 2 * REG_PERIOD > map_raise_until)
+            map_raise_until = $realtime + 4 * core_period + 2 * REG_PERIOD;
+        if ($realtime < map_event_time + MAP_CAPTURE_TIME)
+            map_event_time = -1.0;
+    end
+
     // Register port access
 
     task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
@@ -918,10 +1032,16 @@
 
     task automatic irq_expect(input logic [31:0] must_set, input logic [31:0] must_clear, input string what);
         logic [31:0] value;
+        int          map_expected = map_saturated_expected();
 
         reg_read(ADDR_IRQ_STATUS, value);
         last_irq_status = value;
-        if ((value & must_set) != must_set || (value & must_clear) != 0 || value[31:5] != 0)
+        if (map_expected == 0 && map_saturated_expected() != 0)
+            map_expected = MAP_UNKNOWN;
+        must_set[IRQ_MAP_SATURATED] = map_expected == 1;
+        must_clear[IRQ_MAP_SATURATED] = map_expected == 0;
+        // release 1.3: bits 31:6 read 0, and bit 5 as the case data gives it
+        if ((value & must_set) != must_set || (value & must_clear) != 0 || value[31:6] != 0)
             fail($sformatf("%s: IRQ_STATUS 0x%02h, expected bits 0x%02h set and 0x%02h clear",
                            what, value, must_set, must_clear));
     endtask
@@ -1792,7 +1912,8 @@
         bit          after_reset;
         logic [9:0]  writable [6] = '{ADDR_IRQ_ENABLE, ADDR_LAMBDA, ADDR_KEEP_THRESHOLD, ADDR_GEOMETRY,
                                       ADDR_JOB, ADDR_REF_DISTANCE};
-        logic [31:0] masks [6] = '{32'h1f, 32'hff, 32'hff, 32'hffff, 32'h37f3, 32'hffff};
+        // IRQ_ENABLE gains bit 5 in release 1.3
+        logic [31:0] masks [6] = '{32'h3f, 32'hff, 32'hff, 32'hffff, 32'h37f3, 32'hffff};
         logic [31:0] patterns [4] = '{32'hffff_ffff, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h0000_0000};
         int          widths [6] = '{3, 0, 1, 130, 254, 255};
         int          heights [3] = '{0, 129, 255};
@@ -1932,10 +2053,469 @@
         final_checks(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
     endtask
 
+    // Map saturation interrupt: the jobs of the map_saturation case in their order
+    localparam int MAP_SEARCH = 0;
+    localparam int MAP_CLAMP = 1;
+    localparam int MAP_UNTOUCHED = 2;
+    localparam int MAP_EXACT = 3;
+    localparam int MAP_NONE = 4;
+    localparam int MAP_DECIDE = 5;
+    localparam int MAP_MANY = 6;
+    localparam int MAP_LAST = 7;
+    localparam int MAP_GATED = 8;
+    localparam int MAP_BURST = 9;
+    localparam int MAP_CORE_RESET = 10;
+    localparam int MAP_REG_RESET = 11;
+    localparam int MAP_CREDIT_FIRST = 12;
+    localparam int MAP_CREDIT_SECOND = 13;
+    localparam int MAP_FIRST_PHASE = 14;
+    localparam int MAP_PHASE_SPAN = 12;
+
+    // idle time around the gated job, and the core reset's length
+    localparam int MAP_IDLE_CYCLES = 40;
+    localparam int MAP_HELD_CYCLES = 60;
+    localparam int MAP_CORE_RESET_LENGTH = 100;
+    localparam int MAP_CLEAR_LIMIT = 2000;
+
+    // The run's own reasoning gives expected; where the case data and the host's clears fix
+    // the bit too, both must agree, and with must_know they must fix it.
+    task automatic map_expect(input bit expected, input bit must_know, input string what);
+        logic [31:0] value;
+        int          known = map_saturated_expected();
+
+        if (must_know && known == MAP_UNKNOWN)
+            fail($sformatf("%s: the case data and the clears leave map_saturated open, so the check cannot run", what));
+        if (known != MAP_UNKNOWN && known != int'(expected))
+            fail($sformatf("%s: the run expects map_saturated %0d, the case data gives %0d", what, expected, known));
+        reg_read(ADDR_IRQ_STATUS, value);
+        last_irq_status = value;
+        if (value[IRQ_MAP_SATURATED] !== expected || value[31:6] != 0)
+            fail($sformatf("%s: IRQ_STATUS 0x%02h, expected map_saturated %s", what, value, set_or_clear(expected)));
+    endtask
+
+    function automatic string set_or_clear(bit value);
+        return value ? "set" : "clear";
+    endfunction
+
+    function automatic int map_ceiling_beats_from(int job, int first_beat);
+        int count = 0;
+
+        for (int beat = first_beat; beat < job_beats(job); beat++)
+            count += map_ceiling_beat[job_first_beat[job] + beat];
+        return count;
+    endfunction
+
+    function automatic void check_map_case();
+        int width;
+        int height;
+
+        if (job_count <= MAP_FIRST_PHASE || job_kind(MAP_SEARCH) != KIND_SEARCH || job_kind(MAP_DECIDE) != KIND_DECIDE)
+            fail("the map_saturation case must have more than 14 jobs, a search first and a decide sixth");
+        for (int job = MAP_CLAMP; job < job_count; job++)
+            if (job != MAP_DECIDE && job_kind(job) != KIND_PROPAGATE)
+                fail($sformatf("map_saturation: %s must be a propagate job", job_name(job)));
+        if (map_ceiling_count[MAP_CLAMP] == 0 || map_ceiling_count[MAP_UNTOUCHED] != 1 || map_ceiling_count[MAP_EXACT] != 1
+                || map_ceiling_count[MAP_NONE] != 0 || map_ceiling_count[MAP_GATED] != 0)
+            fail("map_saturation: the clamp job needs ceiling entries, the untouched and exact jobs one each, the none and gated jobs none");
+        if (map_ceiling_count[MAP_MANY] <= 60 || map_ceiling_count[MAP_LAST] != 1
+                || !map_ceiling_beat[job_first_beat[MAP_LAST] + job_beats(MAP_LAST) - 1])
+            fail("map_saturation: the many job needs more events than one mailbox round takes, the last-beat job one event in its last beat");
+        width = job_width(MAP_BURST);
+        height = job_height(MAP_BURST);
+        if (height < 3 || map_ceiling_beats_from(MAP_BURST, 0) == map_ceiling_beats_from(MAP_BURST, (height - 2) * width)
+                || map_ceiling_beats_from(MAP_BURST, (height - 2) * width) == 0)
+            fail("map_saturation: the burst job needs ceiling entries before and in its last two rows");
+        width = job_width(MAP_CORE_RESET);
+        if (map_ceiling_beats_from(MAP_CORE_RESET, 0) == 0 || map_ceiling_beats_from(MAP_CORE_RESET, width) != 0
+                || job_height(MAP_CORE_RESET) < 3)
+            fail("map_saturation: the core-reset job needs ceiling entries in row 0 alone");
+        width = job_width(MAP_REG_RESET);
+        height = job_height(MAP_REG_RESET);
+        if (height < 3 || map_ceiling_beats_from(MAP_REG_RESET, (height - 2) * width) == 0
+                || map_ceiling_beats_from(MAP_REG_RESET, 0) == map_ceiling_beats_from(MAP_REG_RESET, (height - 2) * width))
+            fail("map_saturation: the register-reset job needs ceiling entries before and in its last two rows");
+        if (map_ceiling_count[MAP_CREDIT_FIRST] != 0 || map_ceiling_count[MAP_CREDIT_SECOND] != 0)
+            fail("map_saturation: the two credit jobs need no ceiling entry");
+        for (int job = MAP_FIRST_PHASE; job < job_count; job++)
+            if (map_ceiling_count[job] != 1)
+                fail($sformatf("map_saturation: %s needs exactly one ceiling entry", job_name(job)));
+    endfunction
+
+    // every pushed job out, committed and counted in the captured done_count
+    task automatic map_wait_idle();
+        wait (output_job == pushed_jobs);
+        wait (commits.size() == 0);
+        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
+    endtask
+
+    // A push whose input the fetch DMA does not get yet
+    task automatic push_held(input int job);
+        int     outcome;
+        int     latency;
+        longint taken = input_beats_taken;
+        bit     after_reset;
+
+        program_job_registers(job);
+        wait_dependencies(job);
+        wait_credit();
+        raw_command(latency, after_reset);
+        accepted_job(job, 1'b1);
+        command_outcome(outcome, after_reset, taken);
+        if (outcome != 0)
+            fail($sformatf("COMMAND for %s refused with reason %0d", job_name(job), outcome));
+        next_job = job + 1;
+    endtask
+
+    // The fetch DMA gets all but the last held beats of the job, which are the records and
+    // source entries of its last row when held is its width.
+    task automatic fetch_all_but(input int job, input int held, output logic [131:0] rest [$]);
+        logic [131:0] beats [$];
+
+        build_job(beats, job);
+        for (int i = 0; i < beats.size(); i++) begin
+            if (i < beats.size() - held)
+                u_fetch_dma.push_beat(beats[i][127:0], beats[i][130:128], beats[i][131]);
+            else
+                rest.push_back(beats[i]);
+        end
+        input_job.push_back(job);
+        input_remaining.push_back(beats.size());
+        job_input_done[job] = 1'b0;
+    endtask
+
+    function automatic void fetch_rest(ref logic [131:0] rest [$]);
+        foreach (rest[i])
+            u_fetch_dma.push_beat(rest[i][127:0], rest[i][130:128], rest[i][131]);
+        rest.delete();
+    endfunction
+
+    // A job pushed with job_done and map_saturated clear. The read that first shows job_done
+    // must also show the job's map_saturated from the case data.
+    task automatic map_job_on_done(input int job, input string what, input int phase = -1, input bit report = 1'b1);
+        logic [31:0] value;
+        int          polls = 0;
+        bit          expected = map_job_saturates(job);
+
+        if (next_job != job)
+            fail($sformatf("map_saturation: %s comes out of order", job_name(job)));
+        map_wait_idle();
+        irq_clear((32'h1 << IRQ_JOB_DONE) | (32'h1 << IRQ_MAP_SATURATED));
+        map_expect(1'b0, 1'b1, {what, ", before it"});
+        if (phase >= 0)
+            do
+                @(posedge clk_reg);
+            while (reg_cycle % MAP_PHASE_SPAN != phase);
+        push_next();
+        do begin
+            reg_read(ADDR_IRQ_STATUS, value);
+            polls++;
+            if (polls > POLL_LIMIT)
+                fail($sformatf("%s: job_done stays clear", what));
+        end while (!value[IRQ_JOB_DONE]);
+        if (value[IRQ_MAP_SATURATED] !== expected)
+            fail($sformatf("%s: IRQ_STATUS 0x%02h on job_done, expected map_saturated %s", what, value,
+                           set_or_clear(expected)));
+        map_wait_idle();
+        map_expect(expected, 1'b1, {what, ", after it"});
+        if (report)
+            $display("CHECK map_saturated %s: %s on the read that first shows job_done, %0d ceiling beats",
+                 what, set_or_clear(expected), map_ceiling_count[job]);
+    endtask
+
+    // IRQ_ENABLE bit 5 reads back as written, and reg_irq follows it
+    task automatic map_enable(input logic [31:0] enable, input bit pin, input string what);
+        reg_write(ADDR_IRQ_ENABLE, enable);
+        reg_expect(ADDR_IRQ_ENABLE, enable, {what, ", IRQ_ENABLE read back"});
+        check_irq_pin(what);
+        if (reg_irq !== pin)
+            fail($sformatf("%s: reg_irq %0d with IRQ_ENABLE 0x%02h", what, reg_irq, enable));
+    endtask
+
+    task automatic map_enable_checks();
+        logic [31:0] only = 32'h1 << IRQ_MAP_SATURATED;
+
+        irq_clear(IRQ_ALL & ~only);
+        irq_expect(32'h0, IRQ_ALL & ~only, "map_saturated alone");
+        if (!last_irq_status[IRQ_MAP_SATURATED])
+            fail("map_saturated clear before the enable checks");
+        map_enable(only, 1'b1, "map_saturated with its enable alone");
+        map_enable(IRQ_ALL & ~only, 1'b0, "map_saturated with every other enable");
+        map_enable(IRQ_ALL, 1'b1, "map_saturated with every enable");
+        map_enable(32'h0, 1'b0, "map_saturated with no enable");
+        map_enable(only, 1'b1, "map_saturated with its enable again");
+        irq_clear(only);
+        map_expect(1'b0, 1'b1, "map_saturated cleared with its enable on");
+        check_irq_pin("reg_irq after clearing map_saturated");
+        if (reg_irq)
+            fail("reg_irq high after clearing map_saturated with only its enable on");
+        reg_write(ADDR_IRQ_ENABLE, irq_enable_value);
+        $display("CHECK map_saturated enable: IRQ_ENABLE bit 5 reads back as written, reg_irq follows it on and off");
+    endtask
+
+    // The last-beat job leaves its ceiling entry in the engine's output register. Neither the
+    // idle time after it nor a propagate job waiting for input, both with the engine's clock
+    // gate closed, may count it again.
+    task automatic map_gate_check();
+        string what = "clock gate closed after a ceiling beat";
+
+        map_wait_idle();
+        repeat (MAP_IDLE_CYCLES) @(posedge clk_reg);
+        irq_clear(32'h1 << IRQ_MAP_SATURATED);
+        map_expect(1'b0, 1'b1, {what, ", cleared while idle"});
+        repeat (MAP_IDLE_CYCLES) @(posedge clk_reg);
+        map_expect(1'b0, 1'b1, {what, ", idle after the clear"});
+        push_held(MAP_GATED);
+        repeat (MAP_HELD_CYCLES) @(posedge clk_reg);
+        if (output_job != MAP_GATED || output_beat != 0)
+            fail($sformatf("%s: %s gave output before its input", what, job_name(MAP_GATED)));
+        map_expect(1'b0, 1'b1, {what, ", propagate job waiting for its input"});
+        program_fetch(MAP_GATED);
+        map_wait_idle();
+        map_expect(1'b0, 1'b1, {what, ", after a job with no ceiling entry"});
+        $display("CHECK map_saturated %s: stays clear through %0d idle cycles and %0d cycles of a job without input",
+                 what, 2 * MAP_IDLE_CYCLES, MAP_HELD_CYCLES);
+    endtask
+
+    // Writes of 1 to map_saturated back to back while rows of ceiling entries leave the engine,
+    // so that some meet a capture that raises the bit. The host cannot see the capture's cycle,
+    // so the meeting itself is not checked. The last row's records are held back until the
+    // clears are over, and the rows that wait for them must then raise the bit.
+    task automatic map_burst();
+        string        what = "writes of 1 during a saturating job";
+        int           width = job_width(MAP_BURST);
+        int           drained = (job_height(MAP_BURST) - 2) * width;
+        int           clears = 0;
+        logic [131:0] rest [$];
+
+        map_wait_idle();
+        push_held(MAP_BURST);
+        fetch_all_but(MAP_BURST, width, rest);
+        wait (output_job == MAP_BURST && output_beat >= 1);
+        while (output_job == MAP_BURST && output_beat < drained) begin
+            irq_clear(32'h1 << IRQ_MAP_SATURATED);
+            clears++;
+            if (clears > MAP_CLEAR_LIMIT)
+                fail($sformatf("%s: rows 0 to %0d have not left after %0d clears", what, job_height(MAP_BURST) - 3, clears));
+        end
+        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
+        if (output_job != MAP_BURST || output_beat != drained)
+            fail($sformatf("%s: %0d beats left before the last row's records, expected %0d", what, output_beat, drained));
+        irq_clear(32'h1 << IRQ_MAP_SATURATED);
+        map_expect(1'b0, 1'b0, {what, ", last row's records held back"});
+        fetch_rest(rest);
+        wait (job_complete[MAP_BURST]);
+        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
+        map_expect(1'b1, 1'b0, {what, ", after the held rows left"});
+        $display("CHECK map_saturated %s: %0d clears while %0d ceiling beats left, clear with the job held, set after its last rows",
+                 what, clears, drained);
+    endtask
+
+    // Core reset alone after row 0's events were captured and cleared, with the output held.
+    // It clears the pending flag and raises nothing.
+    task automatic map_core_reset();
+        string what = "core reset with a saturating job running";
+        int    width = job_width(MAP_CORE_RESET);
+        int    done_before;
+
+        map_wait_idle();
+        push_next();
+        wait (output_job == MAP_CORE_RESET && output_beat >= width);
+        u_write_dma.hold_ready = 1'b1;
+        do
+            @(posedge clk_core);
+        while (!(m_axis_tvalid && !m_axis_tready));
+        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
+        irq_clear(IRQ_ALL);
+        map_expect(1'b0, 1'b1, {what, ", cleared before it"});
+        if (job_complete[MAP_CORE_RESET])
+            fail($sformatf("%s: %s completed with its output held", what, job_name(MAP_CORE_RESET)));
+        done_before = completions;
+
+        @(posedge clk_core);
+        #(core_period / 4.0);
+        rst_core_n = 1'b0;
+        core_reset_fall_time = $realtime;
+        status_checks = 1'b0;
+        output_hold_check = 1'b0;
+        core_reset_window = 1'b1;
+        core_reset_acted = 1'b0;
+        wait (core_reset_acted);
+        u_write_dma.hold_ready = 1'b0;
+        map_expect(1'b0, 1'b1, {what, ", during it"});
+        while (core_low_edges < MAP_CORE_RESET_LENGTH)
+            @(posedge clk_core);
+        release_core_reset();
+
+        // first clk_reg cycle after the reset ends
+        #(2.5 * core_period);
+        map_expect(1'b0, 1'b1, {what, ", first cycle after it"});
+        wait_core_ready(what);
+        irq_expect((32'h1 << IRQ_CORE_RESET) | (done_before > 0 ? 32'h1 << IRQ_JOB_DONE : 32'h0),
+                   32'h1 << IRQ_PROTOCOL_ERROR, what);
+        map_expect(1'b0, 1'b1, {what, ", core ready again"});
+        irq_clear(IRQ_ALL);
+
+        // The job runs again from the start, so its first input is after the clear.
+        job_first_input_cycle[MAP_CORE_RESET] = -1;
+        program_fetch(MAP_CORE_RESET);
+        program_job_registers(MAP_CORE_RESET);
+        push_after_core_reset(MAP_CORE_RESET, MUST_ACCEPT, what);
+        output_hold_check = 1'b1;
+        map_wait_idle();
+        map_expect(1'b1, 1'b1, {what, ", after the job ran again"});
+        $display("CHECK map_saturated %s: clear during it, in the first cycle after it and once the core is ready, set after the job ran again",
+                 what);
+    endtask
+
+    // Register reset alone while rows 0 and 1 leave, with the last row's records held back.
+    // Their events may fall in the snapshot that the first capture after the reset takes and
+    // loses. The held rows leave later in the reset, after that snapshot, and the job completes
+    // there too, so the second capture after the reset raises map_saturated and job_done at once.
+    task automatic map_reg_reset();
+        string        what = "register reset with a saturating job running";
+        int           width = job_width(MAP_REG_RESET);
+        int           drained = (job_height(MAP_REG_RESET) - 2) * width;
+        int           beats_at_reset;
+        int           since_end;
+        int           set_at = -1;
+        logic [31:0]  value;
+        logic [131:0] rest [$];
+
+        map_wait_idle();
+        push_held(MAP_REG_RESET);
+        fetch_all_but(MAP_REG_RESET, width, rest);
+        wait (output_job == MAP_REG_RESET && output_beat >= 1);
+        @(posedge clk_reg);
+        #(REG_PERIOD / 4.0);
+        rst_reg_n = 1'b0;
+        expected_refuse_reason = 0;
+        repeat (2) @(posedge clk_reg);
+        beats_at_reset = output_beat;
+        repeat (2) @(posedge clk_reg);
+        wait (output_beat >= drained);
+        repeat (2) @(posedge clk_reg);
+        if (beats_at_reset >= drained)
+            fail($sformatf("%s: no ceiling beat left the engine during the reset", what));
+
+        // past the last snapshot that the core can load in the reset's first cycles
+        repeat (STATUS_DELAY + 2) @(posedge clk_reg);
+        if (output_job != MAP_REG_RESET || output_beat != drained)
+            fail($sformatf("%s: %0d beats left before the last row's records, expected %0d", what, output_beat, drained));
+        fetch_rest(rest);
+        wait (job_complete[MAP_REG_RESET]);
+        repeat (2) @(posedge clk_reg);
+        release_reg_reset();
+
+        // first clk_reg cycle after the reset ends
+        @(posedge clk_reg);
+        map_expect(1'b0, 1'b0, {what, ", first cycle after it"});
+        if (reg_irq)
+            fail($sformatf("%s: reg_irq high after the reset cleared IRQ_ENABLE", what));
+        reg_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ", IRQ_ENABLE back to 0"});
+
+        // The held rows left after the lost snapshot, so the second capture reports their events.
+        do begin
+            reg_read(ADDR_IRQ_STATUS, value);
+            since_end = int'(reg_cycle - reg_reset_end_cycle);
+            if (value[IRQ_MAP_SATURATED] !== value[IRQ_JOB_DONE] || value[31:6] != 0)
+                fail($sformatf("%s: IRQ_STATUS 0x%02h %0d clk_reg cycles after the reset ended, expected map_saturated and job_done to rise together at the second capture",
+                               what, value, since_end));
+            if (value[IRQ_MAP_SATURATED] && set_at < 0)
+                set_at = since_end;
+        end while (since_end <= MAP_SECOND_CAPTURE + 2);
+        if (!value[IRQ_MAP_SATURATED])
+            fail($sformatf("%s: IRQ_STATUS 0x%02h %0d clk_reg cycles after the reset ended, expected map_saturated set by the held rows' events",
+                           what, value, since_end));
+        reg_write(ADDR_IRQ_ENABLE, irq_enable_value);
+        map_expect(1'b1, 1'b0, {what, ", after the held rows left"});
+        check_irq_pin(what);
+        $display("CHECK map_saturated %s: %0d ceiling beats early in it and %0d later, clear with its enable from the first cycle after it, set with job_done by a read %0d clk_reg cycles after it",
+                 what, map_ceiling_beats_from(MAP_REG_RESET, beats_at_reset) - map_ceiling_beats_from(MAP_REG_RESET, drained),
+                 map_ceiling_beats_from(MAP_REG_RESET, drained), set_at);
+    endtask
+
+    // map_saturated, its enable and reg_irq as a COMMAND write must leave them
+    task automatic map_irq_kept(input string what);
+        logic [31:0] enable;
+
+        map_expect(1'b1, 1'b0, what);
+        reg_read(ADDR_IRQ_ENABLE, enable);
+        if (enable !== irq_enable_value)
+            fail($sformatf("%s: IRQ_ENABLE 0x%02h, expected 0x%02h with bit 5 set", what, enable, irq_enable_value));
+        if (reg_irq !== 1'b1)
+            fail($sformatf("%s: reg_irq %0d with map_saturated and its enable set", what, reg_irq));
+    endtask
+
+    // COMMAND writes while map_saturated and its enable are set, after the register reset left
+    // the bit set. The two credit jobs are accepted with their input held back, so they fill the
+    // queue, and the writes after them are refused for want of a credit. No write of either kind
+    // may touch the bit, its enable or reg_irq.
+    task automatic map_credit_check();
+        string       what = "COMMAND writes with map_saturated set";
+        logic [31:0] status;
+
+        if (!irq_enable_value[IRQ_MAP_SATURATED])
+            fail($sformatf("%s: IRQ_ENABLE bit 5 is off in this run, so the check cannot run", what));
+        map_wait_idle();
+        map_irq_kept({what, ", before them"});
+
+        // accepted writes
+        for (int job = MAP_CREDIT_FIRST; job <= MAP_CREDIT_SECOND; job++) begin
+            push_held(job);
+            map_irq_kept($sformatf("%s, after the one for %s", what, job_name(job)));
+        end
+
+        // refused writes, before and after a STATUS read of the full queue
+        command_expect_refusal(REFUSE_NO_CREDIT, {what, ", first write with the queue full"});
+        map_irq_kept({what, ", after the first refusal"});
+        read_status(status, {what, ", STATUS with the queue full"});
+        if (status[1:0] != 0)
+            fail($sformatf("%s: STATUS 0x%08h with both credit jobs held, expected credits 0", what, status));
+        command_expect_refusal(REFUSE_NO_CREDIT, {what, ", second write with the queue full"});
+        map_irq_kept({what, ", after the second refusal"});
+
+        // release both jobs' input
+        program_fetch(MAP_CREDIT_FIRST);
+        program_fetch(MAP_CREDIT_SECOND);
+        map_wait_idle();
+        map_irq_kept({what, ", after the credit jobs ran"});
+        $display("CHECK map_saturated %s: set with its enable and reg_irq high after 2 accepted writes and 2 refused for want of a credit",
+                 what);
+    endtask
+
+    task automatic run_map_saturation();
+        check_map_case();
+        map_wait_idle();
+        map_job_on_done(MAP_CLAMP, "clamps in both maps and both entries of a word");
+        map_enable_checks();
+        map_job_on_done(MAP_UNTOUCHED, "entry loaded at the ceiling and left untouched");
+        map_job_on_done(MAP_EXACT, "2^24 - 2 plus 1");
+        map_job_on_done(MAP_NONE, "no entry at the ceiling");
+        map_job_on_done(MAP_DECIDE, "decide job over ceiling entries");
+        push_next();
+        map_wait_idle();
+        map_expect(1'b1, 1'b1, "after events over several mailbox rounds");
+        map_job_on_done(MAP_LAST, "one event in the job's last beat");
+        map_gate_check();
+        map_burst();
+        map_core_reset();
+        map_reg_reset();
+        map_credit_check();
+
+        // one event a job, pushed in every phase of a 12-cycle frame of clk_reg
+        for (int job = MAP_FIRST_PHASE; job < job_count; job++)
+            map_job_on_done(job, $sformatf("one event, %s", job_name(job)), (job - MAP_FIRST_PHASE) % MAP_PHASE_SPAN, 1'b0);
+        $display("CHECK map_saturated on job_done: %0d jobs of one event each, pushed in every phase of %0d clk_reg cycles",
+                 job_count - MAP_FIRST_PHASE, MAP_PHASE_SPAN);
+        wait_all_done();
+        final_checks(32'h0, IRQ_ALL & ~(32'h1 << IRQ_JOB_DONE));
+    endtask
+
     // Main program
 
     initial begin
         load_case();
+        load_map_events();
         case (case_name)
             "stalls": begin
                 u_fetch_dma.configure(35, seed);
@@ -1944,6 +2524,10 @@
             end
             "saturate": u_write_dma.configure(33, seed);
             "protocol": fill_unused_bits = 1'b1;
+            "map_saturation": begin
+                u_write_dma.configure(100, seed);
+                fill_unused_bits = 1'b1;
+            end
             default: u_write_dma.configure(100, seed);
         endcase
         power_up(case_name != "registers");
@@ -1953,6 +2537,7 @@
             "reg_reset": run_reg_reset();
             "protocol": run_protocol();
             "registers": run_registers();
+            "map_saturation": run_map_saturation();
             default: run_plain();
         endcase
         if (late_failures > 0)
--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+case=saturate",
       "+case=ties",
       "+case=narrow",
-      "+case=slot_reuse"
+      "+case=slot_reuse",
+      "+case=map_saturation"
     ]
   },
   "spec": "doc/plan.rst",
