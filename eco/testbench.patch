--- a/tb/adak_dle_tb.sv
+++ b/tb/adak_dle_tb.sv
@@ -981,8 +981,8 @@
     display_on();
     monitor.wait_lines(2);
 
-    // engine reset in mid-line: lines that come due show the clear colour,
-    // and UNDERRUN stays clear
+    // engine reset in mid-line: a line whose start is still held at its own
+    // token shows the clear colour, and UNDERRUN stays clear
     for (int k = 0; k < 3; k++) begin
       index = 7 + 3 * k;
       model.list[index] = cmd_color_rgb(24'($urandom));
@@ -994,7 +994,7 @@
       clear_lines = monitor.underrun_lines;
       set_ctrl(ctrl_value | (1 << CTRL_ENGINE_RESET));
       if (k == 2)
-        #(40000.0);
+        #(70000.0);
       release_soft_resets();
       monitor.wait_lines(3);
       monitor.allow_underrun = 0;
@@ -1004,12 +1004,52 @@
       expect_equal($sformatf("STATUS.UNDERRUN after engine reset %0d", k), status[STATUS_UNDERRUN], 0);
       expect_true("lines after the engine reset match the model", monitor.lines_checked - checked_before >= 3);
       if (k == 2)
-        expect_true("a line that came due during a long engine reset shows the clear colour",
+        expect_true("a line held over its own token by a long engine reset shows the clear colour",
                     monitor.underrun_lines > clear_lines);
     end
     note($sformatf("%0d lines shown as the clear colour around engine resets", monitor.underrun_lines));
     monitor.underrun_lines = 0;
 
+    // short engine reset across a line token: the start waits for the
+    // release, and the line that comes due is drawn as the model gives
+    for (int k = 0; k < 3; k++) begin
+      int line;
+      realtime set_done;
+      realtime token_time;
+      realtime release_time;
+
+      monitor.wait_lines(2);
+      while (!(monitor.is_locked() && monitor.h == ACTIVE_WIDTH - 100 && monitor.v >= 4 && monitor.v < 400))
+        @(negedge lcd_pclk);
+      line = monitor.v + 2;
+      clear_lines = monitor.underrun_lines;
+      checked_before = monitor.lines_checked;
+      set_ctrl(ctrl_value | (1 << CTRL_ENGINE_RESET));
+      set_done = $realtime;
+      while (monitor.h != ACTIVE_WIDTH - 8)
+        @(negedge lcd_pclk);
+      token_time = $realtime;
+      #(real'(k + 1) * 400.0);
+      release_time = $realtime;
+      release_soft_resets();
+
+      // The token is taken within 5 core cycles of its edge and the start
+      // two cycles later, so both fall inside the reset.
+      expect_true($sformatf("engine reset %0d set %0.1f ns ahead of the token", k, token_time - set_done),
+                  token_time - set_done > 30.0 * CORE_PERIOD);
+      expect_true($sformatf("engine reset %0d held %0.1f ns past the token", k, release_time - token_time),
+                  release_time - token_time > 30.0 * CORE_PERIOD);
+      while (monitor.last_line != line)
+        @(negedge lcd_pclk);
+      monitor.wait_lines(2);
+      read_status(status);
+      expect_equal($sformatf("STATUS.UNDERRUN after a reset across token %0d", k), status[STATUS_UNDERRUN], 0);
+      expect_equal($sformatf("lines shown as the clear colour after a reset across token %0d", k),
+                   monitor.underrun_lines - clear_lines, 0);
+      expect_true($sformatf("line %0d, held by a reset across its token, matches the model", line),
+                  monitor.lines_checked - checked_before >= 5);
+    end
+
     // scanout reset in mid-line: the panel blanks and restarts at line 0
     for (int k = 0; k < 3; k++) begin
       mid_line_delay();
