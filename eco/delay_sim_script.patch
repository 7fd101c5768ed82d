--- a/scripts/delay_sim.py
+++ b/scripts/delay_sim.py
@@ -30,7 +30,7 @@
 }
 
 SCAN_CASES = ["shift", "capture"]
-DEFAULT_CASES = ["clean", "stuck_2a", "stuck_9b", "display", "workload"] + SCAN_CASES
+DEFAULT_CASES = ["clean", "stuck_2a", "stuck_9b", "display", "workload", "engine_reset"] + SCAN_CASES
 MACROS = 11
 TWO_PORT = range(3, 11)
 
@@ -60,13 +60,13 @@
         return case, None
     if case == "clean":
         return "bist", None
-    if case in ("display", "workload"):
+    if case in ("display", "workload", "engine_reset"):
         return case, None
     if match := re.fullmatch(r"stuck_(\d+)([ab])", case):
         macro, port = int(match.group(1)), match.group(2)
         if macro < MACROS and (port == "a" or macro in TWO_PORT):
             return "bist", (macro, port)
-    fail(f"unknown case {case}; the cases are clean, display, workload, shift, capture and "
+    fail(f"unknown case {case}; the cases are clean, display, workload, engine_reset, shift, capture and "
          "stuck_<macro><port>, e.g. stuck_9b")
 
 
@@ -234,13 +234,13 @@
     return figures, wrong
 
 
-def run_case(label, corner, case, netlist, sdfs, timeout, lengths=None, reference=None, seed=1):
+def run_case(label, corner, case, netlist, sdfs, timeout, lengths=None, reference=None, seed=1, checks=CHECKS):
     # The corner "zero" runs without SDF, specify blocks or timing checks and
     # gives the capture response that the corners are compared with.
     test, stuck = parse_case(case)
     scan = case in SCAN_CASES
     bench = "scan_delay_tb" if scan else "delay_sim_tb"
-    work = CHECKS / f"{label}_{corner}_{case}"
+    work = checks / f"{label}_{corner}_{case}"
     work.mkdir(parents=True, exist_ok=True)
     started = time.monotonic()
 
@@ -329,6 +329,23 @@
                 figures["bursts"] = int(match.group(1))
         if "compared" not in figures:
             faults.append("the bench printed no pixel count")
+    elif test == "engine_reset":
+        figures["released"] = []
+        figures["held"] = []
+        for line in text:
+            if match := re.match(r"delay: (\d+) pixels of lines \d+ to \d+ compared with the model, (\d+) wrong", line):
+                figures["compared"], figures["wrong"] = int(match.group(1)), int(match.group(2))
+            elif match := re.match(r"delay: engine reset \d+ set \S+ ns ahead of the token of line \d+, "
+                                   r"cleared (\S+) ns after it", line):
+                figures["released"].append(float(match.group(1)))
+            elif match := re.match(r"delay: line \d+ after engine reset \d+: \d+ pixels compared with the model, "
+                                   r"(\d+) wrong", line):
+                figures["held"].append(int(match.group(1)))
+        if "compared" not in figures:
+            faults.append("the bench printed no pixel count")
+        if len(figures["released"]) != 3 or len(figures["held"]) != 3:
+            faults.append(f"the bench reported {len(figures['released'])} engine resets and "
+                          f"{len(figures['held'])} held lines, expected 3 of each")
     elif test == "shift":
         for line in text:
             if match := re.match(r"delay: chain \d+ .* (\d+) bits compared, (\d+) wrong", line):
@@ -378,7 +395,7 @@
 
 
 def print_table(outcomes):
-    print(f"  {'Corner':<7} {'Case':<10} {'Result':<7} {'BIST cycles':>11} {'Violations':>10} {'By design':>9} "
+    print(f"  {'Corner':<7} {'Case':<12} {'Result':<7} {'BIST cycles':>11} {'Violations':>10} {'By design':>9} "
           f"{'SPI out (ns)':>14} {'Panel out (ns)':>15} {'Time (s)':>8}")
     for outcome in outcomes:
         text = outcome["text"]
@@ -386,7 +403,7 @@
         panel = figure(text, r"changes (\S+ to \S+) ns")
         cycles = figure(text, r"BIST_DONE rose (\d+) core cycles")
         by_design = outcome["violations"] - len(outcome["unexpected"])
-        print(f"  {outcome['corner']:<7} {outcome['case']:<10} {'FAIL' if outcome['faults'] else 'pass':<7} "
+        print(f"  {outcome['corner']:<7} {outcome['case']:<12} {'FAIL' if outcome['faults'] else 'pass':<7} "
               f"{cycles:>11} {len(outcome['unexpected']):>10} {by_design:>9} {spi.replace(' to ', '-'):>14} "
               f"{panel.replace(' to ', '-'):>15} {outcome['seconds']:>8.0f}")
 
@@ -404,6 +421,20 @@
               f"{outcome['seconds']:>8.0f}")
 
 
+def print_engine_reset_table(outcomes):
+    print(f"  {'Corner':<7} {'Result':<7} {'Pixels':>6} {'Wrong':>6} {'Held lines wrong':>16} {'Cleared (ns)':>14} "
+          f"{'Violations':>10} {'By design':>9} {'Panel out (ns)':>15} {'Time (s)':>8}")
+    for outcome in outcomes:
+        figures = outcome["figures"]
+        held = "/".join(str(count) for count in figures.get("held", [])) or "-"
+        released = "/".join(f"{value:.0f}" for value in figures.get("released", [])) or "-"
+        panel = figure(outcome["text"], r"changes (\S+ to \S+) ns").replace(" to ", "-")
+        by_design = outcome["violations"] - len(outcome["unexpected"])
+        print(f"  {outcome['corner']:<7} {'FAIL' if outcome['faults'] else 'pass':<7} "
+              f"{figures.get('compared', '-'):>6} {figures.get('wrong', '-'):>6} {held:>16} {released:>14} "
+              f"{len(outcome['unexpected']):>10} {by_design:>9} {panel:>15} {outcome['seconds']:>8.0f}")
+
+
 def print_scan_table(outcomes):
     print(f"  {'Corner':<7} {'Case':<8} {'Result':<7} {'Cycles':>6} {'Compared':>8} {'Wrong':>6} {'Unknown':>7} "
           f"{'Violations':>10} {'By design':>9} {'Scan out (ns)':>15} {'Time (s)':>8}")
@@ -433,6 +464,7 @@
     parser.add_argument("--seed", type=int, default=1, help="seed of the scan data")
     parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
     parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
+    parser.add_argument("--checks", default=str(CHECKS), help="folder of the runs")
     options = parser.parse_args()
 
     corners = options.corner or ["slow", "fast"]
@@ -472,10 +504,11 @@
     # cases read the test mode's SDF whole, scan pin and lockup latch checks
     # included.
     label = f"delay_{sdf_dir.resolve().name}"
+    checks = Path(options.checks)
     started = time.monotonic()
     inputs = {}
     for corner in corners:
-        work = CHECKS / f"{label}_{corner}"
+        work = checks / f"{label}_{corner}"
         work.mkdir(parents=True, exist_ok=True)
         inputs[corner] = {}
         notes = []
@@ -496,7 +529,7 @@
     reference = None
     if "capture" in cases:
         outcomes.append(run_case(label, "zero", "capture", options.netlist, [], options.timeout, lengths,
-                                 seed=options.seed))
+                                 seed=options.seed, checks=checks))
         if not outcomes[0]["faults"]:
             reference = read_response(outcomes[0]["response"])
 
@@ -504,7 +537,7 @@
     with ThreadPoolExecutor(max_workers=options.jobs) as pool:
         futures = [pool.submit(run_case, label, corner, case, options.netlist,
                                inputs[corner]["scan" if case in SCAN_CASES else "func"], options.timeout,
-                               lengths, reference, options.seed)
+                               lengths, reference, options.seed, checks)
                    for corner, case in runs]
         outcomes += [future.result() for future in futures]
     wall = time.monotonic() - started
@@ -518,6 +551,9 @@
     if "workload" in cases:
         print_workload_table([outcome for outcome in outcomes if outcome["case"] == "workload"])
         print()
+    if "engine_reset" in cases:
+        print_engine_reset_table([outcome for outcome in outcomes if outcome["case"] == "engine_reset"])
+        print()
     if scan:
         print_scan_table([outcome for outcome in outcomes if outcome["case"] in SCAN_CASES])
         print()
