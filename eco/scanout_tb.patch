--- a/tests/unit/scanout_tb.sv
+++ b/tests/unit/scanout_tb.sv
@@ -83,7 +83,8 @@
   // ==========================================================================
 
   logic        display_en    = 1'b0;
-  logic        engine_reset  = 1'b0;
+  logic        engine_reset;
+  logic        engine_reset_write = 1'b0;
   logic        scanout_reset = 1'b0;
   logic        hsync_pol     = 1'b0;
   logic        vsync_pol     = 1'b0;
@@ -96,6 +97,20 @@
   logic [9:0]  vsync_end     = 10'd496;
   logic        bist_stop_req = 1'b0;
 
+  // A planned stop replaces the task's value of its bit, so that a stop can
+  // share a cycle with a planned edge of ENGINE_RESET, as one CTRL write.
+  logic        stop_planned  = 1'b0;
+  bit          stop_disables = 1'b0;
+  int          stop_rise     = -1;
+  int          stop_fall     = -1;
+  logic        display_en_in;
+  logic        scanout_reset_in;
+  logic        scanout_stop;
+
+  assign display_en_in    = display_en & ~(stop_planned & stop_disables);
+  assign scanout_reset_in = scanout_reset | (stop_planned & ~stop_disables);
+  assign scanout_stop     = scanout_reset_in | ~display_en_in | bist_stop_req;
+
   logic        display_active;
   logic        clear_busy;
   logic        underrun_set;
@@ -132,9 +147,9 @@
     .clk_pix        (clk_pix),
     .rst_pix_n      (rst_pix_n),
     .test_mode      (test_mode),
-    .display_en     (display_en),
+    .display_en     (display_en_in),
     .engine_reset   (engine_reset),
-    .scanout_reset  (scanout_reset),
+    .scanout_reset  (scanout_reset_in),
     .hsync_pol      (hsync_pol),
     .vsync_pol      (vsync_pol),
     .clear_color    (clear_color),
@@ -209,6 +224,7 @@
   bit          last_clear_busy = 1'b0;
   bit          last_guard      = 1'b0;
   int          core_cycle      = 0;
+  int          pass_start_cycle = -100;
   int          pass_end_cycle  = -100;
   int          guard_end_cycle = -100;
 
@@ -280,6 +296,13 @@
           token_color[next] = clear_color;
           token_run[next]   = run_count;
         end
+        due_line = (next == int'(v_total) - 1) ? 0 : next + 1;
+        if (due_line < ACTIVE_H) begin
+          line_state[due_line] = LINE_DUE;
+          held_line[due_line]  = engine_reset;
+        end else begin
+          due_line = -1;
+        end
       end
     end
 
@@ -302,6 +325,7 @@
   localparam int LINE_RENDERING = 1;
   localparam int LINE_DONE      = 2;
   localparam int LINE_ABANDONED = 3;
+  localparam int LINE_DUE       = 4;
 
   logic [31:0] lb_mem [2][LANES][256];
   logic [31:0] lb_raw [2][LANES];
@@ -309,6 +333,12 @@
   int  line_state [ACTIVE_H];
   int  line_generation [ACTIVE_H];
   bit  slow_line [ACTIVE_H];
+  bit  held_line [ACTIVE_H];
+  int  forced_length [ACTIVE_H];
+  int  start_cycle [ACTIVE_H];
+  bit  start_dropped [ACTIVE_H];
+  int  shown_state [ACTIVE_H];
+  int  shown_cycle [ACTIVE_H];
 
   logic        engine_busy = 1'b0;
   int          engine_line;
@@ -327,6 +357,33 @@
   int          underrun_pulses   = 0;
   int          stop_recent       = 0;
   int          lost_lines        = 0;
+  int          held_abandons     = 0;
+  int          reset_last        = -100;
+  int          due_line          = -1;
+  int          drawn_through     = -1;
+
+  // Token timing of the locked clocks, known until the next stop
+  int          line_period       = 0;
+  int          token_base        = -1;
+  int          token_base_next   = 0;
+  bit          token_known       = 1'b0;
+
+  // From a stop to the end of the clear pass of the restart
+  localparam int RESTART_NONE = 0;
+  localparam int RESTART_WAIT = 1;
+  localparam int RESTART_PASS = 2;
+
+  int          restart_state     = RESTART_NONE;
+  int          stop_cycle        = -100;
+  int          restart_pass_end  = -100;
+  int          stop_starts       = 0;
+  int          stop_draws        = 0;
+  int          pass_draws        = 0;
+
+  // Planned engine reset windows, in core cycles, inclusive
+  int          plan_rise [2]     = '{-1, -1};
+  int          plan_fall [2]     = '{-1, -1};
+  bit          plan_on           = 1'b0;
 
   assign eng_busy = engine_busy;
 
@@ -336,7 +393,7 @@
     // start sample
     // A start follows every stop, and its clear pass over both buffers takes
     // CLEAR_COLOR one cycle before CLEAR_BUSY rises.
-    if (scanout_reset || !display_en || bist_stop_req) begin
+    if (scanout_stop) begin
       start_due = 1'b1;
       stop_seen = 1'b1;
     end else if (start_due && clear_busy && !last_clear_busy) begin
@@ -348,12 +405,27 @@
     end else if (start_settle > 0) begin
       start_settle--;
     end
+    if (!last_clear_busy && clear_busy) begin
+      pass_start_cycle = core_cycle;
+    end
     if (last_clear_busy && !clear_busy) begin
       pass_end_cycle = core_cycle;
     end
     if (last_guard && !token_guard) begin
       guard_end_cycle = core_cycle;
     end
+
+    // restart after a stop
+    if (restart_state == RESTART_PASS && last_clear_busy && !clear_busy) begin
+      check_clean_buffers();
+      restart_state    = RESTART_NONE;
+      restart_pass_end = core_cycle;
+    end else if (restart_state == RESTART_WAIT && !scanout_stop && clear_busy && !last_clear_busy) begin
+      restart_state = RESTART_PASS;
+      if (engine_busy) begin
+        fail($sformatf("engine busy on line %0d as the clear pass of the restart starts", engine_line));
+      end
+    end
     last_clear_busy = clear_busy;
     last_guard      = token_guard;
 
@@ -427,7 +499,7 @@
       end
     end
 
-    if (scanout_reset || !display_en || bist_stop_req) begin
+    if (scanout_stop) begin
       stop_recent = 8;
     end else if (stop_recent > 0) begin
       stop_recent--;
@@ -435,7 +507,11 @@
 
     // engine
     // An engine reset drops the line in progress and ignores starts, so
-    // the line is lost and its token shows it as CLEAR_COLOR.
+    // the line is lost and its token shows it as CLEAR_COLOR. A start that
+    // is due while the bit is 1 waits for it to clear.
+    if (engine_reset && due_line >= 0 && line_state[due_line] == LINE_DUE) begin
+      held_line[due_line] = 1'b1;
+    end
     if (engine_reset) begin
       if (engine_busy) begin
         line_state[engine_line] = LINE_ABANDONED;
@@ -447,20 +523,39 @@
         line_state[engine_line] = LINE_ABANDONED;
         if (stop_recent > 0) begin
           reset_abandons++;
+        end else if (held_line[engine_line]) begin
+          held_abandons++;
         end else begin
           underrun_abandons++;
         end
       end
       engine_busy <= 1'b0;
     end else if (engine_busy) begin
+      int word;
       engine_cycle++;
-      if (engine_cycle >= engine_first_write && engine_word < LINE_WORDS) begin
+      if (engine_cycle >= engine_first_write && (engine_word < LINE_WORDS || engine_line == drawn_through)) begin
+        word = engine_word % LINE_WORDS;
         for (int l = 0; l < LANES; l++) begin
-          if (written(engine_line, engine_word * LANES + l, engine_generation)) begin
-            lb_mem[engine_buffer][l][engine_word] <= {8'hA5, pattern(engine_line, engine_word * LANES + l, engine_generation)};
+          if (written(engine_line, word * LANES + l, engine_generation)) begin
+            lb_mem[engine_buffer][l][word] <= {8'hA5, pattern(engine_line, word * LANES + l, engine_generation)};
           end
         end
         engine_word++;
+
+        // The stop abandons the line, and the restart clears both buffers.
+        if (restart_state == RESTART_PASS) begin
+          if (pass_draws == 0) begin
+            fail($sformatf("line %0d drawn into buffer %0d during the clear pass of the restart", engine_line,
+                           engine_buffer));
+          end
+          pass_draws++;
+        end else if (restart_state == RESTART_WAIT) begin
+          if (stop_draws == 0) begin
+            fail($sformatf("line %0d drawn into buffer %0d after the stop in cycle %0d", engine_line, engine_buffer,
+                           stop_cycle));
+          end
+          stop_draws++;
+        end
       end
       if (engine_cycle >= engine_length) begin
         engine_busy <= 1'b0;
@@ -473,18 +568,32 @@
       int          expected_line;
       logic [23:0] background;
       expected_line = (last_start < 0 || last_start == ACTIVE_H - 1) ? 0 : last_start + 1;
+      while (expected_line < ACTIVE_H - 1 && line_state[expected_line] == LINE_DUE && held_line[expected_line] &&
+             int'(eng_line) != expected_line) begin
+        expected_line++;
+      end
       if (engine_busy && !eng_abandon && !engine_reset) begin
         fail($sformatf("engine started on line %0d while busy", eng_line));
       end
       if (int'(eng_line) != expected_line) begin
         fail($sformatf("engine started line %0d, expected %0d", eng_line, expected_line));
       end
+      if (restart_state != RESTART_NONE) begin
+        fail($sformatf("engine took line %0d in cycle %0d, after the stop in cycle %0d and before the clear pass of the restart ended",
+                       eng_line, core_cycle, stop_cycle));
+        stop_starts++;
+      end
+      if (token_known && (core_cycle - token_base) % line_period == 0) begin
+        fail($sformatf("engine took line %0d in the cycle of a token", eng_line));
+      end
 
-      // token window
-      if (track_on && !token_guard) begin
+      // Token window, or two cycles after the reset that held the start
+      if (track_on && !token_guard &&
+          !(held_line[eng_line] && core_cycle == reset_last + 2)) begin
         fail($sformatf("engine started line %0d at panel h %0d, outside the token window", eng_line, track_h));
       end
-      if (track_on && int'(eng_line) != (last_token_next + 1) % int'(v_total)) begin
+      if (track_on && int'(eng_line) != (last_token_next + 1) % int'(v_total) &&
+          !(held_line[eng_line] && int'(eng_line) == last_token_next)) begin
         fail($sformatf("engine started line %0d after the token for line %0d", eng_line, last_token_next));
       end
 
@@ -508,6 +617,11 @@
       end
       starts++;
       last_start = int'(eng_line);
+      start_cycle[eng_line]   = core_cycle;
+      start_dropped[eng_line] = engine_reset;
+      if (int'(eng_line) == due_line) begin
+        due_line = -1;
+      end
       if (engine_reset) begin
         line_state[eng_line] = LINE_ABANDONED;
         lost_lines++;
@@ -517,15 +631,66 @@
         engine_buffer      = int'(eng_buf);
         engine_generation  = generation_count;
         engine_length      = slow_line[eng_line] ? 2 * line_cycles : random_range(250, line_cycles - 300);
+        if (forced_length[eng_line] > 0) begin
+          engine_length = forced_length[eng_line];
+        end
         engine_first_write = random_range(0, engine_length - LINE_WORDS - 1);
+        if (int'(eng_line) == drawn_through) begin
+          engine_first_write = 0;
+        end
         engine_cycle       = 0;
         engine_word        = 0;
         line_state[eng_line] = LINE_RENDERING;
         engine_busy <= 1'b1;
       end
     end
+
+    if (engine_reset) begin
+      reset_last = core_cycle;
+    end
+    if (scanout_stop) begin
+      if (restart_state != RESTART_WAIT) begin
+        stop_cycle = core_cycle;
+      end
+      restart_state = RESTART_WAIT;
+      token_known   = 1'b0;
+    end
+  end
+
+  // Both buffers hold the start sample in every word after the pass
+  task automatic check_clean_buffers();
+    for (int b = 0; b < 2; b++) begin
+      for (int l = 0; l < LANES; l++) begin
+        for (int w = 0; w < LINE_WORDS; w++) begin
+          if (lb_mem[b][l][w] !== {8'h00, period_color}) begin
+            fail($sformatf("buffer %0d word %0d lane %0d not clear after the pass of the restart (%h, expected %h)",
+                           b, w, l, lb_mem[b][l][w], {8'h00, period_color}));
+            return;
+          end
+        end
+      end
+    end
+  endtask
+
+  // CTRL register bits, written by the tasks or by a plan. The cycle counts
+  // of plans match core_cycle, which is c - 1 here at edge c.
+  int reset_cycle = 0;
+
+  always_ff @(posedge clk_core) begin
+    reset_cycle  <= reset_cycle + 1;
+    engine_reset <= plan_on ? planned_reset(reset_cycle + 2) : engine_reset_write;
+    stop_planned <= reset_cycle + 2 >= stop_rise && reset_cycle + 2 <= stop_fall;
   end
 
+  function automatic bit planned_reset(int cycle);
+    for (int i = 0; i < 2; i++) begin
+      if (plan_rise[i] >= 0 && cycle >= plan_rise[i] && cycle <= plan_fall[i]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // ==========================================================================
   // Panel monitor
   // ==========================================================================
@@ -629,7 +794,11 @@
       expect_rgb      = 18'd0;
 
       if (expect_de && ref_h == 0) begin
-        if (line_state[ref_v] != LINE_DONE && line_state[ref_v] != LINE_ABANDONED) begin
+        shown_state[ref_v] = line_state[ref_v];
+        shown_cycle[ref_v] = core_cycle;
+        if (line_state[ref_v] == LINE_DUE && held_line[ref_v]) begin
+          lines_cleared++;
+        end else if (line_state[ref_v] != LINE_DONE && line_state[ref_v] != LINE_ABANDONED) begin
           fail($sformatf("line %0d shown without being rendered (state %0d)", ref_v, line_state[ref_v]));
         end
         if (line_state[ref_v] == LINE_ABANDONED) begin
@@ -840,10 +1009,10 @@
   // bench knows whether the engine was held when its line came due.
   task automatic pulse_engine_reset(int length);
     wait_outside_token();
-    engine_reset <= 1'b1;
+    engine_reset_write <= 1'b1;
     core_cycles(length);
     wait_outside_token();
-    engine_reset <= 1'b0;
+    engine_reset_write <= 1'b0;
   endtask
 
   task automatic wait_start_sample();
@@ -1156,6 +1325,728 @@
     end
   endtask
 
+
+  // ==========================================================================
+  // Engine reset and line start
+  // ==========================================================================
+
+  // These tests run the pixel clock at exactly a third of the core clock, so
+  // a line lasts 3 x H_TOTAL core cycles and the core takes every token a
+  // whole number of lines after one that is known. A start that nothing
+  // delays is taken in cycle T + 2 of its token, which gives the first T.
+  // Cycles are counted by the engine stand-in, which sees ENGINE_RESET at
+  // the same edges as the scanout when the reset comes from a plan.
+  int pass_length     = 0;
+  int case_rise [2];
+  int case_length [2];
+  int cases_run       = 0;
+  int case_only       = -1;
+  int cases_skipped   = 0;
+  int case_token      = -1;
+
+  // Cycle relative to a token, as T+3 or T-2
+  function automatic string at(string token, int offset);
+    return $sformatf("%s%s%0d", token, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+  endfunction
+
+  task automatic wait_cycle(int cycle);
+    while (core_cycle < cycle) begin
+      @(posedge clk_core);
+    end
+  endtask
+
+  function automatic int token_next(int token);
+    return (token_base_next + (token - token_base) / line_period) % int'(v_total);
+  endfunction
+
+  // First token at or after a cycle whose line next is in [low, high]
+  function automatic int token_after(int cycle, int low, int high);
+    int token;
+    token = token_base + ((cycle - token_base + line_period - 1) / line_period) * line_period;
+    while (token_next(token) < low || token_next(token) > high) begin
+      token += line_period;
+    end
+    return token;
+  endfunction
+
+  // A start that no reset, clear pass or stop delayed gives T
+  task automatic find_token_base();
+    int seen;
+    int waited;
+    waited = 0;
+    token_base = -1;
+    while (token_base < 0 && waited < 20 * line_period) begin
+      seen = starts;
+      while (starts == seen && waited < 20 * line_period) begin
+        core_cycles(1);
+        waited++;
+      end
+      if (starts != seen && !held_line[last_start] && !start_dropped[last_start] &&
+          start_cycle[last_start] - reset_last > line_period && start_cycle[last_start] - pass_end_cycle > 100) begin
+        token_base      = start_cycle[last_start] - 2;
+        token_base_next = (last_start == 0) ? int'(v_total) - 1 : last_start - 1;
+        token_known     = 1'b1;
+      end
+    end
+    if (token_base < 0) begin
+      fail("no undisturbed start to time the tokens by");
+    end
+  endtask
+
+  task automatic engine_setup();
+    set_timing(900, 820, 860, 490, 482, 485);
+    line_period = 3 * 900;
+    enable_display();
+    wait_frames(1);
+    pass_length = pass_end_cycle - pass_start_cycle;
+    find_token_base();
+  endtask
+
+  task automatic clear_plan();
+    for (int i = 0; i < 2; i++) begin
+      plan_rise[i]   = -1;
+      plan_fall[i]   = -1;
+      case_rise[i]   = 0;
+      case_length[i] = 0;
+    end
+  endtask
+
+  // Start rule of the handshake for the line whose token is in cycle token.
+  // No start is issued in the cycle before the next token, T' - 1.
+  function automatic int expected_take(int token);
+    int issue;
+    issue = token + 1;
+    while (issue < token + line_period - 1 && planned_reset(issue)) begin
+      issue++;
+    end
+    return (issue < token + line_period - 1) ? issue + 1 : -1;
+  endfunction
+
+  function automatic bit expected_drawn(int take, int length, int token);
+    if (take < 0 || length + 20 >= token + line_period - take) begin
+      return 1'b0;
+    end
+    for (int cycle = take; cycle <= take + length + 2; cycle++) begin
+      if (planned_reset(cycle)) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic check_start(string label, int line, int take, int token);
+    if (take < 0) begin
+      if (start_cycle[line] > token - line_period) begin
+        fail($sformatf("%s: line %0d taken in cycle %s, expected no start", label, line, at("T", start_cycle[line] - token)));
+      end
+    end else if (start_cycle[line] != take) begin
+      if (start_cycle[line] <= token - line_period) begin
+        fail($sformatf("%s: line %0d not started, expected in cycle %s", label, line, at("T", take - token)));
+      end else begin
+        fail($sformatf("%s: line %0d taken in cycle %s, expected %s", label, line, at("T", start_cycle[line] - token),
+                       at("T", take - token)));
+      end
+    end
+  endtask
+
+  function automatic string outcome(bit drawn);
+    string text;
+    text = drawn ? "drawn" : "as CLEAR_COLOR";
+    return text;
+  endfunction
+
+  task automatic check_shown(string label, int line, bit drawn, int after);
+    if (shown_cycle[line] <= after) begin
+      fail($sformatf("%s: line %0d not shown", label, line));
+    end else if ((shown_state[line] == LINE_DONE) != drawn) begin
+      fail($sformatf("%s: line %0d shown %s, expected %s", label, line, outcome(shown_state[line] == LINE_DONE),
+                     outcome(drawn)));
+    end
+  endtask
+
+  task automatic run_case(string label, int length_n, int length_m, int underruns);
+    run_case_at(label, length_n, length_m, underruns, 4, ACTIVE_H - 10, 3);
+  endtask
+
+  // One case at the token of line next = n in cycle T, with n in [low,
+  // high]. The engine draws line n in length_n cycles and the lines m =
+  // n + 1 to n + count in length_m, and the reset windows of case_rise and
+  // case_length are relative to T.
+  task automatic run_case_at(string label, int length_n, int length_m, int underruns, int low, int high, int count);
+    int token;
+    int line;
+    int pulses;
+    int take;
+    int length;
+    bit drawn;
+
+    token = token_after(core_cycle + line_period + 100, low, high);
+    line  = token_next(token);
+    case_token = token;
+    forced_length[line] = length_n;
+    for (int i = 1; i <= count; i++) begin
+      forced_length[line + i] = length_m;
+    end
+    for (int i = 0; i < 2; i++) begin
+      if (case_length[i] > 0) begin
+        plan_rise[i] = token + case_rise[i];
+        plan_fall[i] = token + case_rise[i] + case_length[i] - 1;
+      end
+    end
+    plan_on = 1'b1;
+    pulses  = underrun_pulses;
+
+    wait_cycle(token + 3 * line_period + 500);
+    plan_on = 1'b0;
+
+    // line n, started undisturbed a line earlier
+    if (start_cycle[line] != token - line_period + 2) begin
+      fail($sformatf("%s: line %0d taken in cycle %0d, %0d cycles off the token timing", label, line,
+                     start_cycle[line], start_cycle[line] - token + line_period - 2));
+    end
+    check_shown(label, line, expected_drawn(token - line_period + 2, length_n, token - line_period), token);
+
+    for (int i = 1; i <= count; i++) begin
+      take  = expected_take(token + (i - 1) * line_period);
+      length = length_m;
+      drawn = expected_drawn(take, length, token + (i - 1) * line_period);
+      check_start(label, line + i, take, token + (i - 1) * line_period);
+      if (take >= 0 && start_dropped[line + i] != planned_reset(take)) begin
+        fail($sformatf("%s: line %0d taken with ENGINE_RESET %0b", label, line + i, start_dropped[line + i]));
+      end
+      check_shown(label, line + i, drawn, token + (i - 1) * line_period);
+    end
+
+    if (underrun_pulses - pulses != underruns) begin
+      fail($sformatf("%s: %0d UNDERRUN pulses, expected %0d", label, underrun_pulses - pulses, underruns));
+    end
+    for (int i = 0; i <= count; i++) begin
+      forced_length[line + i] = 0;
+    end
+    clear_plan();
+    cases_run++;
+  endtask
+
+  task automatic set_case(int window, int rise, int length);
+    case_rise[window]   = rise;
+    case_length[window] = length;
+  endtask
+
+  // +case=N runs case N alone in the tests that number their cases
+  function automatic bit case_wanted(int index, string label);
+    if (case_only >= 0 && case_only != index) begin
+      cases_skipped++;
+      return 1'b0;
+    end
+    $display("case %0d: %s", index, label);
+    return 1'b1;
+  endfunction
+
+  task automatic finish_cases(int expected);
+    $display("engine reset cases %0d", cases_run);
+    if (cases_run != expected - cases_skipped) begin
+      fail($sformatf("%0d cases run, expected %0d", cases_run, expected));
+    end
+  endtask
+
+  // Reset rising in each cycle from the token T to just after the start
+  task automatic test_engine_sweep();
+    int lengths [9] = '{2, 3, 4, 5, 6, 8, 16, 64, 400};
+
+    engine_setup();
+    for (int rise = 0; rise <= 3; rise++) begin
+      foreach (lengths[i]) begin
+        clear_plan();
+        set_case(0, rise, lengths[i]);
+        run_case($sformatf("rise %s length %0d", at("T", rise), lengths[i]), 300, 600, 0);
+      end
+    end
+    finish_cases(36);
+  endtask
+
+  // Reset across the token, with line n finished and unfinished at T
+  task automatic test_engine_token();
+    int rises [4] = '{-1, -2, -3, -6};
+    int falls [6] = '{-1, 0, 1, 2, 5, 50};
+
+    engine_setup();
+    foreach (rises[i]) begin
+      foreach (falls[j]) begin
+        clear_plan();
+        set_case(0, rises[i], falls[j] - rises[i] + 1);
+        run_case($sformatf("rise %s fall %s", at("T", rises[i]), at("T", falls[j])), 300, 600, 0);
+      end
+    end
+
+    // line n still drawn at the token, so the reset abandons it
+    for (int rise = -3; rise <= 0; rise += 3) begin
+      for (int fall = 0; fall <= 5; fall += 5) begin
+        clear_plan();
+        set_case(0, rise, fall - rise + 1);
+        run_case($sformatf("slow line, rise %s fall %s", at("T", rise), at("T", fall)), 2 * line_period, 600, 0);
+      end
+    end
+    finish_cases(28);
+  endtask
+
+  // Reset in the cycle in which the engine takes a start, prompt or held
+  task automatic test_engine_take();
+    int holds [3] = '{2, 3, 7};
+
+    engine_setup();
+    for (int length = 2; length <= 100; length = (length == 2) ? 5 : 100) begin
+      clear_plan();
+      set_case(0, 2, length);
+      run_case($sformatf("rise T+2 length %0d", length), 300, 600, 0);
+      if (length == 100) begin
+        break;
+      end
+    end
+
+    // a first reset holds the start, and a second meets its take or follows it
+    foreach (holds[i]) begin
+      for (int gap = 1; gap <= 2; gap++) begin
+        clear_plan();
+        set_case(0, 1, holds[i]);
+        set_case(1, holds[i] + 1 + gap, 2);
+        run_case($sformatf("hold %0d, second reset %0d cycles after the take", holds[i], gap - 1), 300, 600, 0);
+      end
+    end
+    finish_cases(9);
+  endtask
+
+  // Reset across the clear pass of an underrun and the pass of a display start
+  task automatic test_engine_clear();
+    int lengths [4] = '{2, 10, 100, 300};
+    int waited;
+
+    engine_setup();
+
+    // underrun at T, reset from T + 1 over the pass of the display buffer
+    foreach (lengths[i]) begin
+      clear_plan();
+      set_case(0, 1, lengths[i]);
+      run_case($sformatf("underrun, rise T+1 length %0d", lengths[i]), 2 * line_period, 600, 1);
+    end
+
+    // token while the bit is 1: no UNDERRUN for the unfinished line
+    for (int length = 2; length <= 50; length += 48) begin
+      clear_plan();
+      set_case(0, 0, length);
+      run_case($sformatf("underrun, rise T length %0d", length), 2 * line_period, 600, 0);
+    end
+
+    // display start: reset rising in the pass, falling in it, after it and
+    // after the first token
+    for (int i = 0; i < 3; i++) begin
+      int pulses;
+      int reset_fall;
+      string label;
+
+      label = $sformatf("start pass, fall %0d", i);
+      disable_display();
+      clear_plan();
+      forced_length[0] = 600;
+      forced_length[1] = 600;
+      start_cycle[0]   = -1;
+      start_cycle[1]   = -1;
+      pulses = underrun_pulses;
+      enable_display();
+      waited = 0;
+      while (!clear_busy && waited < 200) begin
+        core_cycles(1);
+        waited++;
+      end
+      plan_rise[0] = pass_start_cycle + 20;
+      plan_fall[0] = pass_start_cycle + 100000;
+      plan_on      = 1'b1;
+      if (i == 0) begin
+        plan_fall[0] = pass_start_cycle + 60;
+      end else if (i == 1) begin
+        wait_cycle(pass_start_cycle + pass_length + 2);
+        plan_fall[0] = core_cycle + 30;
+      end else begin
+        while (due_line != 0) begin
+          core_cycles(1);
+        end
+        plan_fall[0] = core_cycle + 40;
+      end
+      reset_fall = plan_fall[0];
+      wait_first_lines();
+      plan_on = 1'b0;
+      check_start_pass(label, reset_fall);
+      if (underrun_pulses != pulses) begin
+        fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
+      end
+      forced_length[0] = 0;
+      forced_length[1] = 0;
+      cases_run++;
+    end
+    finish_cases(9);
+  endtask
+
+  // Until line 1 of a display start has been shown. Waiting for a whole
+  // frame would let the next frame start lines 0 and 1 again.
+  task automatic wait_first_lines();
+    int waited;
+    waited = 0;
+    while (start_cycle[1] < 0 && waited < 4 * line_period) begin
+      core_cycles(1);
+      waited++;
+    end
+    core_cycles(2 * line_period);
+  endtask
+
+  // Lines 0 and 1 after a display start with a reset of last cycle fall.
+  // Line 1 is undisturbed and gives the first token, a line before its own.
+  task automatic check_start_pass(string label, int fall);
+    int first_token;
+    int take;
+
+    first_token = start_cycle[1] - 2 - line_period;
+    take = ((fall + 1 > first_token + 1) ? fall + 1 : first_token + 1) + 1;
+    if (start_cycle[1] < 0 || start_cycle[0] < 0) begin
+      fail($sformatf("%s: lines 0 and 1 not started", label));
+    end else if (start_cycle[0] != take) begin
+      fail($sformatf("%s: line 0 taken in cycle %s, expected %s", label, at("T", start_cycle[0] - first_token),
+                     at("T", take - first_token)));
+    end
+    if (start_cycle[0] <= pass_end_cycle && pass_end_cycle < first_token) begin
+      fail($sformatf("%s: line 0 started during the clear pass", label));
+    end
+    if (pass_end_cycle - pass_start_cycle != pass_length) begin
+      fail($sformatf("%s: clear pass of %0d cycles, %0d without a reset", label,
+                     pass_end_cycle - pass_start_cycle, pass_length));
+    end
+    check_shown(label, 0, 1'b1, first_token);
+    check_shown(label, 1, 1'b1, first_token);
+  endtask
+
+  // Display restarted with the engine reset still 1 or just released
+  task automatic check_restart(string label, int line, int fall, int pulses);
+    if (line < ACTIVE_H && start_cycle[line] >= 0) begin
+      fail($sformatf("%s: pending line %0d taken in cycle %0d after the stop", label, line, start_cycle[line]));
+    end
+    check_start_pass(label, fall);
+    if (underrun_pulses != pulses) begin
+      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
+    end
+  endtask
+
+  // Start pending under a reset when the scanout stops, by SCANOUT_RESET
+  // (stop 0) or DISPLAY_EN to 0 (stop 1). The reset falls during the stop,
+  // during the start pass or after the first token.
+  task automatic engine_stop_case(int stop, int fall_point, int delay);
+    int token;
+    int line;
+    int pulses;
+    int fall;
+    string label;
+
+    label = $sformatf("%s, reset from T+1, stop at T+%0d, fall %0d", (stop == 0) ? "scanout reset" : "disable",
+                      delay, fall_point);
+    token = token_after(core_cycle + line_period + 100, 4, ACTIVE_H - 10);
+    line  = token_next(token) + 1;
+    start_cycle[line] = -1;
+    start_cycle[0]    = -1;
+    start_cycle[1]    = -1;
+    forced_length[0]  = 600;
+    forced_length[1]  = 600;
+    plan_rise[0] = token + 1;
+    plan_fall[0] = token + 100000;
+    plan_on      = 1'b1;
+    pulses       = underrun_pulses;
+
+    wait_cycle(token + delay);
+    if (stop == 0) begin
+      scanout_reset <= 1'b1;
+      monitor_stop();
+      core_cycles(delay % 3 + 1);
+      scanout_reset <= 1'b0;
+      if (fall_point == 0) begin
+        plan_fall[0] = core_cycle + 2;
+      end
+      last_start = -1;
+      monitor_restart();
+    end else begin
+      display_en <= 1'b0;
+      monitor_stop();
+      if (fall_point == 0) begin
+        plan_fall[0] = core_cycle + 10;
+      end
+      wait_active(1'b0);
+      core_cycles(20);
+      expect_blank = 1'b1;
+      core_cycles(100);
+      enable_display();
+    end
+    if (fall_point == 1) begin
+      while (!clear_busy) begin
+        core_cycles(1);
+      end
+      plan_fall[0] = core_cycle + 30;
+    end else if (fall_point == 2) begin
+      while (due_line != 0) begin
+        core_cycles(1);
+      end
+      plan_fall[0] = core_cycle + 40;
+    end
+    fall = plan_fall[0];
+    wait_first_lines();
+    plan_on = 1'b0;
+    check_restart(label, line, fall, pulses);
+    forced_length[0] = 0;
+    forced_length[1] = 0;
+    clear_plan();
+    cases_run++;
+  endtask
+
+  task automatic test_engine_scanout();
+    engine_setup();
+    for (int fall_point = 0; fall_point < 3; fall_point++) begin
+      engine_stop_case(0, fall_point, 1);
+      engine_stop_case(0, fall_point, 6);
+    end
+    finish_cases(6);
+  endtask
+
+  task automatic test_engine_enable();
+    int pulses;
+    int fall;
+
+    engine_setup();
+    for (int fall_point = 0; fall_point < 3; fall_point++) begin
+      engine_stop_case(1, fall_point, 4);
+    end
+
+    // enable written while the bit is 1, falling in the pass, after it
+    // and after the first token
+    for (int i = 0; i < 3; i++) begin
+      disable_display();
+      start_cycle[0]   = -1;
+      start_cycle[1]   = -1;
+      forced_length[0] = 600;
+      forced_length[1] = 600;
+      plan_rise[0] = core_cycle + 5;
+      plan_fall[0] = core_cycle + 100000;
+      plan_on      = 1'b1;
+      pulses       = underrun_pulses;
+      core_cycles(20);
+      enable_display();
+      while (!clear_busy) begin
+        core_cycles(1);
+      end
+      if (i == 0) begin
+        plan_fall[0] = core_cycle + 50;
+      end else if (i == 1) begin
+        plan_fall[0] = core_cycle + 400;
+      end else begin
+        while (due_line != 0) begin
+          core_cycles(1);
+        end
+        plan_fall[0] = core_cycle + 40;
+      end
+      fall = plan_fall[0];
+      wait_first_lines();
+      plan_on = 1'b0;
+      check_restart($sformatf("enable in reset, fall %0d", i), ACTIVE_H, fall, pulses);
+      forced_length[0] = 0;
+      forced_length[1] = 0;
+      clear_plan();
+      cases_run++;
+    end
+    finish_cases(6);
+  endtask
+
+  // Held start whose line then misses its token T', by the last reset
+  // cycle, and a reset over several tokens
+  task automatic test_engine_late();
+    int befores [9] = '{400, 240, 100, 10, 6, 4, 3, 1, 0};
+
+    engine_setup();
+    foreach (befores[i]) begin
+      clear_plan();
+      set_case(0, 1, line_period - befores[i]);
+      run_case($sformatf("reset T+1 to %s", at("T'", -befores[i])), 300, 300, 0);
+    end
+    clear_plan();
+    set_case(0, 1, line_period + 3);
+    run_case("reset T+1 to T'+3", 300, 300, 0);
+    clear_plan();
+    set_case(0, 1, 2 * line_period + 50);
+    run_case("reset T+1 to T''+50", 300, 300, 0);
+    finish_cases(11);
+  endtask
+
+  // Held start whose line m has its token T' within three cycles of the
+  // last reset cycle. The start is issued no later than T' - 2, so the
+  // engine never takes it in T', and the line is shown as CLEAR_COLOR
+  // without UNDERRUN. The start of line m + 1 is taken in T' + 2.
+  task automatic edge_case(int index, int lead, int low, int high);
+    string label;
+    int    token;
+    int    line;
+    int    take;
+
+    label = $sformatf("reset T+1 to %s, line %0d", at("T'", -lead), high + 1);
+    if (low != high) begin
+      label = $sformatf("reset T+1 to %s", at("T'", -lead));
+    end
+    if (!case_wanted(index, label)) begin
+      return;
+    end
+    clear_plan();
+    set_case(0, 1, line_period - lead);
+    run_case_at(label, 300, 300, 0, low, high, (high + 3 < ACTIVE_H) ? 3 : 1);
+
+    token = case_token + line_period;
+    line  = token_next(token);
+    take  = (lead >= 3) ? token - lead + 2 : -1;
+    if (take < 0 && start_cycle[line] > token - line_period) begin
+      fail($sformatf("%s: line %0d taken in cycle %s, expected no start", label, line,
+                     at("T'", start_cycle[line] - token)));
+    end else if (take >= 0 && start_cycle[line] != take) begin
+      fail($sformatf("%s: line %0d taken in cycle %s, expected %s", label, line, at("T'", start_cycle[line] - token),
+                     at("T'", take - token)));
+    end
+    check_shown(label, line, 1'b0, token);
+    if (line + 1 < ACTIVE_H) begin
+      if (start_cycle[line + 1] != token + 2 || start_dropped[line + 1]) begin
+        fail($sformatf("%s: line %0d taken in cycle %s, expected T'+2", label, line + 1,
+                       at("T'", start_cycle[line + 1] - token)));
+      end
+      check_shown(label, line + 1, 1'b1, token + line_period);
+    end
+  endtask
+
+  task automatic test_engine_edge();
+    engine_setup();
+    for (int lead = 3; lead >= 0; lead--) begin
+      edge_case(3 - lead, lead, 4, ACTIVE_H - 10);
+    end
+
+    // Line 479 has no next start, so an engine that took it in T' would
+    // draw into the buffer that the scanout reads.
+    edge_case(4, 3, ACTIVE_H - 2, ACTIVE_H - 2);
+    edge_case(5, 2, ACTIVE_H - 2, ACTIVE_H - 2);
+    finish_cases(6);
+  endtask
+
+  // Scanout stop in cycle S = T + offset with the start of line m pending
+  // since T + 1. With held set, ENGINE_RESET is 1 from T - 40 and falls in
+  // S, written together with the stop. SCANOUT_RESET lasts length cycles,
+  // and DISPLAY_EN is written back to 1 once DISPLAY_ACTIVE has fallen.
+  // Line m is drawn in every cycle of two lines if the engine takes it, so
+  // that any such start meets the clear pass of the restart.
+  task automatic stop_case(int index, bit disabling, bit held, int offset, int length);
+    string label;
+    int    token;
+    int    line;
+    int    stop;
+    int    fall;
+    int    pulses;
+    int    starts_before;
+    int    draws_before;
+
+    label = disabling ? "DISPLAY_EN to 0" : $sformatf("a %0d-cycle SCANOUT_RESET", length);
+    label = held ? $sformatf("reset from T-40, cleared by %s in T+%0d", label, offset)
+                 : $sformatf("%s in T+%0d", label, offset);
+    if (!case_wanted(index, label)) begin
+      return;
+    end
+
+    token = token_after(core_cycle + line_period + 100, 4, ACTIVE_H - 10);
+    line  = token_next(token) + 1;
+    stop  = token + offset;
+    fall  = held ? stop - 1 : -1;
+    clear_plan();
+    start_cycle[line]   = -1;
+    start_cycle[0]      = -1;
+    start_cycle[1]      = -1;
+    forced_length[0]    = 600;
+    forced_length[1]    = 600;
+    forced_length[line] = 2 * line_period;
+    drawn_through       = line;
+    if (held) begin
+      plan_rise[0] = token - 40;
+      plan_fall[0] = fall;
+    end
+    plan_on       = 1'b1;
+    stop_disables = disabling;
+    stop_rise     = stop;
+    stop_fall     = disabling ? stop + 100000 : stop + length - 1;
+    pulses        = underrun_pulses;
+    starts_before = stop_starts;
+    draws_before  = stop_draws + pass_draws;
+
+    wait_cycle(stop - 3);
+    monitor_stop();
+    wait_cycle(stop + length + 3);
+    if (stop_cycle != stop) begin
+      fail($sformatf("%s: stop seen in cycle %s, planned for %s", label, at("T", stop_cycle - token),
+                     at("T", stop - token)));
+    end
+    if (held && reset_last != fall) begin
+      fail($sformatf("%s: ENGINE_RESET last 1 in cycle %s, planned for %s", label, at("T", reset_last - token),
+                     at("T", fall - token)));
+    end
+
+    if (disabling) begin
+      display_en <= 1'b0;
+      core_cycles(2);
+      stop_rise = -1;
+      stop_fall = -1;
+      wait_active(1'b0);
+      core_cycles(20);
+      expect_blank = 1'b1;
+      core_cycles(100);
+      enable_display();
+    end else begin
+      stop_rise  = -1;
+      stop_fall  = -1;
+      last_start = -1;
+      monitor_restart();
+    end
+    wait_first_lines();
+    plan_on = 1'b0;
+
+    if (start_cycle[line] >= 0) begin
+      fail($sformatf("%s: line %0d taken in cycle %s with the stop in %s, expected no start", label, line,
+                     at("T", start_cycle[line] - token), at("T", stop - token)));
+    end
+    if (restart_pass_end <= stop) begin
+      fail($sformatf("%s: no clear pass ended after the stop", label));
+    end
+    check_start_pass(label, fall);
+    if (underrun_pulses != pulses) begin
+      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
+    end
+    $display("%s: starts after the stop %0d, words drawn after it %0d", label, stop_starts - starts_before,
+             stop_draws + pass_draws - draws_before);
+
+    forced_length[0]    = 0;
+    forced_length[1]    = 0;
+    forced_length[line] = 0;
+    drawn_through       = -1;
+    stop_draws          = 0;
+    pass_draws          = 0;
+    clear_plan();
+    cases_run++;
+    find_token_base();
+  endtask
+
+  task automatic test_engine_stop();
+    engine_setup();
+    stop_case(0, 1'b0, 1'b1, 1, 1);
+    stop_case(1, 1'b0, 1'b1, 400, 3);
+    stop_case(2, 1'b1, 1'b1, 1, 0);
+    stop_case(3, 1'b1, 1'b1, 400, 0);
+    stop_case(4, 1'b0, 1'b0, 1, 1);
+    stop_case(5, 1'b0, 1'b0, 1, 30);
+    stop_case(6, 1'b1, 1'b0, 1, 0);
+    finish_cases(7);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1170,6 +2061,9 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if (!$value$plusargs("case=%d", case_only)) begin
+      case_only = -1;
+    end
     rng_state = mix(seed + 32'h9e3779b9);
     if (rng_state == 0) begin
       rng_state = 1;
@@ -1182,6 +2076,12 @@
     pix_period  = 30.03 * (1.0 + real'(random_range(-300, 300)) / 100000.0);
     core_phase  = real'(random_range(0, 9708)) / 1000.0;
     pix_phase   = real'(random_range(0, 30030)) / 1000.0;
+
+    // Locked clocks, with every pixel edge at least 1 ns from a core edge
+    if (test_name.substr(0, 6) == "engine_") begin
+      pix_period = 3.0 * core_period;
+      pix_phase  = core_phase + real'(random_range(1000, 3800)) / 1000.0;
+    end
     $display("test %s seed %0d pixel period %.4f ns", test_name, seed, pix_period);
 
     for (int b = 0; b < 2; b++) begin
@@ -1198,6 +2098,12 @@
       line_generation[y] = 0;
       slow_line[y]       = 1'b0;
       token_run[y]       = -1;
+      held_line[y]       = 1'b0;
+      forced_length[y]   = 0;
+      start_cycle[y]     = -1;
+      start_dropped[y]   = 1'b0;
+      shown_state[y]     = LINE_IDLE;
+      shown_cycle[y]     = -1;
     end
     clear_color = 24'(next_random());
     if (test_name != "frames") begin
@@ -1240,6 +2146,15 @@
       "reset":    test_reset();
       "bist":     test_bist();
       "color":    test_color();
+      "engine_sweep":   test_engine_sweep();
+      "engine_token":   test_engine_token();
+      "engine_take":    test_engine_take();
+      "engine_clear":   test_engine_clear();
+      "engine_scanout": test_engine_scanout();
+      "engine_enable":  test_engine_enable();
+      "engine_late":    test_engine_late();
+      "engine_edge":    test_engine_edge();
+      "engine_stop":    test_engine_stop();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
 
