diff --git a/tb/chimes_model.sv b/tb/chimes_model.sv
index 0a55366..fa446a7 100644
--- a/tb/chimes_model.sv
+++ b/tb/chimes_model.sv
@@ -428,4 +428,17 @@ package chimes_model;
         return entry.data[15:0] & output_mask(entry);
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Output port in fail-safe
+    // ------------------------------------------------------------------------
+
+    // The port is written 0 once, at the first edge after the entry where
+    // out_clk falls. That is the next edge where out_clk is high after the
+    // entry edge, and the one after it where out_clk is low.
+    localparam logic [15:0] SAFE_OUTPUT = 16'h0000;
+
+    function automatic longint safe_write_cycle(longint entry_cycle, logic out_clk_after_entry);
+        return entry_cycle + (out_clk_after_entry ? 1 : 2);
+    endfunction
+
 endpackage
diff --git a/tb/chimes_programs.sv b/tb/chimes_programs.sv
index d7926be..d9d955e 100644
--- a/tb/chimes_programs.sv
+++ b/tb/chimes_programs.sv
@@ -231,6 +231,40 @@ package chimes_programs;
         return image;
     endfunction
 
+    // Eight output writes a pass, of x8 and x10, for the given passes, then
+    // pairs of writes of x10 and x9, each write or pair followed by the given
+    // nops. Faults injected into x9 of two cores in the first part give three
+    // different entries at the first write of x9, which directly follows a
+    // write of x10. Without nops the writes come faster than out_clk and
+    // queue in the voter. No write is 0, the port's value in fail-safe.
+    function automatic program_t safe_stream_program(int passes, int spacing);
+        program_t image;
+        int loop;
+
+        emit_bases(image);
+        image.push_back(addi(8, 0, 1));
+        image.push_back(addi(9, 0, 'h200));
+        image.push_back(addi(10, 0, 'h5A5));
+        image.push_back(addi(1, 0, passes));
+        loop = image.size();
+        image.push_back(addi(8, 8, 1));
+        for (int index = 0; index < 8; index++) begin
+            image.push_back(sw((index % 2 == 0) ? 8 : 10, 0, 7));
+            for (int count = 0; count < spacing; count++) image.push_back(nop());
+        end
+        emit_branch_back(image, 1, loop);
+
+        image.push_back(addi(1, 0, 8));
+        loop = image.size();
+        image.push_back(sw(10, 0, 7));
+        image.push_back(sw(9, 0, 7));
+        image.push_back(addi(9, 9, 1));
+        for (int count = 0; count < spacing; count++) image.push_back(nop());
+        emit_branch_back(image, 1, loop);
+        emit_end(image);
+        return image;
+    endfunction
+
     // Passes over all 512 data words with word, halfword and byte stores,
     // then a sum of every word written to the output port. Mode 0 stores
     // in every second cycle and mode 1 in nearly every cycle. Each pass and
diff --git a/tb/chimes_tb.sv b/tb/chimes_tb.sv
index d2a4da5..74f67a4 100644
--- a/tb/chimes_tb.sv
+++ b/tb/chimes_tb.sv
@@ -43,7 +43,7 @@ module chimes_tb;
     localparam logic [15:0] REGISTER_RELEASED       = 16'h100B;
 
     localparam logic [31:0] CHIP_ID                 = 32'h4348_0001;
-    localparam logic [31:0] TAP_IDCODE              = 32'h2CE3_1001;
+    localparam logic [31:0] TAP_IDCODE              = 32'h3CE3_1001;
 
     localparam logic [3:0]  TAP_IDCODE_CODE         = 4'h1;
     localparam logic [3:0]  TAP_SCAN_MODE           = 4'h8;
@@ -173,9 +173,16 @@ module chimes_tb;
     bit            forbid_writes = 1'b0;
     int            output_limit = -1;
 
+    // A write of SAFE_OUTPUT where fail-safe may come is the safe write, as
+    // the programs used there never write 0
+    bit            safe_expected = 1'b0;
+    bit            safe_written = 1'b0;
+    longint        safe_cycle = 0;
+
     int            fault_falls = 0;
     int            fault_rises = 0;
     longint        fault_fall_cycle = 0;
+    logic          fault_fall_out_clk = 1'b0;
     longint        fault_rise_cycle = 0;
 
     int            sample_counter = 0;
@@ -199,11 +206,13 @@ module chimes_tb;
             if ((out_port !== previous_out_port || out_valid !== previous_out_valid) && !(previous_out_clk && !out_clk))
                 fail("out_port or out_valid changed at an edge where out_clk did not fall");
             if (previous_out_clk && !out_clk && out_valid) record_write(out_port);
+            if (safe_written && out_port !== SAFE_OUTPUT) fail($sformatf("out_port %04h after the safe write", out_port));
 
             // Fault pin
             if (previous_fault_n && !fault_n) begin
                 fault_falls++;
                 fault_fall_cycle = cycle;
+                fault_fall_out_clk = out_clk;
                 if (verbose) $display("fault_n falls at cycle %0d", cycle);
             end
             if (!previous_fault_n && fault_n) begin
@@ -287,6 +296,12 @@ module chimes_tb;
         write.cycle = cycle;
         output_writes.push_back(write);
         if (verbose) $display("output write %04h at cycle %0d", value, cycle);
+        if (safe_written) fail($sformatf("output write of %04h after the safe write", value));
+        if (safe_expected && value === SAFE_OUTPUT) begin
+            safe_written = 1'b1;
+            safe_cycle = cycle;
+            return;
+        end
         if (forbid_writes) fail($sformatf("output write of %04h where none may be released", value));
         if (output_limit >= 0 && outputs_checked >= output_limit) fail($sformatf("output write of %04h after the last one that may be released", value));
         if (checking) check_write(write);
@@ -414,8 +429,9 @@ module chimes_tb;
     int     largest_stagger = 0;
 
     // RUN is cleared first where it is set, because only a rising RUN starts
-    // the cores
-    task automatic start_cores(input int stagger1, input int stagger2, input int lag_limit);
+    // the cores. An aligned start sends CONTROL from a fixed point of out_clk,
+    // so that the cores' timing against out_clk repeats from run to run.
+    task automatic start_cores(input int stagger1, input int stagger2, input int lag_limit, input bit aligned = 1'b0);
         logic [31:0] words [$];
         if (running) stop_cores();
         largest_stagger = (stagger1 > stagger2) ? stagger1 : stagger2;
@@ -429,7 +445,13 @@ module chimes_tb;
         forbid_writes = 1'b0;
         output_limit = -1;
         checking = 1'b1;
-        host_write(REGISTER_CONTROL, 32'h1);
+        if (aligned) begin
+            #100ns;
+            @(negedge clk iff out_clk === 1'b1);
+            spi.write_word(REGISTER_CONTROL, 32'h1, spi_cs_hold);
+        end else begin
+            host_write(REGISTER_CONTROL, 32'h1);
+        end
         run_sck_cycle = sck_fall_cycle;
         running = 1'b1;
     endtask
@@ -474,6 +496,8 @@ module chimes_tb;
         checking = 1'b0;
         forbid_writes = 1'b0;
         output_limit = -1;
+        safe_expected = 1'b0;
+        safe_written = 1'b0;
         running = 1'b0;
         rst_n = 1'b0;
         #(low_cycles * period_ns * 1ns - 1ps);
@@ -783,26 +807,28 @@ module chimes_tb;
         if (fault_n !== 1'b0) fail({what, ": fault_n high in fail-safe"});
     endtask
 
+    task automatic expect_safe_output(input string what);
+        if (!safe_written) fail({what, ": no safe write of 0 in fail-safe"});
+        if (out_port !== SAFE_OUTPUT || out_valid !== 1'b0) fail($sformatf("%s: out_port %04h, out_valid %b in fail-safe", what, out_port, out_valid));
+    endtask
+
     task automatic run_failsafe();
         program_t    image;
         int          falls;
         logic [31:0] status;
-        logic [15:0] kept;
 
         // The other survivor halts during a reintegration
         image = store_every_two_program(400);
         load_program(image);
         start_cores(0, 0, 512);
+        safe_expected = 1'b1;
         wait_cycles(300);
         falls = fault_falls;
         inject(0, 8, 5);
         wait_fault_edge(1'b0, falls, 200, "fault in core 0 before fail-safe");
         inject(2, 6, 16);
         wait_fail_safe(cycle + 512 + 100, "survivor halted in a reintegration");
-        checking = 1'b0;
-        wait_cycles(20);
-        forbid_writes = 1'b1;
-        kept = out_port;
+        expect_safe_output("survivor halted in a reintegration");
 
         // Only a chip reset leaves fail-safe
         host_write(REGISTER_CONTROL, 32'h0);
@@ -810,7 +836,8 @@ module chimes_tb;
         wait_cycles(400);
         host_read(REGISTER_STATUS, status);
         if (!status[3]) fail("RUN cleared and set again left fail-safe");
-        if (fault_n !== 1'b0 || out_port !== kept) fail("fail-safe did not keep fault_n low and out_port");
+        if (fault_n !== 1'b0) fail("fail-safe did not keep fault_n low");
+        expect_safe_output("RUN cleared and set again in fail-safe");
         chip_reset(4);
         expect_health(status_word(7, 0, 0, 0, 0), 0, 0, "after chip reset from fail-safe");
 
@@ -819,6 +846,7 @@ module chimes_tb;
         image = failsafe_program();
         load_program(image);
         start_cores(0, 0, 512);
+        safe_expected = 1'b1;
         wait_outputs(2, 1000, "output writes before the halts");
         inject(0, 6, 16);
         inject(2, 6, 16);
@@ -828,9 +856,111 @@ module chimes_tb;
         wait_cycles(200);
         host_read(REGISTER_STATUS, status);
         if (!status[3] || fault_n !== 1'b0) fail($sformatf("two halted cores: STATUS %08h, fault_n %b", status, fault_n));
+        expect_safe_output("two cores halted");
         chip_reset(4);
     endtask
 
+    // ========================================================================
+    // Run: output port in fail-safe
+    // ========================================================================
+
+    localparam int SAFE_SPACED_PASSES = 16;
+    localparam int SAFE_QUEUED_PASSES = 200;
+    localparam int SAFE_SPACING       = 6;
+
+    // Cores 1 and 2 get different faults in x9, so the first write of x9 has
+    // three different entries. All three cores are live up to it, so fault_n
+    // falls at the entry. The write of x10 just before it is released a cycle
+    // before the entry. It is carried out at the entry edge where out_clk
+    // falls there, and is otherwise due at the safe write's edge and lost.
+    task automatic three_way_entry(input int passes, input int stagger, input string what);
+        logic [31:0] status;
+        int          falls;
+        int          carried;
+        longint      last_write;
+
+        start_cores(0, stagger, 1024, 1'b1);
+        safe_expected = 1'b1;
+        wait_outputs(2, 1000, {what, ": writes before the faults"});
+        falls = fault_falls;
+        inject(1, 9, 3);
+        inject(2, 9, 4);
+        wait_fault_edge(1'b0, falls, passes * 8 * 20 + 1000, {what, ": entry"});
+        wait_cycles(40);
+        if (!safe_written) fail({what, ": no safe write of 0 after the entry"});
+        carried = passes * 8 + (fault_fall_out_clk ? 0 : 1);
+        if (outputs_checked != carried)
+            fail($sformatf("%s: %0d writes carried out before the safe write, expected %0d", what, outputs_checked, carried));
+        last_write = output_writes[output_writes.size() - 2].cycle;
+        if (!fault_fall_out_clk && last_write != fault_fall_cycle)
+            fail($sformatf("%s: the last write came %0d cycles before the entry, not at its edge", what, fault_fall_cycle - last_write));
+        if (safe_cycle != safe_write_cycle(fault_fall_cycle, fault_fall_out_clk))
+            fail($sformatf("%s: safe write %0d cycles after the entry with out_clk %b, expected %0d", what,
+                           safe_cycle - fault_fall_cycle, fault_fall_out_clk, safe_write_cycle(0, fault_fall_out_clk)));
+        host_read(REGISTER_STATUS, status);
+        if (!status[3] || fault_n !== 1'b0) fail($sformatf("%s: STATUS %08h, fault_n %b", what, status, fault_n));
+        expect_safe_output(what);
+        if (verbose) $display("%s: entry at cycle %0d, out_clk %b, safe write at %0d", what, fault_fall_cycle, fault_fall_out_clk, safe_cycle);
+    endtask
+
+    task automatic run_safe_output();
+        program_t    image;
+        logic [31:0] status;
+        bit          phase_seen [2];
+        longint      last_write;
+        int          falls;
+
+        // Spaced writes, the entry in each phase of out_clk: core 2 presents
+        // last, and one more cycle of stagger moves the entry by one edge
+        image = safe_stream_program(SAFE_SPACED_PASSES, SAFE_SPACING);
+        load_program(image);
+        for (int stagger = 20; stagger < 22; stagger++) begin
+            three_way_entry(SAFE_SPACED_PASSES, stagger, $sformatf("spaced writes, stagger %0d", stagger));
+            phase_seen[fault_fall_out_clk] = 1'b1;
+            chip_reset(4);
+        end
+        if (!phase_seen[0] || !phase_seen[1]) fail("fail-safe was not entered in both phases of out_clk");
+
+        // Queued writes are released where out_clk falls, so the entry comes
+        // with out_clk high and the last write released is lost
+        image = safe_stream_program(SAFE_QUEUED_PASSES, 0);
+        load_program(image);
+        three_way_entry(SAFE_QUEUED_PASSES, 0, "queued writes");
+        if (fault_fall_out_clk !== 1'b1) fail("queued writes: fail-safe entered with out_clk low");
+        chip_reset(4);
+
+        // A failure with two live cores: core 1 is faulted while core 2 is
+        // reintegrated. The write due at the safe write's edge is not carried
+        // out, and nothing after it.
+        start_cores(0, 0, 1024);
+        safe_expected = 1'b1;
+        wait_outputs(8, 1000, "queued writes before a failure");
+        falls = fault_falls;
+        inject(2, 8, 6);
+        wait_fault_edge(1'b0, falls, 400, "failure of core 2");
+        inject(1, 8, 7);
+        wait_fail_safe(cycle + 1000, "core 1 failed during a reintegration");
+        expect_safe_output("core 1 failed during a reintegration");
+        last_write = output_writes[output_writes.size() - 2].cycle;
+        if (last_write != safe_cycle - 2)
+            fail($sformatf("core 1 failed during a reintegration: the last write came %0d cycles before the safe write, not one out_clk period", safe_cycle - last_write));
+        if (outputs_checked >= SAFE_QUEUED_PASSES * 8) fail("core 1 failed during a reintegration: every write of x8 was carried out");
+        wait_cycles(400);
+        host_read(REGISTER_STATUS, status);
+        if (!status[3]) fail($sformatf("core 1 failed during a reintegration: STATUS %08h", status));
+        expect_register(REGISTER_FAILURES, 32'd1, "FAILURES after core 1 failed during a reintegration");
+
+        // A chip reset leaves the safe state, and writes reach the port again
+        chip_reset(4);
+        expect_health(status_word(7, 0, 0, 0, 0), 0, 0, "chip reset after fail-safe");
+        image = counter_program(20);
+        load_program(image);
+        start_cores(0, 0, 1024);
+        wait_program_end(2000, "counter after fail-safe");
+        expect_health(status_word(7, 0, 0, 0, 1), 0, 0, "counter after fail-safe");
+        stop_cores();
+    endtask
+
     // ========================================================================
     // Run: copy against the source's stores
     // ========================================================================
@@ -1394,32 +1524,53 @@ module chimes_tb;
     // ========================================================================
 
     string  test_name;
+    string  test_list;
+    string  test_names [$];
     int     seed = 1;
     longint watchdog_cycles = 200000;
 
-    initial begin
-        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-        void'($value$plusargs("seed=%d", seed));
-        verbose = $test$plusargs("verbose");
-        void'($urandom(seed));
-        model = new();
-        power_on();
-
-        case (test_name)
+    task automatic run_test(input string name);
+        case (name)
             "workload":      run_workload();
             "outputs":       run_outputs();
             "latency":       run_latency();
             "isa":           run_isa();
             "reintegration": run_reintegration();
             "failsafe":      run_failsafe();
+            "safe_output":   run_safe_output();
             "copy":          run_copy();
             "drift":         run_drift();
             "inputs":        run_inputs();
             "bist":          run_bist();
             "resets":        run_resets();
             "tap_resets":    run_tap_resets();
-            default:         fail({"unknown test ", test_name});
+            default:         fail({"unknown test ", name});
         endcase
+    endtask
+
+    // A run may name several tests, separated by commas, with a chip reset
+    // between them
+    initial begin
+        int first;
+        if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
+        first = 0;
+        for (int index = 0; index <= test_list.len(); index++) begin
+            if (index == test_list.len() || test_list[index] == ",") begin
+                test_names.push_back(test_list.substr(first, index - 1));
+                first = index + 1;
+            end
+        end
+        void'($value$plusargs("seed=%d", seed));
+        verbose = $test$plusargs("verbose");
+        void'($urandom(seed));
+        model = new();
+        power_on();
+
+        foreach (test_names[index]) begin
+            test_name = test_names[index];
+            if (index > 0) chip_reset(4);
+            run_test(test_name);
+        end
 
         if (!failed) $display("BENCH PASS");
         $finish;
diff --git a/tb/unit/ports_tb.sv b/tb/unit/ports_tb.sv
index 97c5742..30be5e7 100644
--- a/tb/unit/ports_tb.sv
+++ b/tb/unit/ports_tb.sv
@@ -34,6 +34,7 @@ module ports_tb;
         .rst_n           (rst_n),
         .scan_en         (1'b0),
         .clear           (clear),
+        .fail_safe       (1'b0),
         .in_port         (in_port),
         .in_clk          (in_clk),
         .out_port        (out_port),
diff --git a/tb/unit/test_access_tb.sv b/tb/unit/test_access_tb.sv
index 9aa2acd..efaa2b3 100644
--- a/tb/unit/test_access_tb.sv
+++ b/tb/unit/test_access_tb.sv
@@ -14,7 +14,7 @@ module test_access_tb;
     localparam logic [3:0] BIST_STATUS = 4'hA;
     localparam logic [3:0] BYPASS      = 4'hF;
 
-    localparam logic [31:0] ID_VALUE   = 32'h2CE3_1001;
+    localparam logic [31:0] ID_VALUE   = 32'h3CE3_1001;
 
     logic        clk;
     logic        rst_n;
