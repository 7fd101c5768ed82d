#!/usr/bin/env python3
# ==============================================================================
# delay_sim.py  Final netlist with each corner's SDF delays
# ==============================================================================

import argparse
import functools
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from simulation import (CHECKS, ROOT, SCAN_CHAINS, bench_period, fail, kit_models, period_label, period_plusargs,
                        scan_chain_lengths)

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

SCAN_CASES = ["shift", "capture"]
DEFAULT_CASES = ["clean", "stuck_2a", "stuck_9b", "display", "workload", "engine_reset", "disable"] + SCAN_CASES
MACROS = 11
DISABLES = 2
TWO_PORT = range(3, 11)

# External delay of the scan inputs in the test mode, latest at the slow
# corner and on the clock edge itself at the fast one
SCAN_INPUT_DELAY = {"slow": 8.0, "typ": 4.0, "fast": 0.0, "zero": 8.0}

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

# None of those applies in the test mode. Every tree runs from the clk_core
# pad there, so the synchronizers and FIFO heads are timed like any other
# flop, and rst_n is held high past the bypassed reset synchronizers.
SCAN_EXPECTED = []

# Setup and hold checks at a flop with an asynchronous reset or set are
# judged by the level of that pin, since the kit's models check D at every
# clock edge, also while the pin holds the output. A check counts as one in
# reset only where the pin was asserted from before its window opened until
# the clock edge plus the flop's removal limit, or this margin (ps) where the
# SDF gives none. A negative removal limit is taken as 0.
DATA_CHECK = re.compile(r"\$(setup|hold|setuphold)$")
REMOVAL_MARGIN = 500
PROBE_MODULE = "delay_reset_probe"


def parse_case(case):
    if case in SCAN_CASES:
        return case, None
    if case == "clean":
        return "bist", None
    if case in ("display", "workload", "engine_reset", "disable"):
        return case, None
    if match := re.fullmatch(r"stuck_(\d+)([ab])", case):
        macro, port = int(match.group(1)), match.group(2)
        if macro < MACROS and (port == "a" or macro in TWO_PORT):
            return "bist", (macro, port)
    fail(f"unknown case {case}; the cases are clean, display, workload, engine_reset, disable, shift, capture and "
         "stuck_<macro><port>, e.g. stuck_9b")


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


# The functional SDF holds scan_en at a constant, so its pad and tree carry
# no delay there. The scan cases read the test mode's SDF, and this arc tells
# the two apart.
SCAN_ENABLE_ARCS = {"u_pad_scan_en.u_cell": ["pad p2c"]}


def compare_corners(sdf_dir, corners, suffix="", compared=COMPARED_ARCS):
    # A session that loads several corners can give one corner another's
    # delays, so each file must be slower than the next faster one.
    order = [corner for corner in ("slow", "typ", "fast") if corner in corners]
    if len(order) < 2:
        return True
    values = {corner: read_arcs(sdf_dir / f"adak_dle_{corner}{suffix}.sdf", compared) for corner in order}
    print(f"  {'Arc':<52} " + " ".join(f"{corner:>7}" for corner in order))
    good = True
    for instance, arcs in compared.items():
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


def expected(row, exceptions):
    return any(name.search(row["instance"]) and check.search(row["check"]) for name, check in exceptions)

# ------------------------------------------------------------------------------
# Checks at flops held in reset
# ------------------------------------------------------------------------------

@functools.cache
def asynchronous_pins(cell):
    """The pins of a kit cell with a recovery or removal check, each with the
    level that asserts it, read from the cell's Verilog model."""
    for model in kit_models():
        source = model.read_text(errors="replace")
        if match := re.search(rf"^module\s+{re.escape(cell)}\s*\((.*?)^endmodule", source, re.MULTILINE | re.DOTALL):
            pins = {}
            for check in re.finditer(r"\$(?:recrem|recovery|removal)\s*\(\s*(posedge|negedge)\s+(\w+)", match.group(1)):
                pins[check.group(2)] = "0" if check.group(1) == "posedge" else "1"
            return pins
    return None


def sdf_limits(sdf, instances, delays):
    """REMOVAL limits by pin and the setup and hold limits of each instance,
    in ps, from the min or max value of the SDF triple."""
    limits = {}
    names = {re.sub(r"([.\[\]$])", r"\\\1", instance): instance for instance in instances}
    instance = None
    with open(sdf) as stream:
        for line in stream:
            if match := re.match(r"\s*\(INSTANCE\s*(\S*)\)", line):
                instance = names.get(match.group(1))
                if instance:
                    limits[instance] = {"removal": {}, "data": set()}
            elif instance and (match := re.match(r"\s*\((REMOVAL|SETUP|HOLD) \((?:posedge|negedge) (\w+)\) "
                                                 r"\(\S+ \S+\) \(([-\d.]*):[-\d.]*:([-\d.]*)\)", line)):
                value = round(float(match.group(3) if delays == "min" else match.group(4)) * 1000)
                if match.group(1) == "REMOVAL":
                    limits[instance]["removal"][match.group(2)] = value
                else:
                    limits[instance]["data"].add(value)
    return limits


def write_probe(path, trace, bench, pins):
    # Bound into the bench, so that the run needs no other top. Every pin is
    # written at time 0 and at each change, and the final line shows that the
    # file is complete.
    references = [f"{bench}.dut.\\{instance} .{pin}" for instance, pin in pins]
    lines = ["`timescale 1ps/1ps", "", f"module {PROBE_MODULE};", "", "  integer trace;", "", "  initial begin",
             f'    trace = $fopen("{trace}", "w");']
    lines += [f'    $fdisplay(trace, "pin {index} %0d %b", $time, {reference});'
              for index, reference in enumerate(references)]
    lines.append("    fork")
    lines += [f'      forever @({reference}) $fdisplay(trace, "pin {index} %0d %b", $time, {reference});'
              for index, reference in enumerate(references)]
    lines += ["    join", "  end", "", "  final begin", '    $fdisplay(trace, "end %0d", $time);',
              "    $fclose(trace);", "  end", "", "endmodule", "", f"bind {bench} {PROBE_MODULE} reset_probe ();", ""]
    path.write_text("\n".join(lines))


def read_probe(trace, count):
    """Changes of each probed pin as (time, value), and the end time, or a fault."""
    if not trace.is_file():
        return None, None, f"no probe file {trace}"
    changes = {index: [] for index in range(count)}
    end = None
    for line in trace.read_text().splitlines():
        if match := re.fullmatch(r"pin (\d+) (\d+) ([01xz])", line.strip()):
            if int(match.group(1)) in changes:
                changes[int(match.group(1))].append((int(match.group(2)), match.group(3)))
                continue
        elif match := re.fullmatch(r"end (\d+)", line.strip()):
            end = int(match.group(1))
            continue
        return None, None, f"unparsed probe line '{line}'"
    missing = [index for index, rows in changes.items() if not rows or rows[0][0] != 0]
    if missing:
        return None, None, f"the probe file has no start value of pin {missing[0]}"
    if end is None:
        return None, None, "the probe file has no end line"
    return changes, end, None


def check_window(row, removal):
    """The span in ps over which the pin must stay asserted, or a fault."""
    clock, event, limit = int(row["reference"]), int(row["event"]), int(row["limit"])
    setup = row["check"] == "$setup" or (row["check"] == "$setuphold" and event <= clock)
    if row["check"] == "$setup" and event > clock or row["check"] == "$hold" and event < clock:
        return None, f"{row['check']} at {row['time']} has its data event on the wrong side of the clock"
    start = min(event, clock, clock - limit if setup else clock)
    end = max(event, clock, clock if setup else clock + limit, clock + max(removal, 0))
    return (start, end), None


def judge_in_reset(row, pin, level, changes, end, window):
    """Whether the pin was asserted over the whole window, with a line that
    gives the pin's last change before the window."""
    before = [change for change in changes if change[0] < window[0]]
    inside = [change for change in changes if window[0] <= change[0] <= window[1]]
    last = f"{pin} {before[-1][1]} since {before[-1][0]} ps" if before else f"{pin} not recorded before"
    held = bool(before) and before[-1][1] == level and not inside and end > window[1]
    note = (f"{row['check']} at {row['time']} in {row['instance']}: {last}, window {window[0]} to {window[1]} ps"
            + (f", {pin} {inside[0][1]} at {inside[0][0]} ps" if inside else "")
            + ("" if end > window[1] else f", probe ended at {end} ps"))
    return held, note


def read_response(path):
    """Captured bits of each chain, output end first, as the bench wrote them."""
    if not path.is_file():
        return None
    response = {}
    for line in path.read_text().splitlines():
        if match := re.fullmatch(r"chain (\d+) ([01xz]+)", line.strip()):
            response[int(match.group(1))] = match.group(2)
    return response if sorted(response) == list(range(SCAN_CHAINS)) else None


def compare_response(captured, reference):
    # A bit that is unknown without delays, mostly one behind an SRAM output,
    # is counted and left out. Every known bit must match exactly.
    figures = {"compared": 0, "wrong": 0, "unknown": 0}
    wrong = []
    for chain in range(SCAN_CHAINS):
        if len(captured[chain]) != len(reference[chain]):
            wrong.append(f"chain {chain} gave {len(captured[chain])} bits, the reference {len(reference[chain])}")
            continue
        for position, (want, got) in enumerate(zip(reference[chain], captured[chain])):
            if want not in "01":
                figures["unknown"] += 1
                continue
            figures["compared"] += 1
            if got != want:
                figures["wrong"] += 1
                wrong.append(f"chain {chain} flop {position} from the output captured {got}, without delays {want}")
    return figures, wrong


def probe_resets(work, bench, files, rows, unexpected, sdf, delays, simulate):
    """Runs the case again with a probe on the reset and set pins of the flops
    whose setup or hold checks fired, and returns the rows of those checks
    that were taken while the flop was held, a line for each row judged, and
    the faults."""
    scope = f"{bench}.dut."
    faults = []
    candidates = []
    pins = {}
    for row in unexpected:
        if not DATA_CHECK.match(row["check"]):
            continue
        levels = asynchronous_pins(row["cell"])
        if levels is None:
            faults.append(f"no Verilog model of cell {row['cell']} in the kit")
        elif not row["instance"].startswith(scope):
            faults.append(f"instance {row['instance']} is not under {scope}")
        elif levels:
            candidates.append(row)
            for pin in levels:
                pins.setdefault((row["instance"].removeprefix(scope), pin), len(pins))
    if not candidates or faults:
        return [], [], faults

    instances = {instance for instance, _ in pins}
    limits = sdf_limits(sdf, instances, delays)
    for instance in sorted(instances - set(limits)):
        faults.append(f"{instance} is not in {sdf}")
    for row in candidates:
        data = limits.get(row["instance"].removeprefix(scope), {}).get("data", set())
        if data and not any(abs(int(row["limit"]) - value) <= 1 for value in data):
            faults.append(f"the limit {row['limit']} of {row['check']} at {row['time']} is none of the SDF's "
                          f"setup and hold limits of {row['instance']} in ps")
    if faults:
        return [], [], faults

    # A second run of the same case with the probe bound into the bench. The
    # run is deterministic, so its violations must equal the first run's.
    trace = work / "reset_pins.txt"
    probe = work / "reset_probe.sv"
    trace.unlink(missing_ok=True)
    write_probe(probe, trace, bench, list(pins))
    (work / "files_probe.f").write_text("\n".join(files + [str(probe)]) + "\n")
    report = work / "violations_probe.tsv"
    report.unlink(missing_ok=True)
    _, probe_faults = simulate(report, work / "files_probe.f", work / "sim_probe.log", work / "command_probe")
    faults += [f"probe run: {fault}" for fault in probe_faults]
    again = violations(report)
    if again is None:
        faults.append("probe run: no timing check report")
    elif again != rows:
        faults.append(f"probe run: {len(again)} violation rows, the first run {len(rows)}, or rows that differ")
    changes, end, fault = read_probe(trace, len(pins))
    if fault:
        faults.append(f"probe run: {fault}")
    if faults:
        return [], [], faults

    in_reset, notes = [], []
    for row in candidates:
        instance = row["instance"].removeprefix(scope)
        judged = []
        for pin, level in asynchronous_pins(row["cell"]).items():
            removal = limits[instance]["removal"].get(pin, REMOVAL_MARGIN)
            window, fault = check_window(row, removal)
            if fault:
                faults.append(fault)
                continue
            judged.append((pin, judge_in_reset(row, pin, level, changes[pins[(instance, pin)]], end, window)))
        held = any(pin_held for _, (pin_held, _) in judged)
        if held:
            in_reset.append(row)
        notes += [f"{'in reset' if pin_held else 'not in reset'}: {line}" for _, (pin_held, line) in judged]
    return in_reset, notes, faults


def run_case(label, corner, case, netlist, sdfs, timeout, lengths=None, reference=None, seed=1, checks=CHECKS,
             period=None):
    # The corner "zero" runs without SDF, specify blocks or timing checks and
    # gives the capture response that the corners are compared with. The scan
    # cases clock clk_core at the scan period, so the core period goes to the
    # functional bench alone.
    test, stuck = parse_case(case)
    scan = case in SCAN_CASES
    bench = "scan_delay_tb" if scan else "delay_sim_tb"
    work = checks / f"{label}_{corner}_{case}"
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # The functional bench takes the workload and its expected pixels from
    # the testbench's reference model and list builder.
    packages = [] if scan else [ROOT / "model/dle_model_pkg.sv", ROOT / "tb/dle_check_pkg.sv",
                                ROOT / "tb/dle_lists_pkg.sv"]
    files = [str(path) for path in kit_models() + [Path(netlist).resolve()] + packages + [ROOT / f"tests/{bench}.sv"]]
    if corner == "zero":
        files.insert(0, "+define+FUNCTIONAL")
    (work / "files.f").write_text("\n".join(files) + "\n")

    report = work / "violations.tsv"
    response = work / "response.txt"
    report.unlink(missing_ok=True)
    response.unlink(missing_ok=True)
    scope = f"{bench}.dut"
    plusargs = [f"+test={test}"]
    if scan:
        plusargs += [f"+input_delay={SCAN_INPUT_DELAY[corner]}", f"+seed={seed}", f"+response={response}"]
        plusargs += [f"+chain_length_{chain}={length}" for chain, length in enumerate(lengths)]
    else:
        plusargs += [f"+spi_input_delay={CORNERS[corner][1]}"]
        plusargs += [f"+{plusarg}" for plusarg in period_plusargs(period)]
    if stuck:
        plusargs += [f"+stuck_macro={stuck[0]}", f"+stuck_port={stuck[1]}"]

    def simulate(report, file_list, log, command):
        arguments = shlex.split(tool_setting("SIM_CMD")) + shlex.split(os.environ.get("SIM_OPTIONS", ""))
        if corner == "zero":
            arguments += shlex.split(os.environ.get("SIM_NETLIST_OPTIONS", ""))
        else:
            sdf_args = tool_setting("SIM_SDF_ARGS")
            for sdf in sdfs:
                arguments += shlex.split(sdf_args.format(delays=CORNERS[corner][0], scope=scope, sdf=sdf))
            arguments += shlex.split(tool_setting("SIM_CHECK_ARGS").format(report=report))
        arguments += ["-f", str(file_list), "--top-module", bench] + plusargs
        command.write_text(" ".join(shlex.quote(argument) for argument in arguments) + "\n")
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
        return text, faults

    log = work / "sim.log"
    text, faults = simulate(report, work / "files.f", log, work / "command")
    reported = None
    if not scan:
        reported, fault = bench_period(text, "delay", period)
        if fault:
            faults.append(fault)

    rows = []
    if corner != "zero":
        summaries = [line for line in text if re.search(tool_setting("SIM_SDF_SUMMARY"), line)]
        if len(summaries) < len(sdfs):
            faults.append(f"{len(summaries)} of {len(sdfs)} SDF files were read")
        elif match := re.search(tool_setting("SIM_SDF_MATCHED"), summaries[0]):
            if match.group(1) != match.group(2):
                faults.append(f"{match.group(1)} of {match.group(2)} SDF cells found in the netlist")
        else:
            faults.append("no cell count in the first SDF summary")

        rows = violations(report)
        if rows is None:
            faults.append("no timing check report")
            rows = []
    unexpected = [row for row in rows if not expected(row, SCAN_EXPECTED if scan else EXPECTED)]
    in_reset, notes = [], []
    if any(DATA_CHECK.match(row["check"]) for row in unexpected):
        in_reset, notes, probe_faults = probe_resets(work, bench, files, rows, unexpected, sdfs[0],
                                                     CORNERS[corner][0], simulate)
        faults += probe_faults
        unexpected = [row for row in unexpected if row not in in_reset]
    if unexpected:
        faults.append(f"{len(unexpected)} timing check violations beyond those expected by design")

    figures = {}
    wrong = []
    if test == "workload":
        for line in text:
            if match := re.match(r"delay: (\d+) pixels of lines \d+ to \d+ compared with the model, (\d+) wrong", line):
                figures["compared"], figures["wrong"] = int(match.group(1)), int(match.group(2))
            elif match := re.match(r"delay: LINE_CYCLES \S+, longest line (\d+) core cycles", line):
                figures["cycles"] = int(match.group(1))
            elif match := re.match(r"delay: (\d+) bursts of", line):
                figures["bursts"] = int(match.group(1))
        if "compared" not in figures:
            faults.append("the bench printed no pixel count")
    elif test == "engine_reset":
        figures["released"] = []
        figures["held"] = []
        for line in text:
            if match := re.match(r"delay: (\d+) pixels of lines \d+ to \d+ compared with the model, (\d+) wrong", line):
                figures["compared"], figures["wrong"] = int(match.group(1)), int(match.group(2))
            elif match := re.match(r"delay: engine reset \d+ set \S+ ns ahead of the token of line \d+, "
                                   r"cleared (\S+) ns after it", line):
                figures["released"].append(float(match.group(1)))
            elif match := re.match(r"delay: line \d+ after engine reset \d+: \d+ pixels compared with the model, "
                                   r"(\d+) wrong", line):
                figures["held"].append(int(match.group(1)))
        if "compared" not in figures:
            faults.append("the bench printed no pixel count")
        if len(figures["released"]) != 3 or len(figures["held"]) != 3:
            faults.append(f"the bench reported {len(figures['released'])} engine resets and "
                          f"{len(figures['held'])} held lines, expected 3 of each")
    elif test == "disable":
        figures["disables"] = []
        for line in text:
            if match := re.match(r"delay: (\d+) pixels of lines 0 and 1 after \d+ enables compared, (\d+) wrong", line):
                figures["compared"], figures["wrong"] = int(match.group(1)), int(match.group(2))
            elif match := re.match(r"delay: disable \d+ at h (\S+) of line (\d+): last line (\d+),", line):
                figures["disables"].append({"h": float(match.group(1)), "line": int(match.group(2)),
                                            "last": int(match.group(3))})
            elif match := re.match(r"delay: disable (\d+): \d+ blank pixel clocks, .* read 0 (\S+) ns after it", line):
                if int(match.group(1)) < len(figures["disables"]):
                    figures["disables"][int(match.group(1))]["fall"] = float(match.group(2))
        if "compared" not in figures:
            faults.append("the bench printed no pixel count")
        if len(figures["disables"]) != DISABLES or any("fall" not in row for row in figures["disables"]):
            faults.append(f"the bench reported {len(figures['disables'])} disables in full, expected {DISABLES}")
    elif test == "shift":
        for line in text:
            if match := re.match(r"delay: chain \d+ .* (\d+) bits compared, (\d+) wrong", line):
                figures["compared"] = figures.get("compared", 0) + int(match.group(1))
                figures["wrong"] = figures.get("wrong", 0) + int(match.group(2))
    elif test == "capture":
        captured = read_response(response)
        if captured is None:
            faults.append("no capture response of four chains written")
        elif corner == "zero":
            figures = {"compared": 0, "wrong": 0,
                       "unknown": sum(bit not in "01" for chain in captured.values() for bit in chain)}
        elif reference is None:
            faults.append("no response without delays to compare with")
        else:
            figures, wrong = compare_response(captured, reference)
            if wrong:
                faults.append(f"{len(wrong)} captured bits differ from the netlist without delays")

    return {"corner": corner, "case": case, "faults": faults, "text": text, "log": log, "response": response,
            "period": reported,
            "violations": len(rows), "unexpected": unexpected, "in_reset": in_reset, "notes": notes,
            "wrong": wrong, "figures": figures,
            "seconds": time.monotonic() - started}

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
    for line in outcome["notes"]:
        print(f"  {line}")
    for row in outcome["unexpected"][:10]:
        print(f"  violation {row['check']} at {row['time']} in {row['instance']}")
    for line in outcome["wrong"][:10]:
        print(f"  {line}")
    for fault in outcome["faults"]:
        print(f"  {name}: {fault}")


def print_table(outcomes):
    print(f"  {'Corner':<7} {'Case':<12} {'Result':<7} {'BIST cycles':>11} {'Violations':>10} {'By design':>9} "
          f"{'In reset':>8} {'SPI out (ns)':>14} {'Panel out (ns)':>15} {'Time (s)':>8}")
    for outcome in outcomes:
        text = outcome["text"]
        spi = figure(text, r"read data (\S+ to \S+) ns")
        panel = figure(text, r"changes (\S+ to \S+) ns")
        cycles = figure(text, r"BIST_DONE rose (\d+) core cycles")
        by_design = outcome["violations"] - len(outcome["unexpected"]) - len(outcome["in_reset"])
        print(f"  {outcome['corner']:<7} {outcome['case']:<12} {'FAIL' if outcome['faults'] else 'pass':<7} "
              f"{cycles:>11} {len(outcome['unexpected']):>10} {by_design:>9} {len(outcome['in_reset']):>8} "
              f"{spi.replace(' to ', '-'):>14} {panel.replace(' to ', '-'):>15} {outcome['seconds']:>8.0f}")


def print_workload_table(outcomes):
    print(f"  {'Corner':<7} {'Result':<7} {'Pixels':>6} {'Wrong':>6} {'Line cycles':>11} {'Bursts':>6} "
          f"{'Violations':>10} {'By design':>9} {'In reset':>8} {'Panel out (ns)':>15} {'Time (s)':>8}")
    for outcome in outcomes:
        figures = outcome["figures"]
        panel = figure(outcome["text"], r"changes (\S+ to \S+) ns").replace(" to ", "-")
        by_design = outcome["violations"] - len(outcome["unexpected"]) - len(outcome["in_reset"])
        print(f"  {outcome['corner']:<7} {'FAIL' if outcome['faults'] else 'pass':<7} "
              f"{figures.get('compared', '-'):>6} {figures.get('wrong', '-'):>6} {figures.get('cycles', '-'):>11} "
              f"{figures.get('bursts', '-'):>6} {len(outcome['unexpected']):>10} {by_design:>9} "
              f"{len(outcome['in_reset']):>8} {panel:>15} {outcome['seconds']:>8.0f}")


def print_engine_reset_table(outcomes):
    print(f"  {'Corner':<7} {'Result':<7} {'Pixels':>6} {'Wrong':>6} {'Held lines wrong':>16} {'Cleared (ns)':>14} "
          f"{'Violations':>10} {'By design':>9} {'In reset':>8} {'Panel out (ns)':>15} {'Time (s)':>8}")
    for outcome in outcomes:
        figures = outcome["figures"]
        held = "/".join(str(count) for count in figures.get("held", [])) or "-"
        released = "/".join(f"{value:.0f}" for value in figures.get("released", [])) or "-"
        panel = figure(outcome["text"], r"changes (\S+ to \S+) ns").replace(" to ", "-")
        by_design = outcome["violations"] - len(outcome["unexpected"]) - len(outcome["in_reset"])
        print(f"  {outcome['corner']:<7} {'FAIL' if outcome['faults'] else 'pass':<7} "
              f"{figures.get('compared', '-'):>6} {figures.get('wrong', '-'):>6} {held:>16} {released:>14} "
              f"{len(outcome['unexpected']):>10} {by_design:>9} {len(outcome['in_reset']):>8} {panel:>15} "
              f"{outcome['seconds']:>8.0f}")


def print_disable_table(outcomes):
    print(f"  {'Corner':<7} {'Result':<7} {'Pixels':>6} {'Wrong':>6} {'Written at (line, h)':>22} "
          f"{'Last line':>9} {'Read 0 after (ns)':>17} {'Violations':>10} {'By design':>9} {'In reset':>8} "
          f"{'Panel out (ns)':>15} {'Time (s)':>8}")
    for outcome in outcomes:
        figures = outcome["figures"]
        rows = figures.get("disables", [])
        written = "/".join(f"{row['line']},{row['h']:.2f}" for row in rows) or "-"
        last = "/".join(str(row["last"]) for row in rows) or "-"
        fall = "/".join(f"{row['fall']:.0f}" for row in rows if "fall" in row) or "-"
        panel = figure(outcome["text"], r"changes (\S+ to \S+) ns").replace(" to ", "-")
        by_design = outcome["violations"] - len(outcome["unexpected"]) - len(outcome["in_reset"])
        print(f"  {outcome['corner']:<7} {'FAIL' if outcome['faults'] else 'pass':<7} "
              f"{figures.get('compared', '-'):>6} {figures.get('wrong', '-'):>6} {written:>22} {last:>9} {fall:>17} "
              f"{len(outcome['unexpected']):>10} {by_design:>9} {len(outcome['in_reset']):>8} {panel:>15} "
              f"{outcome['seconds']:>8.0f}")


def print_scan_table(outcomes):
    print(f"  {'Corner':<7} {'Case':<8} {'Result':<7} {'Cycles':>6} {'Compared':>8} {'Wrong':>6} {'Unknown':>7} "
          f"{'Violations':>10} {'By design':>9} {'In reset':>8} {'Scan out (ns)':>15} {'Time (s)':>8}")
    for outcome in outcomes:
        text = outcome["text"]
        figures = outcome["figures"]
        cycles = figure(text, r"delay: clock stopped after (\d+) cycles")
        scan_out = figure(text, r"scan output changes (\S+ to \S+) ns").replace(" to ", "-")
        by_design = outcome["violations"] - len(outcome["unexpected"]) - len(outcome["in_reset"])
        print(f"  {outcome['corner']:<7} {outcome['case']:<8} {'FAIL' if outcome['faults'] else 'pass':<7} "
              f"{cycles:>6} {figures.get('compared', '-'):>8} {figures.get('wrong', '-'):>6} "
              f"{figures.get('unknown', '-'):>7} {len(outcome['unexpected']):>10} {by_design:>9} "
              f"{len(outcome['in_reset']):>8} {scan_out:>15} {outcome['seconds']:>8.0f}")

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build/handoff/adak_dle.v"), help="final logic netlist")
    parser.add_argument("--sdf-dir", default=str(ROOT / "build/handoff"), help="folder of adak_dle_<corner>.sdf")
    parser.add_argument("--scan-report", default=str(ROOT / "build/flow/reports/ihp-sg13g2/adak_dle/base/scan_chains.rpt"),
                        help="the flow's scan chain report, for the shift and capture cases")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="repeatable; slow and fast when left out")
    parser.add_argument("--case", action="append", help=f"repeatable; {', '.join(DEFAULT_CASES)} when left out")
    parser.add_argument("--seed", type=int, default=1, help="seed of the scan data")
    parser.add_argument("--period", type=float, help="core clock period in ns of the functional cases; "
                                                     "the bench's 8.696 when left out")
    parser.add_argument("--jobs", type=int, default=3, help="runs at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--checks", default=str(CHECKS), help="folder of the runs")
    options = parser.parse_args()

    corners = options.corner or ["slow", "fast"]
    cases = options.case or DEFAULT_CASES
    for case in cases:
        parse_case(case)
    if not Path(options.netlist).is_file():
        fail(f"netlist {options.netlist} does not exist")
    functional = [case for case in cases if case not in SCAN_CASES]
    scan = [case for case in cases if case in SCAN_CASES]
    sdf_dir = Path(options.sdf_dir)
    ordered = True
    if functional:
        for corner in corners:
            if not (sdf_dir / f"adak_dle_{corner}.sdf").is_file():
                fail(f"no SDF {sdf_dir / f'adak_dle_{corner}.sdf'}")
        print(f"SDF files in {sdf_dir}")
        ordered = compare_corners(sdf_dir, corners)

    lengths = None
    if scan:
        for corner in corners:
            shift_sdf = sdf_dir / f"adak_dle_{corner}_shift.sdf"
            if not shift_sdf.is_file():
                fail(f"no test-mode SDF {shift_sdf}")
            if not read_arcs(shift_sdf, SCAN_ENABLE_ARCS).get(("u_pad_scan_en.u_cell", "pad p2c")):
                fail(f"{shift_sdf} gives the scan_en pad no delay, as an SDF written with scan_en held constant does")
        print(f"Test-mode SDF files in {sdf_dir}")
        ordered = compare_corners(sdf_dir, corners, "_shift", {**COMPARED_ARCS, **SCAN_ENABLE_ARCS}) and ordered
        lengths = scan_chain_lengths(options.scan_report, options.netlist)
        print(f"  scan chains of {', '.join(map(str, lengths))} flops from {options.scan_report}")
    if not ordered:
        print("  a faster corner is not faster on every arc above")

    # Runs are kept apart by the folder of their SDF files, so that a damaged
    # copy does not overwrite the results of the hand-off views. The scan
    # cases read the test mode's SDF whole, scan pin and lockup latch checks
    # included.
    label = f"delay_{sdf_dir.resolve().name}{period_label(options.period)}"
    checks = Path(options.checks)
    started = time.monotonic()
    inputs = {}
    for corner in corners:
        work = checks / f"{label}_{corner}"
        work.mkdir(parents=True, exist_ok=True)
        inputs[corner] = {}
        notes = []
        if functional:
            sdf = sdf_dir / f"adak_dle_{corner}.sdf"
            inputs[corner]["func"] = [work / f"adak_dle_{corner}_func.sdf", work / "bist_clocks.sdf"]
            dropped = write_functional_sdf(sdf, inputs[corner]["func"][0])
            macros = write_bist_clock_sdf(sdf, inputs[corner]["func"][1])
            notes.append(f"{dropped} scan pin and lockup latch checks left out of the functional copy")
        if scan:
            sdf = sdf_dir / f"adak_dle_{corner}_shift.sdf"
            inputs[corner]["scan"] = [sdf.resolve(), work / "bist_clocks_shift.sdf"]
            macros = write_bist_clock_sdf(sdf, inputs[corner]["scan"][1])
        notes.append(f"BIST clock access arcs of {macros} macros added")
        print(f"  {corner}: {', '.join(notes)}")

    outcomes = []
    reference = None
    if "capture" in cases:
        outcomes.append(run_case(label, "zero", "capture", options.netlist, [], options.timeout, lengths,
                                 seed=options.seed, checks=checks))
        if not outcomes[0]["faults"]:
            reference = read_response(outcomes[0]["response"])

    runs = [(corner, case) for corner in corners for case in cases]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_case, label, corner, case, options.netlist,
                               inputs[corner]["scan" if case in SCAN_CASES else "func"], options.timeout,
                               lengths, reference, options.seed, checks, options.period)
                   for corner, case in runs]
        outcomes += [future.result() for future in futures]
    wall = time.monotonic() - started

    for outcome in outcomes:
        print_outcome(outcome)
    print()
    if functional:
        print_table([outcome for outcome in outcomes if outcome["case"] not in SCAN_CASES])
        print()
    if "workload" in cases:
        print_workload_table([outcome for outcome in outcomes if outcome["case"] == "workload"])
        print()
    if "engine_reset" in cases:
        print_engine_reset_table([outcome for outcome in outcomes if outcome["case"] == "engine_reset"])
        print()
    if "disable" in cases:
        print_disable_table([outcome for outcome in outcomes if outcome["case"] == "disable"])
        print()
    if scan:
        print_scan_table([outcome for outcome in outcomes if outcome["case"] in SCAN_CASES])
        print()
    periods = sorted({outcome["period"] for outcome in outcomes if outcome["period"] is not None})
    clock = f"clk_core period {', '.join(f'{period:.3f}' for period in periods) or 'not reported'} ns"
    if functional:
        print(f"  {clock} in the functional cases")
    print(f"  {len(outcomes)} runs, {options.jobs} at a time: wall time {wall:.0f} s")
    print()

    wrong = [f"{outcome['corner']} {outcome['case']}" for outcome in outcomes if outcome["faults"]]
    if wrong or not ordered:
        reasons = ([f"{len(wrong)} of {len(outcomes)} runs wrong ({', '.join(wrong)})"] if wrong else []) + \
                  ([] if ordered else ["corner delays out of order"])
        print(f"FAIL  delay_sim: {'; '.join(reasons)}")
        sys.exit(1)
    print(f"PASS  delay_sim: {', '.join(cases)} at {', '.join(corners)} ({len(outcomes)} runs"
          f"{', ' + clock if functional else ''})")


if __name__ == "__main__":
    main()
