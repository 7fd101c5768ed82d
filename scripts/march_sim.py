#!/usr/bin/env python3
# ==============================================================================
# march_sim.py  March test over SPI with a stuck bit per macro
# ==============================================================================

import argparse
import contextlib
import io
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from simulation import ROOT, bench_period, design_files, period_label, period_plusargs, simulate

# ------------------------------------------------------------------------------
# Macros in fail-flag order
# ------------------------------------------------------------------------------

MACROS = ["display list", "bitmap bank 0", "bitmap bank 1"]
MACROS += [f"line buffer {buffer} lane {lane}" for buffer in range(2) for lane in range(4)]
TWO_PORT = range(3, 11)

CASES = [("clean", None, None)]
CASES += [(f"stuck_{macro}a", macro, "a") for macro in range(len(MACROS))]
CASES += [(f"stuck_{macro}b", macro, "b") for macro in TWO_PORT]

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

def run_case(case, macro, port, design, files, defines, netlist, timeout, period):
    plusargs = () if macro is None else (f"stuck_macro={macro}", f"stuck_port={port}")
    plusargs += period_plusargs(period)
    faults = []
    output = io.StringIO()
    started = time.monotonic()

    # The run's own messages are kept and printed whole, so that parallel runs
    # do not interleave. A failing run ends in SystemExit.
    with contextlib.redirect_stdout(output):
        try:
            log = simulate(f"march_{design}_{case}", "march_tb", files, defines=defines,
                           plusargs=plusargs, netlist=netlist, timeout=timeout,
                           expect=r"^march: PASS")
        except SystemExit:
            log = []
            faults.append("the bench did not pass")

    results = {}
    cycles = None
    for line in log:
        if match := re.match(r"march: macro\s+(\d+)\s.*\s(pass|fail)$", line):
            results[int(match.group(1))] = match.group(2)
        if match := re.match(r"march: BIST_DONE rose (\d+) core cycles", line):
            cycles = int(match.group(1))

    expected = set() if macro is None else {macro}
    failing = {index for index, result in results.items() if result == "fail"}
    if log and sorted(results) != list(range(len(MACROS))):
        faults.append(f"result lines for macros {sorted(results)}")
    elif log and failing != expected:
        faults.append(f"failing macros {sorted(failing)}, expected {sorted(expected)}")
    if log and cycles is None:
        faults.append("no BIST run time in the log")
    reported, fault = bench_period(log, "march", period) if log else (None, None)
    if fault:
        faults.append(fault)
    stuck = "none" if macro is None else f"{macro}{port}"
    if log and not any(line.startswith(f"march: PASS with stuck={stuck},") for line in log):
        faults.append(f"the pass line names another case than {stuck}")

    return {"case": case, "macro": macro, "port": port, "faults": faults, "cycles": cycles,
            "period": reported, "failing": failing, "seconds": time.monotonic() - started,
            "output": output.getvalue()}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def verdict(outcome):
    if outcome is None:
        return "-"
    if outcome["faults"]:
        return "WRONG"
    if outcome["macro"] is None:
        return "pass"
    return "fails alone"


def print_table(outcomes):
    clean = outcomes.get("clean")
    print(f"  {'Flag':<5} {'Macro':<24} {'Clean':<7} {'Stuck A':<12} Stuck B")
    for index, name in enumerate(MACROS):
        if clean is None:
            clean_result = "-"
        elif clean["faults"]:
            clean_result = "WRONG"
        else:
            clean_result = "pass" if index not in clean["failing"] else "fail"
        stuck_a = verdict(outcomes.get(f"stuck_{index}a"))
        stuck_b = verdict(outcomes.get(f"stuck_{index}b"))
        print(f"  {index:<5} {name:<24} {clean_result:<7} {stuck_a:<12} {stuck_b}")

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate netlist of adak_dle; the RTL when left out")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--case", action="append", help="run only this case (repeatable), e.g. stuck_9a")
    parser.add_argument("--period", type=float, help="core clock period in ns; the bench's 8.696 when left out")
    options = parser.parse_args()

    names = [case for case, _, _ in CASES]
    unknown = [case for case in options.case or [] if case not in names]
    if unknown:
        print(f"FAIL  unknown march case {', '.join(unknown)}; the cases are {', '.join(names)}")
        sys.exit(1)
    cases = [entry for entry in CASES if not options.case or entry[0] in options.case]

    if options.netlist:
        netlist = Path(options.netlist)
        design  = f"{netlist.resolve().parent.name}_{netlist.stem}"
    else:
        design  = "rtl"
    design += period_label(options.period)
    files   = design_files(options.netlist) + [ROOT / "tests/quad_spi_host.sv", ROOT / "tests/march_tb.sv"]
    defines = ("NETLIST",) if options.netlist else ()

    started = time.monotonic()
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_case, case, macro, port, design, files, defines,
                               bool(options.netlist), options.timeout, options.period)
                   for case, macro, port in cases]
        outcomes = {}
        for future in futures:
            outcome = future.result()
            outcomes[outcome["case"]] = outcome
            sys.stdout.write(outcome["output"])
            for fault in outcome["faults"]:
                print(f"  {outcome['case']}: {fault}")
    wall = time.monotonic() - started

    print()
    print_table(outcomes)
    print()

    cycles = sorted({outcome["cycles"] for outcome in outcomes.values() if outcome["cycles"] is not None})
    longest = max(outcome["seconds"] for outcome in outcomes.values())
    periods = sorted({outcome["period"] for outcome in outcomes.values() if outcome["period"] is not None})
    print(f"  clk_core period: {', '.join(f'{period:.3f}' for period in periods) or 'not reported'} ns")
    print(f"  BIST_DONE after the START write: {', '.join(map(str, cycles)) or 'not measured'} core cycles")
    print(f"  {len(cases)} runs, {options.jobs} at a time: wall time {wall:.0f} s, longest run {longest:.0f} s")

    wrong = [case for case, outcome in outcomes.items() if outcome["faults"]]
    if wrong:
        print(f"FAIL  march_{design}: {len(wrong)} of {len(cases)} runs wrong ({', '.join(wrong)})")
        sys.exit(1)
    clock = f"clk_core period {periods[0]:.3f} ns"
    if options.case:
        print(f"PASS  march_{design}: {', '.join(options.case)} as expected, {clock}")
        return
    print(f"PASS  march_{design}: every macro passes clean, and a stuck bit fails its own macro alone "
          f"on each of its ports ({len(cases)} runs, {clock})")


if __name__ == "__main__":
    main()
