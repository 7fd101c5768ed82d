#!/usr/bin/env python3
# ============================================================================
# prove.py  Equivalence of a mutant with its unit, from reset
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
    "$aldffe", "$dffsr", "$dffsre", "$ff", "$anyinit", "$dlatch", "$adlatch",
    "$dlatchsr",
}


def log(text):
    print(text, flush=True)


# ----------------------------------------------------------------------------
# Scratch copy with the change
# ----------------------------------------------------------------------------

def make_scratch(number, mutant, work):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)

    target = rtl / Path(mutant["file"]).name
    lines = target.read_text().splitlines(keepends=True)
    index = mutant["line"] - 1
    if lines[index].count(mutant["before"]) != 1:
        sys.exit(f"mutant {number}: line {mutant['line']} of {mutant['file']} does not hold "
                 f"'{mutant['before']}' exactly once")
    lines[index] = lines[index].replace(mutant["before"], mutant["after"])
    target.write_text("".join(lines))

    subprocess.run(["diff", "-u", str(ROOT / mutant["file"]), str(target)],
                   stdout=open(work / "change.diff", "w"))
    return rtl


# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

def read_design(unit, files, parameters, name):
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    options = "-j 1 --ignore-assertions --allow-use-before-declare"
    return [
        f"read_slang {options} --top {unit} {overrides} {' '.join(files)}",
        f"hierarchy -top {unit}",
        "proc",
        "flatten",
        f"rename {unit} {name}",
    ]


def write_miter(mutant, scratch, work):
    unit = mutant["unit"]
    parameters = mutant.get("parameters", {})
    models = [str(HERE / model) for model in mutant.get("models", [])]
    original = [str(ROOT / source) for source in mutant["sources"]] + models
    mutated = [str(scratch / Path(source).name) for source in mutant["sources"]] + models

    script = read_design(unit, original, parameters, "gold")
    script += ["design -stash original"]
    script += read_design(unit, mutated, parameters, "gate")
    script += [
        "design -copy-from original -as gold gold",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "memory -nomap -nordff",
        "memory_map -rom-only",
        "opt_clean",
    ]

    # With one start state, a register of the mutant whose inputs match the
    # original's always holds the same value, so the two are merged. Without
    # this the solver has to prove each pair of multipliers equal again.
    if mutant.get("same_start", True):
        script += ["opt_merge -share_all", "opt_clean", "opt_merge -share_all"]
    script += ["opt_clean", "write_json miter.json", "write_rtlil miter.il"]
    if mutant.get("engine", "word") == "word":
        script += ["async2sync", "dffunmap", "write_smt2 -wires miter.smt2"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")

    with open(work / "yosys.log", "w") as output:
        status = subprocess.run(["yosys", "-q", "-l", "yosys.log.full", "miter.ys"],
                                cwd=work, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"yosys failed, see {work / 'yosys.log.full'}")


# ----------------------------------------------------------------------------
# Start constraints
# ----------------------------------------------------------------------------

def flop_wires(module):
    """Names of the wires that hold register outputs, with their widths."""
    owners = {}
    for name, net in module["netnames"].items():
        public = 0 if "$" in name else 1
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                best = owners.get(bit)
                if best is None or public > best[2]:
                    owners[bit] = (name, index, public)

    wires = {}
    for cell in module["cells"].values():
        if cell["type"] not in FLOP_TYPES:
            continue
        for bit in cell["connections"]["Q"]:
            name, index, _ = owners[bit]
            wires.setdefault(name, set()).add(index)
    widths = {name: len(module["netnames"][name]["bits"]) for name in wires}
    return wires, widths


def write_constraints(mutant, work):
    design = json.loads((work / "miter.json").read_text())
    module = design["modules"]["miter"]
    lines = ["initial"]

    reset = mutant.get("reset")
    if reset:
        lines.append(f"assume (not [in_{reset}])")

    # Both copies power up in one state, chosen freely, unless the mutant asks
    # for two independent states, which is the stronger claim.
    pairs = 0
    if mutant.get("same_start", True):
        wires, widths = flop_wires(module)
        for name, bits in sorted(wires.items()):
            if not name.startswith("gold."):
                continue
            other = "gate." + name[len("gold."):]
            if other not in wires:
                continue
            if wires[other] != bits:
                sys.exit(f"register {name} differs in width from {other}")
            if len(bits) == widths[name]:
                lines.append(f"assume (= [{name}] [{other}])")
            else:
                for index in sorted(bits):
                    lines.append(f"assume (= ((_ extract {index} {index}) [{name}]) "
                                 f"((_ extract {index} {index}) [{other}]))")
            pairs += 1

        for cell in module["cells"].values():
            if cell["type"] != "$mem_v2":
                continue
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            if memory.startswith("gold.") and set(cell["parameters"]["INIT"]) <= {"x"}:
                lines.append(f"assume (= [{memory}] [gate.{memory[len('gold.'):]}])")
                pairs += 1

    # Helper invariants are asserted in every step, so induction proves them
    # along with the outputs and may assume them in the steps before.
    invariants = mutant.get("invariants", [])
    if invariants:
        lines.append("always")
        lines += [f"assert {invariant}" for invariant in invariants]

    (work / "miter.smtc").write_text("\n".join(lines) + "\n")
    return pairs


# ----------------------------------------------------------------------------
# Solver runs
# ----------------------------------------------------------------------------

def run_solver(work, mode, depth, budget):
    command = ["yosys-smtbmc", "-s", "yices", "--presat", "--noprogress", "-t", str(depth),
               "--smtc", "miter.smtc", "--dump-vcd", f"{mode}.vcd"]
    if mode == "induction":
        command.insert(1, "-i")
    command.append("miter.smt2")

    start = time.monotonic()
    with open(work / f"{mode}.log", "w") as output:
        try:
            status = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=budget).returncode
        except subprocess.TimeoutExpired:
            status = None
    spent = time.monotonic() - start
    if status is None:
        return "timeout", spent
    text = (work / f"{mode}.log").read_text()
    if "Status: PASSED" in text:
        return "passed", spent
    if "Status: FAILED" in text:
        return "failed", spent
    sys.exit(f"the solver stopped without a verdict (exit {status}), see {work / (mode + '.log')}")


# ----------------------------------------------------------------------------
# Bit-level engine
# ----------------------------------------------------------------------------

# The word-level solver stalls on two copies of one multiplier that it has to
# prove equal, while the bit-level engine hashes them into one. It needs a
# defined start, so every register and memory word of both copies starts at
# zero and the first cycle is under reset.

def write_aiger(mutant, work):
    ports = json.loads((work / "miter.json").read_text())["modules"]["miter"]["ports"]
    reset = mutant.get("reset")
    constants = mutant.get("constants", {})
    reset_ticks = mutant.get("reset_ticks", 1)

    declarations = []
    connections = []
    for name, port in ports.items():
        width = len(port["bits"])
        bus = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "output":
            declarations.append(f"  output logic {bus}{name}")
            value = name
        elif name[len("in_"):] in constants:
            value = f"{width}'d{constants[name[len('in_'):]]}"
        else:
            declarations.append(f"  input  logic {bus}{name}")
            value = f"{name} & started" if reset and name == f"in_{reset}" else name
        connections.append(f"    .{name} ({value})")

    # The reset input is held low for the first ticks of the global clock.
    (work / "proof_top.sv").write_text("\n".join([
        "module proof_top (",
        ",\n".join(declarations),
        ");",
        "  logic [7:0] ticks = 8'd0;",
        "  logic       started;",
        f"  assign started = ticks == 8'd{reset_ticks};",
        "  always @($global_clock) begin",
        "    if (!started) begin",
        "      ticks <= ticks + 8'd1;",
        "    end",
        "  end",
        "  miter u_miter (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        "",
    ]))

    # Each clock of a unit with several is an input that the engine toggles,
    # so a clock edge takes two steps. Other units run on one global clock.
    if mutant.get("clocks", "one") == "several":
        clocking = ["clk2fflogic"]
    else:
        clocking = ["async2sync", "formalff -clk2ff", "dffunmap"]

    script = [
        "read_rtlil miter.il",
        "read_verilog -formal -sv proof_top.sv",
        "hierarchy -top proof_top",
        "proc",
        "flatten",
        "memory_map",
        "opt_clean",
    ]
    script += clocking
    script += [
        "setundef -undriven -anyseq",
        "setundef -init -zero",
        "setundef -zero",
        "opt_clean",
    ]
    if mutant.get("trace", True):
        script += ["write_smt2 -wires proof.smt2"]
    script += [
        "techmap",
        "opt -fast",
        "setundef -zero",
        "aigmap",
        "opt_clean",
        "write_aiger -zinit -map proof.aim proof.aig",
    ]
    (work / "aiger.ys").write_text("\n".join(script) + "\n")
    with open(work / "aiger.log", "w") as output:
        status = subprocess.run(["yosys", "-q", "aiger.ys"], cwd=work, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"yosys failed, see {work / 'aiger.log'}")


def run_abc(work, mode, commands, budget):
    start = time.monotonic()
    with open(work / f"{mode}.log", "w") as output:
        try:
            subprocess.run(["yosys-abc", "-c", "; ".join(commands)], cwd=work, stdout=output,
                           stderr=subprocess.STDOUT, timeout=budget)
            timed_out = False
        except subprocess.TimeoutExpired:
            timed_out = True
    return (work / f"{mode}.log").read_text(), timed_out, time.monotonic() - start


def trace_from_witness(work):
    # The witness is replayed on the same netlist to get a waveform.
    if not (work / "proof.smt2").exists():
        return
    with open(work / "trace.log", "w") as output:
        subprocess.run(["yosys-smtbmc", "-s", "yices", "--noprogress", "--aig-noheader", "--aig",
                        "proof.aim:cex.aiw", "--dump-vcd", "trace.vcd", "proof.smt2"],
                       cwd=work, stdout=output, stderr=subprocess.STDOUT)


def prove_bit_level(mutant, work, budget):
    write_aiger(mutant, work)
    depth = mutant["depth"]
    remaining = budget

    # A unit too large to finish its base case leaves the rest of the budget
    # to pdr.
    base_budget = remaining * mutant.get("base_share", 1.0)
    text, timed_out, spent = run_abc(work, "base", [
        "read_aiger proof.aig", "strash", f"bmc3 -F {depth} -T {int(base_budget)}",
        "write_cex -a cex.aiw"], base_budget + 60)
    remaining -= spent
    found = re.search(r"was asserted in frame (\d+)", text)
    if found:
        trace_from_witness(work)
        log(f"  COUNTEREXAMPLE  outputs differ in frame {found.group(1)} after {spent:.0f} s, "
            f"trace {work / 'trace.vcd'}")
        return 1
    # On its time limit bmc3 still reports the frames it finished.
    finished = re.search(r"No output asserted in (\d+) frames", text)
    frames = int(finished.group(1)) if finished else 0
    if timed_out or frames < depth:
        log(f"  no difference in the first {frames} of {depth} frames "
            f"after {spent / 60:.1f} minutes")
        if "base_share" not in mutant:
            return 2
    else:
        log(f"  base case holds to depth {depth} ({spent:.0f} s)")

    text, timed_out, spent = run_abc(work, "pdr", [
        "read_aiger proof.aig", "strash", f"pdr -T {int(remaining)}", "write_cex -a cex.aiw"],
        remaining)
    if "Property proved" in text:
        log(f"  PROVED  pdr ({spent:.0f} s)")
        return 0
    found = re.search(r"was asserted in frame (\d+)", text)
    if found:
        trace_from_witness(work)
        log(f"  COUNTEREXAMPLE  outputs differ in frame {found.group(1)} after {spent:.0f} s, "
            f"trace {work / 'trace.vcd'}")
        return 1
    log(f"  UNDECIDED  pdr without a result after {(budget - remaining + spent) / 60:.1f} minutes")
    return 2


def prove(number, mutant, out, budget):
    work = out / str(number)
    work.mkdir(parents=True, exist_ok=True)
    log(f"mutant {number}: {mutant['unit']}, {mutant['file']} line {mutant['line']}")

    scratch = make_scratch(number, mutant, work)
    write_miter(mutant, scratch, work)
    if mutant.get("engine", "word") == "bit":
        return prove_bit_level(mutant, work, budget)

    pairs = write_constraints(mutant, work)
    log(f"  miter built, {pairs} registers and memories start equal")

    depth = mutant["depth"]
    remaining = budget

    # Base case first, since a counterexample ends the proof.
    status, spent = run_solver(work, "base", depth, remaining)
    remaining -= spent
    if status == "timeout":
        log(f"  UNDECIDED  no base case to depth {depth} within {budget / 60:.0f} minutes")
        return 2
    if status == "failed":
        step = re.findall(r"Checking assertions in step (\d+)", (work / "base.log").read_text())
        log(f"  COUNTEREXAMPLE  outputs differ at step {step[-1] if step else '?'} "
            f"after {spent:.0f} s, trace {work / 'base.vcd'}")
        return 1
    log(f"  base case holds to depth {depth} ({spent:.0f} s)")

    status, spent = run_solver(work, "induction", depth, remaining)
    if status == "timeout":
        log(f"  UNDECIDED  induction at depth {depth} unfinished after {budget / 60:.0f} minutes")
        return 2
    if status == "failed":
        log(f"  UNDECIDED  induction fails at depth {depth} ({spent:.0f} s), "
            f"trace {work / 'induction.vcd'}")
        return 2
    log(f"  PROVED  k-induction at depth {depth} ({spent:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", nargs="+")
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--minutes", type=float, default=45)
    options = parser.parse_args()

    table = tomllib.loads((HERE / "mutants.toml").read_text())
    out = Path(options.out).resolve()

    # Each entry states what it must give: "equal" for a proof, "differ" for a
    # counterexample. An undecided proof meets neither.
    expected = {"equal": 0, "differ": 1}
    for number in options.mutants:
        if number not in table:
            sys.exit(f"mutant {number} is not listed in mutants.toml")
        if table[number].get("expect") not in expected:
            sys.exit(f"mutant {number}: expect must be \"equal\" or \"differ\"")

    results = {}
    for number in options.mutants:
        results[number] = prove(number, table[number], out, options.minutes * 60)

    words = {0: "proved equal", 1: "counterexample", 2: "undecided"}
    log("")
    misses = 0
    for number, status in results.items():
        expect = table[number]["expect"]
        met = status == expected[expect]
        misses += not met
        log(f"mutant {number:>8}  {words[status]:<15} expected {expect:<6} {'met' if met else 'MISSED'}")
    log(f"{len(results) - misses} of {len(results)} as expected")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
