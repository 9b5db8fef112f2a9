Release 1.2: a write of 1 to STATUS bit 4 clears only a FIFO error that it could read, so an
error raised in its decode cycle stays set. Apply with patch -p1 after release 1.1's patch.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=rx_loss",
       "+test=shift",
       "+test=reset_random +seed=1",
-      "+test=late_latency"
+      "+test=late_latency",
+      "+test=error_clear"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/rtl/fail_capture.v b/rtl/fail_capture.v
--- a/rtl/fail_capture.v
+++ b/rtl/fail_capture.v
@@ -42,6 +42,7 @@
     output wire         rx_started,
     output wire         rx_valid,
     output wire         fifo_error,
+    output wire         fifo_fault,
     output wire         clearing,
     output wire [31:0]  fail_count,
     output wire [31:0]  win_miss,
@@ -71,7 +72,8 @@
         .read_data        (received),
         .rx_started       (rx_started),
         .rx_valid         (rx_valid),
-        .fifo_error       (fifo_error)
+        .fifo_error       (fifo_error),
+        .fifo_fault       (fifo_fault)
     );
 
     delay_line #(
diff -ruN a/rtl/ovada_core.v b/rtl/ovada_core.v
--- a/rtl/ovada_core.v
+++ b/rtl/ovada_core.v
@@ -123,6 +123,7 @@
     wire         rx_started;
     wire         rx_valid;
     wire         fifo_error;
+    wire         fifo_fault;
     wire         clearing;
     wire [31:0]  fail_count;
     wire [31:0]  win_miss;
@@ -170,6 +171,7 @@
         .rx_valid         (rx_valid),
         .rx_started       (rx_started),
         .fifo_error       (fifo_error),
+        .fifo_fault       (fifo_fault),
         .bist_done        (bist_done),
         .bist_result      (bist_result),
         .fail_count       (fail_count),
@@ -304,6 +306,7 @@
         .rx_started       (rx_started),
         .rx_valid         (rx_valid),
         .fifo_error       (fifo_error),
+        .fifo_fault       (fifo_fault),
         .clearing         (clearing),
         .fail_count       (fail_count),
         .win_miss         (win_miss),
diff -ruN a/rtl/receive_fifo.v b/rtl/receive_fifo.v
--- a/rtl/receive_fifo.v
+++ b/rtl/receive_fifo.v
@@ -15,7 +15,8 @@
     output reg  [15:0] read_data,
     output reg         rx_started,
     output reg         rx_valid,
-    output reg         fifo_error
+    output reg         fifo_error,
+    output wire        fifo_fault
 );
 
     // Write side
@@ -101,6 +102,8 @@
     wire       read_now = ~core_hold & (rx_started | (start_delay == 2'd2));
     wire       fault = read_now & ((fill == 4'd0) | (fill >= 4'd6));
 
+    assign fifo_fault = fault;
+
     // core_clear stays high until the write side has answered with rx_clear, so that even a
     // one-cycle restart request clears the write pointer.
     always @(posedge clk_core) begin
diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -45,6 +45,7 @@
     input             rx_valid,
     input             rx_started,
     input             fifo_error,
+    input             fifo_fault,
     input             bist_done,
     input      [9:0]  bist_result,
     input      [31:0] fail_count,
@@ -245,7 +246,9 @@
             cmd_start <= register_write && (register_index == ADDR_CTRL) && command_start;
             cmd_stop <= register_write && (register_index == ADDR_CTRL) && command_stop;
             cmd_clear <= register_write && (register_index == ADDR_CTRL) && command_clear;
-            fifo_error_clear <= register_write && (register_index == ADDR_STATUS) && req_wdata[4];
+            // A write of 1 to bit 4 clears only an error that it could have read. An error raised in
+            // its decode cycle is set at that cycle's edge, and the clear one edge later would lose it.
+            fifo_error_clear <= register_write && (register_index == ADDR_STATUS) && req_wdata[4] && !fifo_fault;
             latency_write <= register_write && (register_index == ADDR_LATENCY);
         end
     end
diff -ruN a/tb/ovada_tb.sv b/tb/ovada_tb.sv
--- a/tb/ovada_tb.sv
+++ b/tb/ovada_tb.sv
@@ -2212,6 +2212,139 @@
         late_latency_round(47, LATE_ACCESS_CLEAR, "L 4 to 47 during clear map");
     endtask
 
+    // FIFO error in the cycle of a STATUS clear
+    // A write of 1 to STATUS bit 4 clears an error that a read in its decode cycle would return, and
+    // leaves one that arises in that cycle. We pin the error to one cycle by stopping clk_rx at a
+    // fixed phase of clk_core, and move the ring_load edge against the stop one core period at a
+    // time. At each offset one trial reads STATUS and another writes 0x10 and reads STATUS back.
+    // With clk_rx stopped no second error can arise, so the write must clear the bit exactly at
+    // the offsets where the read already saw it.
+    localparam int ERROR_CLEAR_FIRST = -2;
+    localparam int ERROR_CLEAR_LAST = 8;
+    localparam logic [31:0] ERROR_CLEAR_MASK = STATUS_RUNNING | STATUS_CLEARING | STATUS_VALID | STATUS_STARTED
+                                               | STATUS_FIFO_ERROR;
+
+    // The first bit of a frame is driven 101 half ring cycles before its load edge
+    localparam int FIRST_BIT_TO_LOAD = 101;
+
+    // Receive running again, error cleared and receive valid set
+    task automatic error_clear_restart(string label);
+        @(posedge clk_core);
+        #(1ns);
+        rx_clock_on = 1'b1;
+        wait_receive_started();
+        reg_write(REG_STATUS, STATUS_FIFO_ERROR, {label, ", clear before the stop"});
+        reg_write(REG_LATENCY, latency, {label, ", receive valid"});
+        reg_check(REG_STATUS, STATUS_VALID | STATUS_STARTED, ERROR_CLEAR_MASK, {label, ", before the stop"});
+    endtask
+
+    // A STATUS request loaded offset core periods after the clk_rx stop
+    task automatic error_clear_request(input logic [1:0] op, input int offset, input int tag, input string label);
+        fork
+            begin
+                request_tag = tag;
+                if (op == OP_WRITE)
+                    ring_request(OP_WRITE, REG_STATUS, STATUS_FIFO_ERROR, JUDGE_EXACT, ANSWER_DONE, 32'h0, '1, label);
+                else
+                    ring_request(OP_READ, REG_STATUS, 32'h0, JUDGE_EXACT, ANSWER_DONE, 32'h0, 32'h0, label);
+                request_tag = 0;
+            end
+
+            // The stop comes 1 ns after a clk_core edge, so the clk_rx edge already launched by that
+            // edge still arrives, and the error falls in the same cycle of every trial.
+            begin
+                wait (ring_shift_index == 0);
+                #((FIRST_BIT_TO_LOAD * RING_HALF_NS - (offset + 0.5) * period_ns) * 1ns);
+                @(posedge clk_core);
+                #(1ns);
+                rx_clock_on = 1'b0;
+            end
+        join
+    endtask
+
+    task automatic test_error_clear();
+        int          count;
+        int          first_seen;
+        logic [31:0] status_read [];
+        logic [31:0] status_after_write [];
+        power_up(2'b00, 1'b0);
+        read_identity();
+        wait_receive_started();
+
+        // Every trial starts from a restart of clk_rx
+        rx_clock_on = 1'b0;
+        wait_core_cycles(RECEIVE_LOSS_CYCLES);
+        reg_check(REG_STATUS, STATUS_FIFO_ERROR, ERROR_CLEAR_MASK, "FIFO error after the first clk_rx stop");
+
+        count = ERROR_CLEAR_LAST - ERROR_CLEAR_FIRST + 1;
+        status_read = new[count];
+        status_after_write = new[count];
+        for (int k = 0; k < count; k++) begin
+            int          offset;
+            int          tag;
+            logic [31:0] expected;
+            string       label;
+            offset = ERROR_CLEAR_FIRST + k;
+
+            // Read at this offset
+            label = $sformatf("STATUS read loaded %0d cycles after the clk_rx stop", offset);
+            error_clear_restart(label);
+            read_serial++;
+            tag = -read_serial;
+            error_clear_request(OP_READ, offset, tag, label);
+            ring_flush();
+            status_read[k] = tagged_frames.exists(tag) ? tagged_frames[tag][31:0] & ERROR_CLEAR_MASK : 32'hFFFF_FFFF;
+            tagged_frames.delete(tag);
+
+            // Receive started and receive valid fall at the edge that sets the error
+            if (status_read[k] != (STATUS_VALID | STATUS_STARTED) && status_read[k] != STATUS_FIFO_ERROR)
+                fail_check($sformatf("%s: STATUS 0x%02h, expected 0x0c before the FIFO error or 0x10 after it", label,
+                                     status_read[k]));
+
+            // Write of 0x10 at the same offset
+            label = $sformatf("STATUS write of 0x10 loaded %0d cycles after the clk_rx stop", offset);
+            error_clear_restart(label);
+            error_clear_request(OP_WRITE, offset, 0, label);
+            reg_read(REG_STATUS, status_after_write[k], {label, ", read back"});
+            status_after_write[k] &= ERROR_CLEAR_MASK;
+            expected = status_read[k][4] ? 32'h0 : STATUS_FIFO_ERROR;
+            if (status_after_write[k] != expected) begin
+                string reason;
+                reason = $sformatf("STATUS 0x%02h, expected 0x%02h, a read there returned 0x%02h", status_after_write[k],
+                                   expected, status_read[k]);
+                if (status_read[k][4])
+                    fail_check($sformatf("%s left a FIFO error that it could see (%s)", label, reason));
+                else
+                    fail_check($sformatf("%s cleared a FIFO error raised in its decode cycle or later (%s)", label, reason));
+            end
+        end
+
+        // The read must see the error from one offset on, with two offsets on either side of it
+        first_seen = -1;
+        for (int k = 0; k < count; k++)
+            if (status_read[k][4] && first_seen < 0)
+                first_seen = k;
+        for (int k = 0; k < count; k++)
+            if (status_read[k][4] != (first_seen >= 0 && k >= first_seen))
+                fail_check($sformatf("a STATUS read %0d cycles after the clk_rx stop returned 0x%02h, out of order",
+                                     ERROR_CLEAR_FIRST + k, status_read[k]));
+        if (first_seen < 2 || first_seen > count - 2)
+            fail_check($sformatf("the sweep from %0d to %0d cycles lacks two offsets on either side of the error",
+                                 ERROR_CLEAR_FIRST, ERROR_CLEAR_LAST));
+
+        // Table of the sweep
+        $display("error_clear: load after the clk_rx stop (cycles), STATUS read there, STATUS after a write of 0x10");
+        for (int k = 0; k < count; k++) begin
+            string note;
+            note = "";
+            if (k == first_seen - 1)
+                note = "  decoded in the cycle of the error";
+            $display("error_clear: %3d  0x%02h  0x%02h%s", ERROR_CLEAR_FIRST + k, status_read[k],
+                     status_after_write[k], note);
+        end
+        rx_clock_on = 1'b1;
+    endtask
+
     // Run
     initial begin : main
         $timeformat(-9, 1, " ns", 12);
@@ -2243,6 +2376,7 @@
             "shift":        test_shift();
             "reset_random": test_reset_random();
             "late_latency": test_late_latency();
+            "error_clear":  test_error_clear();
             default:        fail_check($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
