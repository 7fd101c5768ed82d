#!/usr/bin/env python3
# ==============================================================================
# delay_sim.py  Final netlist with each corner's SDF delays
# ==============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from simulation import CHECKS, ROOT, fail, kit_models

# ------------------------------------------------------------------------------
# Corners and cases
# ------------------------------------------------------------------------------

# The delay set taken from each SDF triple, and the host's input delay after
# SCLK: the slow corner is run with the latest data the host may send, the
# fast corner with data that changes on the edge itself.
CORNERS = {
    "slow": ("max", 13.0),
    "typ":  ("max", 6.5),
    "fast": ("min", 0.0),
}

DEFAULT_CASES = ["clean", "stuck_2a", "stuck_9b", "display"]
MACROS = 11
TWO_PORT = range(3, 11)

# Checks that fire by design. The first stage of a synchronizer samples a
# signal of another clock. The head register of a dual-clock FIFO loads the
# next slot every cycle, also while the other side writes it, and is used only
# once the synchronized pointer has passed that slot. The reset synchronizers
# are released by rst_n at any time, so both stages may miss recovery.
EXPECTED = [
    (re.compile(r"\.sync_q1(\[\d+\])?\$"), re.compile(r".")),
    (re.compile(r"_fifo\.rd_data\[\d+\]\$"), re.compile(r"setup|hold")),
    (re.compile(r"\.u_sync_(rst_core|rst_pix|reset_pix)\.sync_q2\$"), re.compile(r"rec|rem")),
]


def parse_case(case):
    if case == "clean":
        return "bist", None
    if case == "display":
        return "display", None
    if match := re.fullmatch(r"stuck_(\d+)([ab])", case):
        macro, port = int(match.group(1)), match.group(2)
        if macro < MACROS and (port == "a" or macro in TWO_PORT):
            return "bist", (macro, port)
    fail(f"unknown case {case}; the cases are clean, display and stuck_<macro><port>, e.g. stuck_9b")


def tool_setting(name):
    value = os.environ.get(name)
    if value is None:
        fail(f"{name} is not set; run through make, which takes it from tools/tools.mk")
    return value

# ------------------------------------------------------------------------------
# SDF
# ------------------------------------------------------------------------------

def macro_access_arcs(sdf):
    """IOPATH rows of the SRAM macros, by instance, in the file's own text."""
    arcs = {}
    header = []
    cell = instance = None
    with open(sdf) as stream:
        for line in stream:
            if not arcs and cell is None and re.match(r"\s*\((DIVIDER|TIMESCALE)\b", line):
                header.append(line.strip())
            if match := re.match(r'\s*\(CELLTYPE "(\S+)"\)', line):
                cell = match.group(1)
                instance = None
            elif match := re.match(r"\s*\(INSTANCE\s*(\S*)\)", line):
                instance = match.group(1)
            elif cell and cell.startswith("RM_IHPSG13") and "IOPATH" in line:
                arcs.setdefault((cell, instance), []).append(line.strip())
    return header, arcs


def write_bist_clock_sdf(sdf, output):
    # The kit's Liberty has no arc from A_BIST_CLK or B_BIST_CLK to the read
    # data, so the model would keep its own 1 ns there and show BIST reads
    # several ns early. The functional clock's access time is copied onto them.
    header, arcs = macro_access_arcs(sdf)
    if not arcs:
        fail(f"{sdf} holds no access arc of an SRAM macro")
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "adak_dle")'] + [f" {line}" for line in header]
    for (cell, instance), rows in arcs.items():
        lines += [" (CELL", f'  (CELLTYPE "{cell}")', f"  (INSTANCE {instance})", "  (DELAY", "   (ABSOLUTE"]
        for row in rows:
            lines.append("    " + re.sub(r"\(IOPATH (A|B)_CLK ", r"(IOPATH \1_BIST_CLK ", row))
        lines += ["   )", "  )", " )"]
    lines.append(")")
    output.write_text("\n".join(lines) + "\n")
    return len(arcs)


def write_functional_sdf(sdf, output):
    # scan_en is held at 0 in the functional modes, so no scan data passes a
    # flop and static timing checks none there. The checks on the scan data
    # and enable pins, and all those of the lockup latches, which feed scan
    # data alone, are left out of the copy that is simulated.
    scan_check = re.compile(r"\s*\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) (SCD|SCE)\)")
    dropped = 0
    cell = None
    with open(sdf) as source, open(output, "w") as target:
        for line in source:
            if match := re.match(r'\s*\(CELLTYPE "(\S+)"\)', line):
                cell = match.group(1)
            elif scan_check.match(line) or (cell == "sg13g2_dllrq_1" and
                                            re.match(r"\s*\((SETUP|HOLD|SETUPHOLD|WIDTH) ", line)):
                dropped += 1
                continue
            target.write(line)
    return dropped


def read_arcs(sdf, wanted):
    """The first delay value of each wanted (instance, arc) pair."""
    values = {}
    instance = None
    with open(sdf) as stream:
        for line in stream:
            if match := re.match(r"\s*\(INSTANCE\s*(\S*)\)", line):
                instance = match.group(1).replace("\\", "")
            elif instance in wanted and (match := re.match(r"\s*\(IOPATH (\S+ \S+) \(([-\d.]+)", line)):
                if match.group(1) in wanted[instance]:
                    values[(instance, match.group(1))] = float(match.group(2))
    return values


COMPARED_ARCS = {
    "u_pad_clk_core.u_cell": ["pad p2c"],
    "clock_lead_5": ["A X"],
    "u_core.u_list_ram.u_macro": ["A_CLK A_DOUT[0]"],
    "u_core.u_linebuf.u_lb_0_0.u_macro": ["B_CLK B_DOUT[0]"],
    "u_core.u_mbist.check_2p_d1$_DFF_PN0_": ["CLK Q"],
}


def compare_corners(sdf_dir, corners):
    # A session that loads several corners can give one corner another's
    # delays, so each file must be slower than the next faster one.
    order = [corner for corner in ("slow", "typ", "fast") if corner in corners]
    if len(order) < 2:
        return True
    values = {corner: read_arcs(sdf_dir / f"adak_dle_{corner}.sdf", COMPARED_ARCS) for corner in order}
    print(f"  {'Arc':<52} " + " ".join(f"{corner:>7}" for corner in order))
    good = True
    for instance, arcs in COMPARED_ARCS.items():
        for arc in arcs:
            row = [values[corner].get((instance, arc)) for corner in order]
            print(f"  {instance + ' ' + arc:<52} " + " ".join("      -" if v is None else f"{v:7.3f}" for v in row))
            if None in row or any(later >= earlier for earlier, later in zip(row, row[1:])):
                good = False
    return good

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

def violations(report):
    fields = tool_setting("SIM_CHECK_FIELDS").split()
    rows = []
    if not report.is_file():
        return None
    for line in report.read_text().splitlines()[1:]:
        columns = line.split("\t")
        if len(columns) >= len(fields):
            rows.append(dict(zip(fields, columns)))
    return rows


def expected(row):
    return any(name.search(row["instance"]) and check.search(row["check"]) for name, check in EXPECTED)


def run_case(label, corner, case, netlist, sdf, bist_sdf, timeout):
    test, stuck = parse_case(case)
    delays, input_delay = CORNERS[corner]
    work = CHECKS / f"{label}_{corner}_{case}"
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    files = kit_models() + [Path(netlist).resolve(), ROOT / "tests/delay_sim_tb.sv"]
    (work / "files.f").write_text("\n".join(str(path) for path in files) + "\n")

    report = work / "violations.tsv"
    report.unlink(missing_ok=True)
    scope = "delay_sim_tb.dut"
    plusargs = [f"+test={test}", f"+spi_input_delay={input_delay}"]
    if stuck:
        plusargs += [f"+stuck_macro={stuck[0]}", f"+stuck_port={stuck[1]}"]
    sdf_args = tool_setting("SIM_SDF_ARGS")
    arguments = shlex.split(tool_setting("SIM_CMD")) + shlex.split(os.environ.get("SIM_OPTIONS", ""))
    arguments += shlex.split(sdf_args.format(delays=delays, scope=scope, sdf=sdf))
    arguments += shlex.split(sdf_args.format(delays=delays, scope=scope, sdf=bist_sdf))
    arguments += shlex.split(tool_setting("SIM_CHECK_ARGS").format(report=report))
    arguments += ["-f", str(work / "files.f"), "--top-module", "delay_sim_tb"] + plusargs

    log = work / "sim.log"
    (work / "command").write_text(" ".join(shlex.quote(argument) for argument in arguments) + "\n")
    with open(log, "w") as stream:
        process = subprocess.Popen(arguments, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None

    text = log.read_text(errors="replace").splitlines()
    faults = []
    if status is None:
        faults.append(f"no result after {timeout} s")
    elif status != 0:
        faults.append(f"simulation exited with {status}")
    if not any(line.startswith(f"delay: PASS test={test}") for line in text):
        faults.append("the bench printed no pass line")

    summaries = [line for line in text if re.search(tool_setting("SIM_SDF_SUMMARY"), line)]
    if len(summaries) < 2:
        faults.append(f"{len(summaries)} of 2 SDF files were read")
    elif match := re.search(tool_setting("SIM_SDF_MATCHED"), summaries[0]):
        if match.group(1) != match.group(2):
            faults.append(f"{match.group(1)} of {match.group(2)} SDF cells found in the netlist")
    else:
        faults.append("no cell count in the first SDF summary")

    rows = violations(report)
    if rows is None:
        faults.append("no timing check report")
        rows = []
    unexpected = [row for row in rows if not expected(row)]
    if unexpected:
        faults.append(f"{len(unexpected)} timing check violations beyond those expected by design")

    return {"corner": corner, "case": case, "faults": faults, "text": text, "log": log,
            "violations": len(rows), "unexpected": unexpected, "seconds": time.monotonic() - started}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def figure(text, pattern):
    for line in text:
        if match := re.search(pattern, line):
            return match.group(1)
    return "-"


def print_outcome(outcome):
    name = f"{outcome['corner']} {outcome['case']}"
    print(f"{name}: {'FAIL' if outcome['faults'] else 'pass'} in {outcome['seconds']:.0f} s, log {outcome['log']}")
    for line in outcome["text"]:
        if line.startswith("delay:") and not re.match(r"delay: macro .* pass$", line):
            print(f"  {line}")
    for row in outcome["unexpected"][:10]:
        print(f"  violation {row['check']} at {row['time']} in {row['instance']}")
    for fault in outcome["faults"]:
        print(f"  {name}: {fault}")


def print_table(outcomes):
    print(f"  {'Corner':<7} {'Case':<10} {'Result':<7} {'BIST cycles':>11} {'Violations':>10} {'By design':>9} "
          f"{'SPI out (ns)':>14} {'Panel out (ns)':>15} {'Time (s)':>8}")
    for outcome in outcomes:
        text = outcome["text"]
        spi = figure(text, r"read data (\S+ to \S+) ns")
        panel = figure(text, r"changes (\S+ to \S+) ns")
        cycles = figure(text, r"BIST_DONE rose (\d+) core cycles")
        by_design = outcome["violations"] - len(outcome["unexpected"])
        print(f"  {outcome['corner']:<7} {outcome['case']:<10} {'FAIL' if outcome['faults'] else 'pass':<7} "
              f"{cycles:>11} {len(outcome['unexpected']):>10} {by_design:>9} {spi.replace(' to ', '-'):>14} "
              f"{panel.replace(' to ', '-'):>15} {outcome['seconds']:>8.0f}")

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build/handoff/adak_dle.v"), help="final logic netlist")
    parser.add_argument("--sdf-dir", default=str(ROOT / "build/handoff"), help="folder of adak_dle_<corner>.sdf")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="repeatable; slow and fast when left out")
    parser.add_argument("--case", action="append", help=f"repeatable; {', '.join(DEFAULT_CASES)} when left out")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    options = parser.parse_args()

    corners = options.corner or ["slow", "fast"]
    cases = options.case or DEFAULT_CASES
    for case in cases:
        parse_case(case)
    if not Path(options.netlist).is_file():
        fail(f"netlist {options.netlist} does not exist")
    sdf_dir = Path(options.sdf_dir)
    for corner in corners:
        if not (sdf_dir / f"adak_dle_{corner}.sdf").is_file():
            fail(f"no SDF {sdf_dir / f'adak_dle_{corner}.sdf'}")

    print(f"SDF files in {sdf_dir}")
    ordered = compare_corners(sdf_dir, corners)
    if not ordered:
        print("  a faster corner is not faster on every arc above")

    # Runs are kept apart by the folder of their SDF files, so that a damaged
    # copy does not overwrite the results of the hand-off views.
    label = f"delay_{sdf_dir.resolve().name}"
    started = time.monotonic()
    inputs = {}
    for corner in corners:
        work = CHECKS / f"{label}_{corner}"
        work.mkdir(parents=True, exist_ok=True)
        sdf = sdf_dir / f"adak_dle_{corner}.sdf"
        inputs[corner] = (work / f"adak_dle_{corner}_func.sdf", work / "bist_clocks.sdf")
        dropped = write_functional_sdf(sdf, inputs[corner][0])
        macros = write_bist_clock_sdf(sdf, inputs[corner][1])
        print(f"  {corner}: {dropped} scan pin and lockup latch checks left out, "
              f"BIST clock access arcs of {macros} macros added")

    runs = [(corner, case) for corner in corners for case in cases]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_case, label, corner, case, options.netlist, *inputs[corner], options.timeout)
                   for corner, case in runs]
        outcomes = [future.result() for future in futures]
    wall = time.monotonic() - started

    for outcome in outcomes:
        print_outcome(outcome)
    print()
    print_table(outcomes)
    print(f"  {len(runs)} runs, {options.jobs} at a time: wall time {wall:.0f} s")
    print()

    wrong = [f"{outcome['corner']} {outcome['case']}" for outcome in outcomes if outcome["faults"]]
    if wrong or not ordered:
        reasons = ([f"{len(wrong)} of {len(runs)} runs wrong ({', '.join(wrong)})"] if wrong else []) + \
                  ([] if ordered else ["corner delays out of order"])
        print(f"FAIL  delay_sim: {'; '.join(reasons)}")
        sys.exit(1)
    print(f"PASS  delay_sim: {', '.join(cases)} at {', '.join(corners)} ({len(runs)} runs)")


if __name__ == "__main__":
    main()
