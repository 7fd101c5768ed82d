--- a/tests/top/adak_dle_access_tb.sv
+++ b/tests/top/adak_dle_access_tb.sv
@@ -1408,9 +1408,13 @@
   endfunction
 
   // Row r starts at the token of row r - 2 and is shown from the token of
-  // row r - 1. It must be CLEAR_COLOR when the bit is surely 1 while its
-  // start token is taken, and drawn when the bit is surely 0 from its start
-  // token until its show token has been taken.
+  // row r - 1. A start that comes due while the bit is 1 waits for it to
+  // clear. The row must be CLEAR_COLOR when the bit is surely 1 from before
+  // its start token until its show token has been taken, so that it never
+  // starts. It must be drawn when the bit is surely 0 from its start token
+  // until its show token, or when the bit surely held its start and surely
+  // cleared half a line ahead of its show token, which leaves the engine
+  // the time that this scene needs.
   function automatic row_kind_t needed_kind(int r, realtime token);
     realtime start;
     realtime shown;
@@ -1426,8 +1430,11 @@
     free = 1;
     foreach (reset_set[i]) begin
       if (reset_set[i] + WRITE_CYCLES * core_period <= start
-          && reset_clear[i] >= start + TOKEN_CYCLES * core_period)
+          && reset_clear[i] >= shown + TOKEN_CYCLES * core_period)
         return ROW_CLEAR;
+      if (reset_set[i] + WRITE_CYCLES * core_period <= start
+          && reset_clear[i] + WRITE_CYCLES * core_period <= shown - LINE_NS / 2.0)
+        continue;
       if (reset_set[i] <= shown + TOKEN_CYCLES * core_period
           && reset_clear[i] + WRITE_CYCLES * core_period >= start)
         free = 0;
