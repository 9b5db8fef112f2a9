Release 1.3: the receive FIFO's write pointer advances and stores also at the clk_rx edge at which
a receive reset raises rx_clear, so the core may take rx_clear one edge after the pointer bits.
The FIFO's own testbench delivers a chosen crossing one edge late. Apply with patch -p1 after
release 1.2's patch.

diff -ruN a/rtl/receive_fifo.v b/rtl/receive_fifo.v
--- a/rtl/receive_fifo.v
+++ b/rtl/receive_fifo.v
@@ -29,7 +29,7 @@
     wire        core_clear_rx;
 
     wire [3:0] write_pointer_next = write_pointer + 4'd1;
-    wire       write_enable = rst_rx_n & ~rx_clear;
+    wire       write_enable = ~rx_clear;
 
     always @(posedge clk_rx) begin
         captured <= rtn_data;
@@ -40,12 +40,14 @@
     end
 
     // The pointer is zeroed one edge after rx_clear rises, so the core sees rx_clear no later than
-    // the pointer jump and never reads the jump as an underflow or overflow.
+    // the pointer jump and never reads the jump as an underflow or overflow. Up to that edge it
+    // advances and stores as usual, also while rst_rx_n is low, because the core may take rx_clear
+    // one edge after the pointer bits and would then find a word missing.
     always @(posedge clk_rx) begin
         if (rx_clear) begin
             write_pointer <= 4'd0;
             write_gray <= 4'd0;
-        end else if (rst_rx_n) begin
+        end else begin
             write_pointer <= write_pointer_next;
             write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
         end
diff -ruN a/tb/fifo_crossing/fifo_crossing_tb.v b/tb/fifo_crossing/fifo_crossing_tb.v
--- a/tb/fifo_crossing/fifo_crossing_tb.v
+++ b/tb/fifo_crossing/fifo_crossing_tb.v
@@ -0,0 +1,378 @@
+// Receive FIFO under clk_rx phase movement and receive resets, with one crossing delivered late
+
+`timescale 1ps/1ps
+
+module fifo_crossing_tb;
+
+    localparam integer CORE_PERIOD = 10000;
+    localparam integer CORE_HALF = CORE_PERIOD / 2;
+    localparam integer OUTPUT_DELAY = 100;
+    localparam integer RTN_DELAY = 1000;
+
+    localparam integer LATE_NONE = 0;
+    localparam integer LATE_RX_CLEAR = 1;
+    localparam integer LATE_WRITE_POINTER = 2;
+    localparam integer LATE_CORE_CLEAR = 3;
+
+    localparam integer STAGE_RESTART = 0;
+    localparam integer STAGE_SETTLE = 1;
+    localparam integer STAGE_MOVE = 2;
+    localparam integer STAGE_RESET = 3;
+
+    // Unit
+    reg         clk_core = 1'b0;
+    reg         clk_rx = 1'b0;
+    reg         rst_n = 1'b0;
+    reg         rst_rx_n = 1'b0;
+    reg  [15:0] rtn_data = 16'd0;
+    reg         latency_write = 1'b0;
+    reg         fifo_error_clear = 1'b0;
+    wire [15:0] read_data;
+    wire        rx_started;
+    wire        rx_valid;
+    wire        fifo_error;
+
+    receive_fifo dut (
+        .clk_rx           (clk_rx),
+        .rst_rx_n         (rst_rx_n),
+        .rtn_data         (rtn_data),
+        .clk_core         (clk_core),
+        .rst_n            (rst_n),
+        .latency_write    (latency_write),
+        .fifo_error_clear (fifo_error_clear),
+        .read_data        (read_data),
+        .rx_started       (rx_started),
+        .rx_valid         (rx_valid),
+        .fifo_error       (fifo_error)
+    );
+
+    integer late_crossing = LATE_NONE;
+
+    // Sweep
+    integer crossings [0:3];
+    integer phases [0:8];
+    integer movements [0:9];
+    integer reset_points [0:1];
+    integer move_step = 50;
+
+    initial begin
+        crossings[0] = LATE_NONE;
+        crossings[1] = LATE_RX_CLEAR;
+        crossings[2] = LATE_WRITE_POINTER;
+        crossings[3] = LATE_CORE_CLEAR;
+
+        phases[0] = 9950;
+        phases[1] = 9000;
+        phases[2] = 7500;
+        phases[3] = 6000;
+        phases[4] = 5000;
+        phases[5] = 4000;
+        phases[6] = 2500;
+        phases[7] = 1000;
+        phases[8] = 50;
+
+        movements[0] = 10000;
+        movements[1] = 12000;
+        movements[2] = 15000;
+        movements[3] = 17000;
+        movements[4] = 19000;
+        movements[5] = 19900;
+        movements[6] = 20000;
+        movements[7] = -10000;
+        movements[8] = -19900;
+        movements[9] = -20000;
+
+        reset_points[0] = 2500;
+        reset_points[1] = 7500;
+    end
+
+    // Core clock
+    // Rising edges at 5 ns plus whole periods, the reference for the clk_rx phase
+    always #CORE_HALF clk_core = ~clk_core;
+
+    // Receive clock
+    integer rx_phase = 0;
+    integer rx_move_left = 0;
+    reg     rx_align = 1'b0;
+
+    initial begin : receive_clock
+        longint next_rise;
+        longint period;
+        longint now;
+        integer step;
+
+        next_rise = CORE_HALF + rx_phase;
+        forever begin
+            #(next_rise - $time);
+            clk_rx = 1'b1;
+            now = $time;
+            period = CORE_PERIOD;
+
+            // A realignment stretches one period to land on the requested phase. It never shortens one, so
+            // clk_rx has no short pulse.
+            if (rx_align) begin
+                period = (now + 2 * CORE_PERIOD - 1 - CORE_HALF - rx_phase) / CORE_PERIOD;
+                period = period * CORE_PERIOD + CORE_HALF + rx_phase - now;
+                rx_align = 1'b0;
+            end else if (rx_move_left > 0) begin
+                step = rx_move_left < move_step ? rx_move_left : move_step;
+                period = period + step;
+                rx_move_left = rx_move_left - step;
+            end else if (rx_move_left < 0) begin
+                step = -rx_move_left < move_step ? -rx_move_left : move_step;
+                period = period - step;
+                rx_move_left = rx_move_left + step;
+            end
+
+            #(period / 2);
+            clk_rx = 1'b0;
+            next_rise = now + period;
+        end
+    end
+
+    longint rx_last_rise = 0;
+
+    always @(posedge clk_rx) begin
+        rx_last_rise = $time;
+    end
+
+    // Returned data
+    // A count, so that every word the FIFO can hold is known from rtn_data alone
+    always @(posedge clk_rx) begin
+        rtn_data <= #RTN_DELAY rtn_data + 16'd1;
+    end
+
+    // Read data check
+    // A word read at a core edge is one of the last eight stored, and a store runs two clk_rx edges
+    // behind rtn_data, so at the next falling core edge it lies 2 to 10 counts behind rtn_data.
+    reg        previous_valid = 1'b0;
+    reg [15:0] previous_word;
+    integer    valid_reads = 0;
+    string     data_fault = "";
+
+    always @(negedge clk_core) begin : read_check
+        reg [15:0] distance;
+
+        if (rx_valid === 1'b1) begin
+            distance = rtn_data - read_data;
+            if (^read_data === 1'bx) begin
+                if (data_fault == "") data_fault = "unknown word read with receive valid";
+            end else if (distance < 2 || distance > 10) begin
+                if (data_fault == "") data_fault = $sformatf("word %h read with receive valid was not written in this run (rtn_data %h)", read_data, rtn_data);
+            end else if (previous_valid && read_data != previous_word + 16'd1) begin
+                if (data_fault == "") data_fault = $sformatf("word %h read with receive valid after %h", read_data, previous_word);
+            end
+            valid_reads = valid_reads + 1;
+        end
+        previous_valid = (rx_valid === 1'b1);
+        previous_word = read_data;
+    end
+
+    // FIFO error watch
+    integer stage = STAGE_RESTART;
+    reg     error_watch = 1'b0;
+    integer error_stage = -1;
+
+    always @(negedge clk_core) begin
+        if (error_watch && error_stage < 0 && fifo_error !== 1'b0) begin
+            error_stage = stage;
+        end
+    end
+
+    // Watchdog
+    longint trial_started_at = 0;
+    longint trial_limit;
+    integer trial_count = 0;
+    integer failed_count = 0;
+
+    always @(posedge clk_core) begin
+        if ($time - trial_started_at > trial_limit) begin
+            $display("FIFO CROSSING FAIL: trial %0d ran past %0d ns and was stopped", trial_count, trial_limit / 1000);
+            $finish;
+        end
+    end
+
+    // Stimulus helpers
+    string trial_faults;
+
+    task automatic note(input string text);
+        if (trial_faults == "") begin
+            trial_faults = text;
+        end else begin
+            trial_faults = {trial_faults, "; ", text};
+        end
+    endtask
+
+    task automatic pulse_latency_write;
+        @(posedge clk_core);
+        #OUTPUT_DELAY latency_write = 1'b1;
+        @(posedge clk_core);
+        #OUTPUT_DELAY latency_write = 1'b0;
+    endtask
+
+    task automatic pulse_error_clear;
+        @(posedge clk_core);
+        #OUTPUT_DELAY fifo_error_clear = 1'b1;
+        @(posedge clk_core);
+        #OUTPUT_DELAY fifo_error_clear = 1'b0;
+    endtask
+
+    // Core cycles from the release of rst_rx_n to rx_started, or limit + 1 when it stays low
+    task automatic wait_started(input integer limit, output integer cycles);
+        cycles = 0;
+        while (cycles <= limit && rx_started !== 1'b1) begin
+            @(posedge clk_core);
+            #OUTPUT_DELAY;
+            cycles = cycles + 1;
+        end
+    endtask
+
+    function automatic string crossing_name(input integer crossing);
+        case (crossing)
+            LATE_RX_CLEAR: crossing_name = "rx_clear";
+            LATE_WRITE_POINTER: crossing_name = "write pointer";
+            LATE_CORE_CLEAR: crossing_name = "core_clear";
+            default: crossing_name = "none";
+        endcase
+    endfunction
+
+    function automatic string nanoseconds(input integer picoseconds);
+        integer size;
+        size = picoseconds < 0 ? -picoseconds : picoseconds;
+        nanoseconds = $sformatf("%0d.%0d", size / 1000, (size % 1000) / 100);
+    endfunction
+
+    // Trial
+    task automatic run_trial(input integer crossing, input integer phase, input integer movement, input integer point);
+        integer cycles;
+        integer reset_cycles;
+        integer resumed_reads;
+        integer expected_phase;
+        integer measured_phase;
+        string result;
+
+        trial_count = trial_count + 1;
+        trial_started_at = $time;
+        trial_faults = "";
+        reset_cycles = 40 + trial_count % 6;
+
+        // Restart at the start phase
+        // The late crossing and the phase change only while rst_rx_n has held rx_clear and the
+        // pointer steady for ten edges, so neither looks like a transfer to the core.
+        stage = STAGE_RESTART;
+        error_watch = 1'b0;
+        @(posedge clk_rx);
+        #OUTPUT_DELAY rst_rx_n = 1'b0;
+        repeat (10) @(posedge clk_rx);
+        late_crossing = crossing;
+        rx_phase = phase;
+        rx_align = 1'b1;
+        repeat (30) @(posedge clk_rx);
+        #OUTPUT_DELAY rst_rx_n = 1'b1;
+
+        wait_started(20, cycles);
+        if (cycles > 20) note("receive not started within 20 core cycles of the restart");
+        pulse_error_clear;
+        pulse_latency_write;
+        data_fault = "";
+        error_stage = -1;
+        error_watch = 1'b1;
+
+        // Settle
+        stage = STAGE_SETTLE;
+        repeat (400) @(posedge clk_core);
+        if (rx_valid !== 1'b1) note("receive valid not set by the latency write");
+
+        // Phase movement
+        stage = STAGE_MOVE;
+        rx_move_left = movement;
+        while (rx_move_left != 0) @(posedge clk_core);
+        repeat (100) @(posedge clk_core);
+        if (rx_started !== 1'b1) note("receive not started after the phase movement");
+        if (rx_valid !== 1'b1) note("receive valid lost in the phase movement");
+        expected_phase = ((phase + movement) % CORE_PERIOD + CORE_PERIOD) % CORE_PERIOD;
+        measured_phase = (rx_last_rise - CORE_HALF) % CORE_PERIOD;
+        if (measured_phase != expected_phase) note($sformatf("clk_rx phase %0d ps after the movement, expected %0d ps", measured_phase, expected_phase));
+
+        // Receive reset
+        stage = STAGE_RESET;
+        @(posedge clk_core);
+        #point;
+        @(posedge clk_rx);
+        #OUTPUT_DELAY rst_rx_n = 1'b0;
+        repeat (reset_cycles) @(posedge clk_rx);
+        if (rx_valid !== 1'b0) note("receive valid not cleared by the receive reset");
+        if (rx_started !== 1'b0) note("receive started not cleared by the receive reset");
+        #OUTPUT_DELAY rst_rx_n = 1'b1;
+
+        wait_started(20, cycles);
+        if (cycles > 20) note("receive not started within 20 core cycles after the receive reset");
+        pulse_latency_write;
+        resumed_reads = valid_reads;
+        repeat (38 - (cycles > 20 ? 20 : cycles)) @(posedge clk_core);
+        #OUTPUT_DELAY;
+        if (valid_reads - resumed_reads < 10) note("reads with receive valid did not resume after the receive reset");
+
+        // Verdict
+        case (error_stage)
+            -1: ;
+            STAGE_SETTLE: note("FIFO error before the phase movement");
+            STAGE_MOVE: note("FIFO error set by the phase movement");
+            default: note("FIFO error set by the receive reset");
+        endcase
+        if (data_fault != "") note(data_fault);
+
+        if (trial_faults == "") begin
+            result = $sformatf("PASS  started %0d cycles after the reset", cycles);
+        end else begin
+            result = {"FAIL  ", trial_faults};
+            failed_count = failed_count + 1;
+        end
+        $display("trial %3d  late %-13s  phase %4d ps  move %-5s %4s ns  reset %0d ns at +%0d ps  %s",
+            trial_count, crossing_name(crossing), phase, movement < 0 ? "early" : "late",
+            nanoseconds(movement), reset_cycles * 10, point, result);
+    endtask
+
+    // Run
+    initial begin : run
+        integer c;
+        integer p;
+        integer m;
+        integer r;
+        integer total;
+
+        if ($value$plusargs("move_step_ps=%d", move_step)) begin
+            if (move_step < 1) begin
+                $display("FIFO CROSSING FAIL: move_step_ps must be at least 1");
+                $finish;
+            end
+        end
+        trial_limit = 2 * (1200 + 20000 / move_step) * CORE_PERIOD;
+        total = 4 * 9 * 10 * 2;
+
+        // Power-up
+        repeat (40) @(posedge clk_core);
+        #OUTPUT_DELAY rst_n = 1'b1;
+        repeat (10) @(posedge clk_core);
+
+        for (c = 0; c < 4; c = c + 1) begin
+            for (p = 0; p < 9; p = p + 1) begin
+                for (m = 0; m < 10; m = m + 1) begin
+                    for (r = 0; r < 2; r = r + 1) begin
+                        run_trial(crossings[c], phases[p], movements[m], reset_points[r]);
+                    end
+                end
+            end
+        end
+
+        if (trial_count != total) begin
+            $display("FIFO CROSSING FAIL: %0d of %0d trials ran", trial_count, total);
+        end else if (failed_count > 0) begin
+            $display("FIFO CROSSING FAIL: %0d of %0d trials failed, movement %0d ps per cycle", failed_count, trial_count, move_step);
+        end else begin
+            $display("FIFO CROSSING PASS: %0d trials, movement %0d ps per cycle", trial_count, move_step);
+        end
+        $finish;
+    end
+
+endmodule
diff -ruN a/tb/fifo_crossing/synchronizer_late.v b/tb/fifo_crossing/synchronizer_late.v
--- a/tb/fifo_crossing/synchronizer_late.v
+++ b/tb/fifo_crossing/synchronizer_late.v
@@ -0,0 +1,52 @@
+// Two-stage synchronizer with an optional third stage, for the receive FIFO bench
+
+`timescale 1ps/1ps
+
+module synchronizer (
+    input  clk,
+    input  d,
+    output q
+);
+
+    reg stage1;
+    reg stage2;
+    reg stage3;
+    integer crossing;
+
+    function automatic bit contains(input string text, input string part);
+        integer i;
+        begin
+            contains = 1'b0;
+            for (i = 0; i + part.len() <= text.len(); i = i + 1) begin
+                if (text.substr(i, i + part.len() - 1) == part) begin
+                    contains = 1'b1;
+                end
+            end
+        end
+    endfunction
+
+    // Crossing of this instance
+    initial begin
+        string path;
+        path = $sformatf("%m");
+        crossing = fifo_crossing_tb.LATE_NONE;
+        if (contains(path, "u_rx_clear_sync")) begin
+            crossing = fifo_crossing_tb.LATE_RX_CLEAR;
+        end else if (contains(path, "g_write_pointer_sync")) begin
+            crossing = fifo_crossing_tb.LATE_WRITE_POINTER;
+        end else if (contains(path, "u_core_clear_sync")) begin
+            crossing = fifo_crossing_tb.LATE_CORE_CLEAR;
+        end
+    end
+
+    always @(posedge clk) begin
+        stage1 <= d;
+        stage2 <= stage1;
+        stage3 <= stage2;
+    end
+
+    // The bench switches the selection only while d has been steady for several edges, so stage2
+    // and stage3 agree and q does not skip or repeat a value.
+    assign q = (crossing != fifo_crossing_tb.LATE_NONE && fifo_crossing_tb.late_crossing == crossing) ? stage3 : stage2;
+
+endmodule
