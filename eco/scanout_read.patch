--- a/rtl/scanout_read.sv
+++ b/rtl/scanout_read.sv
@@ -129,6 +129,7 @@
   logic       token_sync;
   logic       token_seen;
   logic       token_event;
+  logic       token_next;
   logic [9:0] next_line;
 
   dle_sync u_sync_token (
@@ -138,6 +139,8 @@
     .q     (token_sync)
   );
 
+  assign token_next = token_sync ^ token_seen;
+
   // line_next is held for a whole line, so it is safe to take on the edge
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -166,6 +169,8 @@
   logic [8:0] start_line;
   logic [1:0] start_shadow;
   logic       start_allowed;
+  logic       start_go;
+  logic       start_held;
   logic       line_shown;
   logic [9:0] line_after;
   logic       render_next;
@@ -186,6 +191,12 @@
 
   assign start_allowed = ~clear_pending[~display_buf] & ~clear_mask[~display_buf];
 
+  // A start waits while the engine is held in reset, which would drop it,
+  // and goes out in the cycle after the bit clears. It never goes out as the
+  // scanout stops, since the engine takes a start ahead of the abandon, nor
+  // in the cycle before a token, which would not count it as owed.
+  assign start_go = start_pending & start_allowed & ~engine_reset & ~stop & ~token_next;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       display_buf   <= 1'b0;
@@ -200,7 +211,7 @@
       underrun_set  <= 1'b0;
     end else begin
       eng_abandon  <= stopping | underrun;
-      underrun_set <= underrun & ~render_lost & ~engine_reset & ~bist_stop_req;
+      underrun_set <= underrun & ~render_lost & ~start_held & ~engine_reset & ~bist_stop_req;
       start_shadow <= {start_shadow[0], eng_start};
       eng_start    <= 1'b0;
 
@@ -213,7 +224,7 @@
         render_valid  <= render_next;
         start_pending <= render_next;
         start_line    <= line_after[8:0];
-      end else if (start_pending && start_allowed) begin
+      end else if (start_go) begin
         start_pending <= 1'b0;
         eng_start     <= 1'b1;
         eng_line      <= start_line;
@@ -222,19 +233,31 @@
     end
   end
 
-  // An engine reset leaves its line unfinished and the engine idle, so the
-  // line is remembered as lost until its token, which shows and clears it
-  // like an underrun without raising UNDERRUN.
+  // An engine reset after the start leaves the line unfinished and the
+  // engine idle, so the line is remembered as lost until its token, which
+  // shows and clears it like an underrun without raising UNDERRUN. A reset
+  // while the start still waits loses nothing, but the late start is
+  // remembered, so that a line that then misses its token raises no UNDERRUN.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       render_lost <= 1'b0;
     end else if (!run || token_event) begin
       render_lost <= 1'b0;
-    end else if (engine_reset && engine_owes) begin
+    end else if (engine_reset && engine_owes && !start_pending) begin
       render_lost <= 1'b1;
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_held <= 1'b0;
+    end else if (!run || token_event) begin
+      start_held <= 1'b0;
+    end else if (engine_reset && start_pending) begin
+      start_held <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Display buffer read
   // ==========================================================================
