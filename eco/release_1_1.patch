Release 1.1: a compare acts only while running is 1. Apply with patch -p1 to a copy of
rtl, tb, model, tests and design.json.

diff -ruN a/rtl/fail_capture.v b/rtl/fail_capture.v
--- a/rtl/fail_capture.v
+++ b/rtl/fail_capture.v
@@ -13,6 +13,7 @@
     input  wire [15:0]  rtn_data,
     input  wire [5:0]   cfg_latency,
     input  wire         latency_write,
+    input  wire         running,
     input  wire [2:0]   cfg_win_base,
     input  wire [15:0]  cfg_row_thresh,
     input  wire [14:0]  cfg_col_thresh,
@@ -101,6 +102,7 @@
         .mask           (compare_mask),
         .address        (compare_address),
         .compare        (compare_enable),
+        .running        (running),
         .win_base       (cfg_win_base),
         .cmd_clear      (cmd_clear),
         .fail_flag_func (fail_flag_func),
diff -ruN a/rtl/fail_compare.v b/rtl/fail_compare.v
--- a/rtl/fail_compare.v
+++ b/rtl/fail_compare.v
@@ -9,6 +9,7 @@
     input  wire [15:0] mask,
     input  wire [19:0] address,
     input  wire        compare,
+    input  wire        running,
     input  wire [2:0]  win_base,
     input  wire        cmd_clear,
     output reg         fail_flag_func,
@@ -20,9 +21,12 @@
 );
 
     // Compare stage
+    // A compare acts only while the pattern runs. Every legitimate compare comes at least 11
+    // cycles before running falls, and LATENCY can be written only once it has fallen, so a later
+    // compare could only read a vector of the finished pattern again after a raise of L.
 
     wire [15:0] difference = (received ^ expected) & mask;
-    wire        failing = compare & rx_valid & func_mode & (difference != 16'd0);
+    wire        failing = compare & running & rx_valid & func_mode & (difference != 16'd0);
     wire        in_window = (address[19:17] == win_base);
 
     reg         failed;
diff -ruN a/rtl/ovada_core.v b/rtl/ovada_core.v
--- a/rtl/ovada_core.v
+++ b/rtl/ovada_core.v
@@ -112,6 +112,7 @@
     wire [31:0]  rmem_wdata;
 
     wire         pg_busy;
+    wire         running;
     wire [31:0]  vector_count;
     wire         pg_rmem_done;
     wire [31:0]  pg_rmem_rdata;
@@ -164,6 +165,7 @@
         .cfg_row_thresh   (cfg_row_thresh),
         .cfg_col_thresh   (cfg_col_thresh),
         .pg_busy          (pg_busy),
+        .running          (running),
         .clearing         (clearing),
         .rx_valid         (rx_valid),
         .rx_started       (rx_started),
@@ -273,6 +275,7 @@
         .rtn_data         (rtn_data),
         .cfg_latency      (cfg_latency),
         .latency_write    (latency_write),
+        .running          (running),
         .cfg_win_base     (cfg_win_base),
         .cfg_row_thresh   (cfg_row_thresh),
         .cfg_col_thresh   (cfg_col_thresh),
diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -40,6 +40,7 @@
     output reg [15:0] cfg_row_thresh,
     output reg [14:0] cfg_col_thresh,
     input             pg_busy,
+    output wire       running,
     input             clearing,
     input             rx_valid,
     input             rx_started,
@@ -115,7 +116,7 @@
         end
     end
 
-    wire running = pg_busy || (drain != 7'd0);
+    assign running = pg_busy || (drain != 7'd0);
 
     // Request decode
     wire [4:0] register_index = req_addr[4:0];
diff -ruN a/tb/ovada_tb.sv b/tb/ovada_tb.sv
--- a/tb/ovada_tb.sv
+++ b/tb/ovada_tb.sv
@@ -186,7 +186,9 @@
     logic [15:0] dut_memory [int unsigned];
     logic [15:0] dut_xor [int unsigned];
     logic [15:0] global_xor = 16'h0;
-    logic [15:0] return_pipe [0:15];
+    localparam int RETURN_STAGES = 64;
+
+    logic [15:0] return_pipe [0:RETURN_STAGES-1];
     logic [15:0] returned_word = 16'h0;
     logic [15:0] scan_fill = 16'h0;
     bit          scan_fill_on = 1'b0;
@@ -221,7 +223,7 @@
             dut_memory[pat_addr] = pat_data;
         if (pat_strobe == STROBE_READ)
             answer = dut_answer(pat_addr);
-        for (int stage = 15; stage > 0; stage--)
+        for (int stage = RETURN_STAGES - 1; stage > 0; stage--)
             return_pipe[stage] = return_pipe[stage - 1];
         return_pipe[0] = answer;
 
@@ -2012,6 +2014,204 @@
         run_case("scramble");
     endtask
 
+    // LATENCY raised after a pattern
+    // Each round runs the late_latency case at L = 4, raises L with the first ring load that is
+    // accepted after STATUS.running falls, and then runs the case again at the new L. From
+    // release 1.1 no compare acts after running falls, so neither fail_flag, the counts nor the
+    // map may change then. A ring access to the case's bitmap word follows the raise within a few
+    // ring cycles, while release 1.0 would still be updating that word with compares of the
+    // finished pattern.
+    localparam int LATE_BEFORE = 4;
+    localparam int LATE_ACCESS_NONE = 0;
+    localparam int LATE_ACCESS_READ = 1;
+    localparam int LATE_ACCESS_WRITE = 2;
+    localparam int LATE_ACCESS_CLEAR = 3;
+    localparam int LATE_ACCESS_EARLY = 4;
+
+    // The pin electronics cannot answer fast enough for L = 4, so the first pattern of a round
+    // runs with a round trip that needs L = 8. The case is built so that a compare against the
+    // word of the read four vectors earlier fails exactly as against its own.
+    localparam int LATE_SKEW = 4;
+
+    // The raise is loaded at the first ring edge this many cycles plus L after the last vector.
+    // With the case's length that is the first edge whose request is accepted, and the request is
+    // decoded in the first cycle without STATUS.running. The first round shows that the edge
+    // before is refused.
+    localparam int LATE_LOAD_CYCLES = 10;
+
+    // The frame after the raise is shifted by this many places only, so that it loads three ring
+    // cycles after the raise. It is the answer to a refused request shifted by two places, which
+    // makes a map access to an address with two low zero bits and data in bits 1:0.
+    localparam int LATE_SHIFTS = 2;
+    localparam logic [31:0] LATE_MAP_WORD = 32'h0000_0001;
+
+    localparam realtime FRAME_LOAD_NS = 103.0 * RING_HALF_NS;
+
+    int calibrated_latency;
+    int calibrated_round_trip;
+
+    task automatic set_round_trip(int true_latency);
+        round_trip = calibrated_round_trip + true_latency - calibrated_latency;
+        if (round_trip < 1 || round_trip > RETURN_STAGES)
+            fail_check($sformatf("no round trip of the bench gives L = %0d", true_latency));
+    endtask
+
+    function automatic logic [31:0] case_check_value(logic [15:0] address);
+        for (int k = 0; k < check_count; k++)
+            if (check_words[k][47:32] == address)
+                return check_words[k][31:0];
+        fail_check($sformatf("case %s checks no word at 0x%04h", loaded_case, address));
+        return 32'h0;
+    endfunction
+
+    // Case results, with the map word that the ring wrote and a cleared map where asked
+    task automatic check_late_results(logic [15:0] written_address, logic [31:0] written_word, bit cleared,
+                                      string label);
+        for (int k = 0; k < check_count; k++) begin
+            logic [15:0] address;
+            logic [31:0] value;
+            address = check_words[k][47:32];
+            value = check_words[k][31:0];
+            if (cleared)
+                value = address == REG_VECTOR_COUNT ? value : 32'h0;
+            else if (address == written_address)
+                value = written_word;
+            reg_check(address, value, '1, label);
+        end
+        ring_flush();
+    endtask
+
+    // Start the frame of a request so that its load edge is the first one at or after load_ns
+    task automatic request_at(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
+                              input realtime load_ns, input logic [1:0] status, input string label);
+        @(negedge ring_clk);
+        if (now_ns() + FRAME_LOAD_NS > load_ns + 2.0 * RING_HALF_NS)
+            fail_check($sformatf("%s: the pattern is too short to aim the load", label));
+        while (now_ns() + FRAME_LOAD_NS < load_ns)
+            @(negedge ring_clk);
+        #(1ns);
+        ring_request(op, address, data, JUDGE_EXACT, status, 32'h0, '1, label);
+    endtask
+
+    task automatic late_latency_round(int after, int access, string label);
+        logic [19:0] last_address;
+        logic [15:0] word_address;
+        logic [15:0] alias_address;
+        logic [1:0]  access_op;
+        logic [31:0] value;
+        logic [49:0] seen;
+        answer_t     judged;
+        realtime     last_ns;
+        realtime     load_ns;
+        longint      cutoff;
+        last_address = vector_words[vector_count - 1][35:16];
+        word_address = MEM_BITMAP + 16'(last_address[16:5]);
+        access_op = access == LATE_ACCESS_WRITE ? OP_WRITE : OP_READ;
+        alias_address = (16'(access_op) << (16 - LATE_SHIFTS)) | (word_address >> LATE_SHIFTS);
+        if (word_address[LATE_SHIFTS-1:0] != 0)
+            fail_check($sformatf("%s: bitmap word 0x%04h cannot be reached by a short frame", label, word_address));
+
+        // Pattern at L = 4
+        reg_write(REG_LATENCY, LATE_BEFORE, {label, ", L before"});
+        set_round_trip(LATE_BEFORE + LATE_SKEW);
+        latency = LATE_BEFORE;
+        clear_map();
+        start_pattern(1'b1);
+        wait_vectors(1);
+        last_ns = first_vector_ns + (vector_count - 1) * period_ns;
+        load_ns = last_ns - period_ns / 2.0 + (LATE_BEFORE + LATE_LOAD_CYCLES) * period_ns;
+
+        // Flags of the pattern's own compares end L + 5 cycles after its last vector
+        cutoff = vectors_seen[0].cycle + vector_count - 1 + LATE_BEFORE + 8;
+        fork
+            begin
+                while (pat_cycle < cutoff)
+                    @(negedge pat_clk);
+                vectors_expected = 1'b0;
+                flags_expected = 1'b0;
+            end
+        join_none
+
+        // Raise of L, or clear map, in the first cycle after running falls
+        if (access == LATE_ACCESS_READ || access == LATE_ACCESS_WRITE)
+            reg_write_refused(alias_address, 32'h0, {label, ", unmapped request before the raise"});
+        if (access == LATE_ACCESS_CLEAR) begin
+            request_at(OP_WRITE, REG_CTRL, CTRL_CLEAR, load_ns, ANSWER_DONE, {label, ", clear map after the pattern"});
+            reg_write(REG_LATENCY, after, {label, ", raise during clear map"});
+            reg_check(REG_STATUS, STATUS_CLEARING | STATUS_VALID, STATUS_RUNNING | STATUS_CLEARING | STATUS_VALID,
+                      {label, ", raise during clear map"});
+        end else if (access == LATE_ACCESS_EARLY)
+            request_at(OP_WRITE, REG_LATENCY, after, load_ns - 2.0 * RING_HALF_NS, ANSWER_REFUSED,
+                       {label, ", raise one ring cycle early"});
+        else
+            request_at(OP_WRITE, REG_LATENCY, after, load_ns, ANSWER_DONE, {label, ", raise"});
+
+        // Map access three ring cycles after the raise
+        if (access == LATE_ACCESS_READ || access == LATE_ACCESS_WRITE) begin
+            ring_frame(50'(access == LATE_ACCESS_WRITE ? LATE_MAP_WORD : 32'h0), LATE_SHIFTS, seen);
+            judged = answers.pop_front();
+            if (seen[49:48] != ANSWER_REFUSED)
+                fail_check($sformatf("%s: the short frame started from status %0d", label, seen[49:48]));
+            if (access == LATE_ACCESS_WRITE)
+                answers.push_back(answer_to(JUDGE_EXACT, 0, OP_WRITE, ANSWER_DONE, word_address, 32'h0, '1,
+                                            {label, ", map write right after the raise"}));
+            else
+                answers.push_back(answer_to(JUDGE_EXACT, 0, OP_READ, ANSWER_DONE, word_address,
+                                            case_check_value(word_address), '1, {label, ", map read right after the raise"}));
+        end
+        ring_flush();
+        if (access == LATE_ACCESS_CLEAR)
+            wait_status(STATUS_CLEARING, 32'h0, 12, {label, ", clear map done"});
+
+        // Nothing changed after running fell
+        check_vectors(label);
+        check_flag_timing(label);
+        if (flag_cycles.size() != case_check_value(REG_FAIL_COUNT))
+            fail_check($sformatf("%s: fail_flag rose in %0d cycles, expected %0d", label, flag_cycles.size(),
+                                 case_check_value(REG_FAIL_COUNT)));
+        check_late_results(word_address, access == LATE_ACCESS_WRITE ? LATE_MAP_WORD : case_check_value(word_address),
+                           access == LATE_ACCESS_CLEAR, {label, ", after the raise"});
+        value = access == LATE_ACCESS_EARLY ? LATE_BEFORE : after;
+        reg_check(REG_LATENCY, value, '1, {label, ", L after"});
+        $display("[%0t] %s: %0d fails, L now %0d", $realtime, label, flag_cycles.size(), value);
+        if (access == LATE_ACCESS_EARLY)
+            return;
+
+        // Next pattern at the new L
+        set_round_trip(after);
+        latency = after;
+        clear_map();
+        start_pattern(1'b1);
+        finish_pattern(vector_count + after + 200);
+        check_vectors({label, ", next pattern"});
+        check_flag_timing({label, ", next pattern"});
+        check_results(-1, -1);
+        reg_read(REG_FAIL_COUNT, value, {label, ", next pattern"});
+        if (value != flag_cycles.size())
+            fail_check($sformatf("%s, next pattern: FAIL_COUNT %0d but fail_flag rose in %0d cycles", label, value,
+                                 flag_cycles.size()));
+    endtask
+
+    task automatic test_late_latency();
+        power_up(2'b00, 1'b0);
+        read_identity();
+        if (delay_depth < 48)
+            fail_check($sformatf("DELAY_DEPTH %0d has no L of 47", delay_depth));
+        calibrate();
+        calibrated_latency = latency;
+        calibrated_round_trip = round_trip;
+        load_case("late_latency");
+        load_dut();
+        send_prog();
+
+        late_latency_round(47, LATE_ACCESS_EARLY, "L 4 to 47 while running");
+        late_latency_round(47, LATE_ACCESS_READ, "L 4 to 47, map read");
+        late_latency_round(47, LATE_ACCESS_WRITE, "L 4 to 47, map write");
+        late_latency_round(LATE_BEFORE + 14, LATE_ACCESS_NONE, "L raised by 14");
+        late_latency_round(LATE_BEFORE + 15, LATE_ACCESS_NONE, "L raised by 15");
+        late_latency_round(47, LATE_ACCESS_CLEAR, "L 4 to 47 during clear map");
+    endtask
+
     // Run
     initial begin : main
         $timeformat(-9, 1, " ns", 12);
@@ -2042,6 +2242,7 @@
             "rx_loss":      test_rx_loss();
             "shift":        test_shift();
             "reset_random": test_reset_random();
+            "late_latency": test_late_latency();
             default:        fail_check($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
diff -ruN a/tests/cases/late_latency.chk b/tests/cases/late_latency.chk
--- a/tests/cases/late_latency.chk
+++ b/tests/cases/late_latency.chk
@@ -0,0 +1,28 @@
+// generated by model/gen_cases.py, do not edit
+// results
+001600000010
+001700000000
+001800008411
+001A00000268
+// bitmap
+18A0AAAAAAAA
+// row counters
+22C500000010
+// column counters
+240000010000
+240100010000
+240200010000
+240300010000
+240400010000
+240500010000
+240600010000
+240700010000
+240800010000
+240900010000
+240A00010000
+240B00010000
+240C00010000
+240D00010000
+240E00010000
+240F00010000
+FFFFFFFFFFFF
diff -ruN a/tests/cases/late_latency.dut b/tests/cases/late_latency.dut
--- a/tests/cases/late_latency.dut
+++ b/tests/cases/late_latency.dut
@@ -0,0 +1,19 @@
+// generated by model/gen_cases.py, do not edit
+000000000
+B14010011
+B14038400
+B14050011
+B14078400
+B14090011
+B140B8400
+B140D0011
+B140F8400
+B14110011
+B14138400
+B14150011
+B14178400
+B14190011
+B141B8400
+B141D0011
+B141F8400
+FFFFFFFFF
diff -ruN a/tests/cases/late_latency.prog b/tests/cases/late_latency.prog
--- a/tests/cases/late_latency.prog
+++ b/tests/cases/late_latency.prog
@@ -0,0 +1,65 @@
+// generated by model/gen_cases.py, do not edit
+// descriptors
+1020000470004
+1020100000000
+10202001F1000
+1020300000000
+102040000C000
+1020500000000
+// X scramble table
+106C5000002C5
+// Y scramble table
+1080000000000
+1080100000001
+1080200000002
+1080300000003
+1080400000004
+1080500000005
+1080600000006
+1080700000007
+1080800000008
+1080900000009
+1080A0000000A
+1080B0000000B
+1080C0000000C
+1080D0000000D
+1080E0000000E
+1080F0000000F
+1081000000010
+1081100000011
+1081200000012
+1081300000013
+1081400000014
+1081500000015
+1081600000016
+1081700000017
+1081800000018
+1081900000019
+1081A0000001A
+1081B0000001B
+1081C0000001C
+1081D0000001D
+1081E0000001E
+1081F0000001F
+// topology table
+10EC5000064D4
+// registers
+100040000FFFF
+1000500000005
+100060000FFFF
+1000700007FFF
+1000800000000
+10009000002C5
+1000A000002C5
+1000B00000000
+1000C00000000
+1000D00000000
+1000E0000001F
+1000F00000000
+100102B49CA30
+10011020CE2F6
+100120E629062
+1001300000128
+100140000004A
+1001500000000
+FFFFFFFFFFFFF
diff -ruN a/tests/cases/late_latency.vec b/tests/cases/late_latency.vec
--- a/tests/cases/late_latency.vec
+++ b/tests/cases/late_latency.vec
@@ -0,0 +1,645 @@
+// generated by model/gen_cases.py, do not edit
+// element 0, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 1, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 2, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 3, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 4, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 5, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 6, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 7, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 8, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 9, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 10, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 11, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 12, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 13, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 14, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 15, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 16, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 17, descriptor 0
+6B140064D4
+6B14019B2B
+6B140264D4
+6B14039B2B
+6B140464D4
+6B14059B2B
+6B140664D4
+6B14079B2B
+6B140864D4
+6B14099B2B
+6B140A64D4
+6B140B9B2B
+6B140C64D4
+6B140D9B2B
+6B140E64D4
+6B140F9B2B
+6B141064D4
+6B14119B2B
+6B141264D4
+6B14139B2B
+6B141464D4
+6B14159B2B
+6B141664D4
+6B14179B2B
+6B141864D4
+6B14199B2B
+6B141A64D4
+6B141B9B2B
+6B141C64D4
+6B141D9B2B
+6B141E64D4
+6B141F9B2B
+// element 18, descriptor 1
+5B140064D4
+// element 19, descriptor 1
+5B14019B2B
+// element 20, descriptor 1
+5B140264D4
+// element 21, descriptor 1
+5B14039B2B
+// element 22, descriptor 1
+5B140464D4
+// element 23, descriptor 1
+5B14059B2B
+// element 24, descriptor 1
+5B140664D4
+// element 25, descriptor 1
+5B14079B2B
+// element 26, descriptor 2
+5B140064D4
+5B14019B2B
+5B140264D4
+5B14039B2B
+5B140464D4
+5B14059B2B
+5B140664D4
+5B14079B2B
+5B140864D4
+5B14099B2B
+5B140A64D4
+5B140B9B2B
+5B140C64D4
+5B140D9B2B
+5B140E64D4
+5B140F9B2B
+5B141064D4
+5B14119B2B
+5B141264D4
+5B14139B2B
+5B141464D4
+5B14159B2B
+5B141664D4
+5B14179B2B
+5B141864D4
+5B14199B2B
+5B141A64D4
+5B141B9B2B
+5B141C64D4
+5B141D9B2B
+5B141E64D4
+5B141F9B2B
+FFFFFFFFFF
--- a/design.json
+++ b/design.json
@@ -83,7 +83,8 @@
       "+test=resets",
       "+test=rx_loss",
       "+test=shift",
-      "+test=reset_random +seed=1"
+      "+test=reset_random +seed=1",
+      "+test=late_latency"
     ]
   },
   "spec": "doc/interface.rst",
