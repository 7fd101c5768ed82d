# ==============================================================================
# simulation.py  File lists and runs of the check benches
# ==============================================================================

import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS = ROOT / "build" / "checks"

SRAM_MACROS = (
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
)


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------------

def kit_models():
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set, so the kit's cell models cannot be found")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    models = [
        kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        kit / "sg13g2_io/verilog/sg13g2_io.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    models += [kit / f"sg13g2_sram/verilog/{macro}.v" for macro in SRAM_MACROS]
    return models


def rtl_files():
    package = ROOT / "rtl" / "dle_pkg.sv"
    return [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)


def design_files(netlist):
    """The RTL when netlist is None, else that netlist, both with the kit's models."""
    if netlist is None:
        return rtl_files() + kit_models()
    if not Path(netlist).is_file():
        fail(f"netlist {netlist} does not exist")
    return [Path(netlist).resolve()] + kit_models()


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

SCAN_CHAINS = 4


def scan_chain_lengths(report, netlist):
    """Chain lengths from the flow's scan report, which must match the netlist."""
    report = Path(report)
    if not report.is_file():
        fail(f"scan report {report} does not exist")

    lengths = {}
    total = None
    for line in report.read_text().splitlines():
        if match := re.match(r"\s*(\d+)\s+(\d+)\s+(\d+)\s+\S+\s+\S+\s*$", line):
            lengths[int(match.group(1))] = int(match.group(2))
        elif match := re.match(r"\s*Scan flops\s+(\d+)\s*$", line):
            total = int(match.group(1))
        elif not re.match(r"\s*$|\s*chain\s+flops\s|\s*Lockup latches\s|\s*Enable buffers\s", line):
            fail(f"{report}: unparsed line '{line}'")

    if sorted(lengths) != list(range(SCAN_CHAINS)):
        fail(f"{report}: chains {sorted(lengths)}, expected 0 to {SCAN_CHAINS - 1}")
    if total != sum(lengths.values()):
        fail(f"{report}: chain lengths add up to {sum(lengths.values())}, the report's total is {total}")

    # The spare flops are scan flops on the chains too
    scan_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s+", Path(netlist).read_text(), re.MULTILINE))
    if scan_flops != total:
        fail(f"{Path(netlist).name} has {scan_flops} scan flops, the report {total}; they are from different runs")
    return [lengths[chain] for chain in range(SCAN_CHAINS)]


# ------------------------------------------------------------------------------
# Core clock period
# ------------------------------------------------------------------------------

def period_plusargs(period):
    """The plusarg for a run at another core period, none for the bench's own."""
    return () if period is None else (f"period_ns={period}",)


def bench_period(text, prefix, period):
    """The core period that the bench reports, with a fault where it printed none
    or one other than the period asked for."""
    for line in text:
        if match := re.match(rf"\s*{prefix}: clk_core period ([\d.]+) ns", line):
            reported = float(match.group(1))
            if period is not None and abs(reported - period) > 0.0005:
                return reported, f"the bench ran at {reported:.3f} ns, asked for {period:.3f} ns"
            return reported, None
    return None, "the bench printed no clk_core period"


def period_label(period):
    return "" if period is None else f"_{period:g}ns"


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def simulate(name, top, files, defines=(), plusargs=(), netlist=False, timeout=1800, expect=None, prefix=None):
    # A bench that stops early prints no pass line, so the line is required
    # as well as a clean exit.
    command = os.environ.get("SIM_CMD")
    if not command:
        fail("SIM_CMD is not set; run through make, which takes it from tools/tools.mk")
    work = CHECKS / name
    work.mkdir(parents=True, exist_ok=True)

    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        fail(f"{name}: missing source {missing[0]}")
    file_list = work / "files.f"
    lines = [f"+define+{define}" for define in ("FUNCTIONAL",) + tuple(defines)]
    lines += [str(path) for path in files]
    file_list.write_text("\n".join(lines) + "\n")

    arguments = shlex.split(command) + shlex.split(os.environ.get("SIM_OPTIONS", ""))
    if netlist:
        arguments += shlex.split(os.environ.get("SIM_NETLIST_OPTIONS", ""))
    arguments += ["-f", str(file_list), "--top-module", top] + [f"+{arg}" for arg in plusargs]

    log = work / "sim.log"
    print(f"{name}: {' '.join(arguments)}")
    with open(log, "w") as stream:
        process = subprocess.Popen(arguments, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{name}: no result after {timeout} s, see {log}")

    text = log.read_text(errors="replace").splitlines()
    prefix = prefix or top.removesuffix("_tb")
    for line in text:
        if re.match(rf"\s*{prefix}:", line):
            print(f"  {line.strip()}")
    if status != 0:
        fail(f"{name}: simulation exited with {status}, see {log}")
    if expect and not any(re.search(expect, line) for line in text):
        fail(f"{name}: the bench printed no '{expect}', see {log}")
    return text
