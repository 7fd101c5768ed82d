--- a/tests/delay_sim_tb.sv
+++ b/tests/delay_sim_tb.sv
@@ -785,6 +785,246 @@
   endtask
 
   // ==========================================================================
+  // Engine reset across a line token
+  // ==========================================================================
+
+  // ENGINE_RESET is written while line v is shown, ahead of its token, and
+  // cleared 400, 800 and 1,200 ns after the token at the pins, so the start
+  // of line v + 2 falls inside the reset. The panel timing is that of the
+  // workload case.
+  localparam int      RESET_CASES      = 3;
+  localparam int      RESET_FIRST_LINE = 2;
+  localparam int      RESET_LINE_STEP  = 3;
+  localparam int      RESET_LINES      = 12;
+  localparam int      RESET_BANDS      = 16;
+  localparam int      RESET_SALT       = 7;
+  localparam int      RESET_SET_H      = 700;
+  localparam int      TOKEN_H          = 792;
+  localparam int      TOKEN_NOTICE     = 8;
+  localparam realtime RELEASE_STEP     = 400.0;
+  localparam realtime RESET_LEAD       = 30.0 * CORE_PERIOD;
+  localparam realtime RELEASE_ERROR    = 1.0;
+  localparam realtime WRITE_LAST_EDGE  = CS_SETUP + 15.0 * SPI_PERIOD;
+  localparam realtime RESET_LIMIT      = 450000.0;
+
+  // Pixel clocks at the pins from the first pixel of line 0 on, and the
+  // time of each line's token. The token leaves on the edge that launches
+  // pixel 792, which is the edge at which the panel takes pixel 791.
+  int      shown_clocks = -1;
+  realtime token_edge[RESET_LINES];
+
+  always @(posedge lcd_pclk)
+    if (recording) begin
+      if (shown_clocks >= 0)
+        shown_clocks++;
+      else if (lcd_de === 1'b1)
+        shown_clocks = 0;
+      if (shown_clocks >= 0 && shown_clocks % WORKLOAD_H_TOTAL == TOKEN_H - 1 &&
+          shown_clocks / WORKLOAD_H_TOTAL < RESET_LINES)
+        token_edge[shown_clocks / WORKLOAD_H_TOTAL] = $realtime;
+    end
+
+  logic [17:0] reset_pixels[RESET_LINES][H_ACTIVE];
+
+  task automatic run_engine_reset();
+    dle_model_pkg::dle_model model;
+    logic [31:0] list[$];
+    logic [31:0] timing[$];
+    logic [31:0] words[$];
+    logic [31:0] status;
+    int          reset_line[RESET_CASES];
+    int          line_compared[RESET_LINES];
+    int          line_wrong[RESET_LINES];
+    int          line_clear[RESET_LINES];
+    int          line;
+    int          distinct;
+    int          first;
+    int          start;
+    int          position;
+    int          h;
+    int          v;
+    int          compared;
+    int          wrong_pixels;
+    int          wrong_timing;
+    logic [2:0]  expected_pins;
+    logic [20:0] sample;
+    realtime     release_after;
+    realtime     set_edge;
+    realtime     release_edge;
+    realtime     started;
+
+    // List and expected lines from the reference model
+    model = new();
+    dle_lists_pkg::dle_lists::build_banded(model, RESET_BANDS, RESET_SALT);
+    model.clear_color = CLEAR_COLOR;
+    foreach (model.list[index]) begin
+      list.push_back(model.list[index]);
+      if (model.list[index] == dle_model_pkg::cmd_display())
+        break;
+    end
+    for (int row = 0; row < RESET_LINES; row++) begin
+      model.render_line(row);
+      for (int x = 0; x < H_ACTIVE; x++)
+        reset_pixels[row][x] = model.pixel666(x);
+    end
+
+    // A line held by the reset must differ from CLEAR_COLOR, or the
+    // comparison could not tell a drawn line from a lost one.
+    for (int index = 0; index < RESET_CASES; index++) begin
+      reset_line[index] = RESET_FIRST_LINE + RESET_LINE_STEP * index + 2;
+      distinct = 0;
+      for (int x = 0; x < H_ACTIVE; x++)
+        if (reset_pixels[reset_line[index]][x] !== pin_color(CLEAR_COLOR))
+          distinct++;
+      if (distinct == 0)
+        fault($sformatf("the model draws line %0d as CLEAR_COLOR", reset_line[index]));
+    end
+
+    // Memories and registers
+    write_words(LIST_BASE, list);
+    read_words(LIST_BASE, list.size(), words);
+    foreach (list[index])
+      if (words[index] !== list[index])
+        fault($sformatf("list word %0d read 0x%08h, written 0x%08h", index, words[index], list[index]));
+    $display("delay: %0d list words written and read back", list.size());
+    timing = '{WORKLOAD_H_TOTAL, (WORKLOAD_H_SYNC_END << 16) | WORKLOAD_H_SYNC_START,
+               WORKLOAD_V_TOTAL, (WORKLOAD_V_SYNC_END << 16) | WORKLOAD_V_SYNC_START};
+    write_word(REG_IRQ_ENABLE, 32'h00000001);
+    write_word(REG_CLEAR_COLOR, {8'h00, CLEAR_COLOR});
+    write_words(REG_H_TOTAL, timing);
+    read_words(REG_H_TOTAL, timing.size(), words);
+    foreach (timing[index])
+      if (words[index] !== timing[index])
+        fault($sformatf("timing register %0d read 0x%08h, written 0x%08h", index, words[index], timing[index]));
+    write_word(REG_STATUS, 32'h00000003);
+
+    // Display
+    reset_panel_timing = 0;
+    recording = 1;
+    write_word(REG_CTRL, 32'h00000001);
+    started = $realtime;
+
+    // Engine resets. The clearing write starts ahead of the token where its
+    // last SCLK edge is due sooner than the write lasts, so its start is
+    // timed from a pixel clock TOKEN_NOTICE clocks ahead of the token.
+    for (int index = 0; index < RESET_CASES; index++) begin
+      line = RESET_FIRST_LINE + RESET_LINE_STEP * index;
+      release_after = RELEASE_STEP * (index + 1);
+
+      fork
+        wait (shown_clocks >= line * WORKLOAD_H_TOTAL + RESET_SET_H);
+        #(RESET_LIMIT);
+      join_any
+      disable fork;
+      if (shown_clocks < line * WORKLOAD_H_TOTAL + RESET_SET_H)
+        $fatal(1, "delay: line %0d not shown %0.1f us after the enable", line, ($realtime - started) / 1000.0);
+      write_word(REG_CTRL, 32'h00000003);
+      set_edge = sclk_rise;
+
+      wait (shown_clocks >= line * WORKLOAD_H_TOTAL + TOKEN_H - 1 - TOKEN_NOTICE);
+      #(TOKEN_NOTICE * PIX_PERIOD + release_after - WRITE_LAST_EDGE);
+      write_word(REG_CTRL, 32'h00000001);
+      release_edge = sclk_rise;
+
+      $display("delay: engine reset %0d set %0.1f ns ahead of the token of line %0d, cleared %0.1f ns after it",
+               index, token_edge[line] - set_edge, line, release_edge - token_edge[line]);
+      if (token_edge[line] - set_edge < RESET_LEAD)
+        fault($sformatf("engine reset %0d set only %0.1f ns ahead of the token", index, token_edge[line] - set_edge));
+      if (release_edge - token_edge[line] < release_after - RELEASE_ERROR ||
+          release_edge - token_edge[line] > release_after + RELEASE_ERROR)
+        fault($sformatf("engine reset %0d cleared %0.1f ns after the token, intended %0.1f ns", index,
+                        release_edge - token_edge[line], release_after));
+    end
+
+    fork
+      wait (recorded_lines >= RESET_LINES);
+      #(RESET_LIMIT);
+    join_any
+    disable fork;
+    if (recorded_lines < RESET_LINES)
+      $fatal(1, "delay: %0d active lines %0.1f us after the enable", recorded_lines,
+             ($realtime - started) / 1000.0);
+    repeat (TRAILING_CLOCKS)
+      @(posedge lcd_pclk);
+    recording = 0;
+    $display("delay: %0d active lines %0.1f us after the enable", recorded_lines, ($realtime - started) / 1000.0);
+
+    // Status and interrupt
+    read_word(REG_STATUS, status);
+    $display("delay: STATUS 0x%08h", status);
+    if (status[STATUS_DISPLAY_ACTIVE] !== 1'b1 || status[STATUS_UNDERRUN] !== 1'b0 || status[STATUS_HOST_ERR] !== 1'b0)
+      fault($sformatf("STATUS 0x%08h after the engine resets", status));
+    if (irq_samples != 0)
+      fault($sformatf("irq not low at %0d pixel clocks with the underrun interrupt enabled", irq_samples));
+
+    // Sync, data enable and pixels at every recorded clock, as in the
+    // workload case
+    first = -1;
+    foreach (panel_samples[index])
+      if (panel_samples[index][20] === 1'b1) begin
+        first = index;
+        break;
+      end
+    start = first - 2 * WORKLOAD_H_TOTAL;
+    if (start < 0)
+      fault($sformatf("lcd_de rose %0d pixel clocks after the enable was written", first));
+    compared = 0;
+    wrong_pixels = 0;
+    wrong_timing = 0;
+    foreach (line_compared[row]) begin
+      line_compared[row] = 0;
+      line_wrong[row] = 0;
+      line_clear[row] = 0;
+    end
+    foreach (panel_samples[index]) begin
+      sample = panel_samples[index];
+      position = index - start;
+      if (position < 0) begin
+        h = 0;
+        v = WORKLOAD_V_TOTAL - 2;
+        expected_pins = 3'b011;
+      end else begin
+        h = position % WORKLOAD_H_TOTAL;
+        v = (WORKLOAD_V_TOTAL - 2 + position / WORKLOAD_H_TOTAL) % WORKLOAD_V_TOTAL;
+        expected_pins = {h < H_ACTIVE && v < 480,
+                         !(h >= WORKLOAD_H_SYNC_START && h < WORKLOAD_H_SYNC_END),
+                         !(v >= WORKLOAD_V_SYNC_START && v < WORKLOAD_V_SYNC_END)};
+      end
+      if (sample[20:18] !== expected_pins) begin
+        if (wrong_timing++ < PRINT_LIMIT)
+          fault($sformatf("pixel clock %0d (h %0d, v %0d): de, hsync, vsync %b, expected %b", index, h, v,
+                          sample[20:18], expected_pins));
+      end else if (expected_pins[2] && v < RESET_LINES) begin
+        compared++;
+        line_compared[v]++;
+        if (sample[17:0] !== reset_pixels[v][h]) begin
+          line_wrong[v]++;
+          if (sample[17:0] === pin_color(CLEAR_COLOR))
+            line_clear[v]++;
+          if (wrong_pixels++ < PRINT_LIMIT)
+            fault($sformatf("line %0d pixel %0d is 0x%05h, the model gives 0x%05h", v, h, sample[17:0],
+                            reset_pixels[v][h]));
+        end
+      end else if (!expected_pins[2] && sample[17:0] !== 18'h00000) begin
+        if (wrong_pixels++ < PRINT_LIMIT)
+          fault($sformatf("pixel clock %0d: rgb 0x%05h outside the active area", index, sample[17:0]));
+      end
+    end
+    if (compared != RESET_LINES * H_ACTIVE)
+      fault($sformatf("%0d pixels compared, expected %0d", compared, RESET_LINES * H_ACTIVE));
+    $display("delay: %0d pixel clocks recorded, %0d with wrong syncs or lcd_de", panel_samples.size(), wrong_timing);
+    for (int index = 0; index < RESET_CASES; index++)
+      $display("delay: line %0d after engine reset %0d: %0d pixels compared with the model, %0d wrong, %0d of them CLEAR_COLOR",
+               reset_line[index], index, line_compared[reset_line[index]], line_wrong[reset_line[index]],
+               line_clear[reset_line[index]]);
+    for (int row = 0; row < RESET_LINES; row++)
+      if (line_wrong[row] != 0 && !(row inside {reset_line}))
+        $display("delay: line %0d: %0d wrong, %0d of them CLEAR_COLOR", row, line_wrong[row], line_clear[row]);
+    $display("delay: %0d pixels of lines 0 to %0d compared with the model, %0d wrong", compared,
+             RESET_LINES - 1, wrong_pixels);
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -814,6 +1054,7 @@
       "bist":    run_bist();
       "display": run_display();
       "workload": run_workload();
+      "engine_reset": run_engine_reset();
       default:   $fatal(1, "delay: no test %s", test);
     endcase
 
