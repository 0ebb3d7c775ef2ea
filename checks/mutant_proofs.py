#!/usr/bin/env python3
"""Module-level proofs for survivors of the top's mutant draw"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
RESULTS = ("equal", "differs")


def fail(message):
    print(f"mutant-proofs: {message}")
    sys.exit(1)


def run(command, log, seconds):
    """Run a command, keep its output in log, and return the output; a time-out returns None."""
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=seconds)
    except subprocess.TimeoutExpired as expired:
        out = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(out + f"\n(stopped after {seconds} s)\n")
        return None
    log.write_text(done.stdout)
    if done.returncode != 0:
        return None
    return done.stdout


def mutated_copy(case, folder):
    """Write the mutated source with the module renamed; return its path."""
    text = (ROOT / case["source"]).read_text()
    count = text.count(case["text"])
    if count != 1:
        fail(f"{case['name']}: the text to change is found {count} times in {case['source']}, not once")
    changed = text.replace(case["text"], case["becomes"])
    header = re.compile(rf"^(\s*module\s+){re.escape(case['module'])}\b", re.M)
    changed, renamed = header.subn(rf"\g<1>{case['module']}_mutant", changed, count=1)
    if renamed != 1 or changed == text:
        fail(f"{case['name']}: module {case['module']} not found in {case['source']}")
    path = folder / ("mutant_" + Path(case["source"]).name)
    path.write_text(changed)
    return path


def check_clocking(case, netlist):
    """Every register of the miter on the case's clock, with no latch or asynchronous control."""
    module = json.loads(netlist.read_text())["modules"]["miter"]
    clock_bits = module["ports"].get("in_" + case["clock"], {}).get("bits")
    if not clock_bits or len(clock_bits) != 1:
        fail(f"{case['name']}: the miter has no one-bit clock input in_{case['clock']}")
    registers = 0
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in SYNC_FLOPS:
            if cell["connections"]["CLK"] != clock_bits:
                fail(f"{case['name']}: register {name} is not clocked by {case['clock']}")
            if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                fail(f"{case['name']}: register {name} takes the falling edge")
            registers += int(cell["parameters"]["WIDTH"], 2)
        elif "ff" in kind or "latch" in kind or kind.startswith("$sr") or kind.startswith("$mem"):
            fail(f"{case['name']}: cell {name} of type {kind} is outside what the miter models")
    return registers


def miter(case, folder, seconds):
    mutant = mutated_copy(case, folder)
    sources = " ".join(str(ROOT / f) for f in case["files"]) + f" {mutant}"
    module = case["module"]
    script = folder / "miter.ys"
    script.write_text(f"""read_slang {sources}
proc; memory -nomap; memory_map; opt_clean
miter -equiv -flatten {module} {module}_mutant miter
hierarchy -top miter
flatten; opt_clean
write_json {folder}/miter.json
async2sync; dffunmap
setundef -zero
setundef -zero -init
techmap; opt -fast -keepdc
abc -g AND; dffunmap; aigmap; opt_clean
setundef -zero
write_aiger -zinit {folder}/miter.aig
""")
    if run(["yosys", "-q", "-l", str(folder / "miter.log"), str(script)], folder / "yosys.out", seconds) is None:
        fail(f"{case['name']}: Yosys stopped; see {folder}/miter.log")
    return check_clocking(case, folder / "miter.json")


def prove(case, folder, depth, pdr_seconds):
    aig = folder / "miter.aig"
    first = run(["yosys-abc", "-c", f"read_aiger {aig}; strash; scorr; print_stats"],
                folder / "scorr.log", pdr_seconds)
    if first is None:
        return "undecided", "scorr stopped"
    stats = re.search(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", first)
    if not stats:
        fail(f"{case['name']}: no statistics in {folder}/scorr.log")
    if stats.group(1) == "0":
        out = run(["yosys-abc", "-c", f"read_aiger {aig}; strash; scorr; iprove"],
                  folder / "iprove.log", pdr_seconds)
        if out is not None and re.search(r"^UNSATISFIABLE", out, re.M):
            return "equal", "scorr left no register; the output is never 1"
        if out is not None and re.search(r"^SATISFIABLE", out, re.M):
            return "differs", "scorr left no register; the output can be 1"
        return "undecided", "iprove gave no answer"
    out = run(["yosys-abc", "-c", f"read_aiger {aig}; strash; scorr; ind -F {depth}"],
              folder / "ind.log", pdr_seconds)
    if out is not None and "Networks are equivalent" in out:
        return "equal", f"{stats.group(1)} register bits after scorr, induction to depth {depth}"
    out = run(["yosys-abc", "-c", f"read_aiger {aig}; strash; scorr; pdr -T {pdr_seconds}"],
              folder / "pdr.log", pdr_seconds + 60)
    if out is None:
        return "undecided", "pdr stopped"
    if "Property proved" in out:
        return "equal", f"{stats.group(1)} register bits after scorr, pdr found an invariant"
    frame = re.search(r"was asserted in frame (\d+)", out)
    if frame:
        return "differs", f"outputs differ in cycle {frame.group(1)} from a start of zeros"
    return "undecided", "pdr gave no answer"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", default=str(ROOT / "checks/mutant_proofs.toml"))
    parser.add_argument("--out", default=str(ROOT / "build/checks/mutant_proofs"))
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    parser.add_argument("--expect-all-equal", action="store_true",
                        help="judge every case as a survivor: the refuted cases must then fail the check")
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--pdr-seconds", type=int, default=300)
    parser.add_argument("--yosys-seconds", type=int, default=600)
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    cases = tomllib.loads(Path(args.cases).read_text()).get("case", [])
    if args.only:
        cases = [c for c in cases if c["name"] in args.only]
    if not cases:
        fail("no case to run")

    out = Path(args.out)
    lines, misses = [], 0
    for case in cases:
        if args.expect_all_equal:
            case["expect"] = "equal"
        if case["expect"] not in RESULTS:
            fail(f"{case['name']}: expect must be one of {RESULTS}")
        folder = out / case["name"]
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        registers = miter(case, folder, args.yosys_seconds)
        verdict, how = prove(case, folder, args.depth, args.pdr_seconds)
        ok = verdict == case["expect"]
        misses += not ok
        line = (f"{'pass' if ok else 'FAIL'}  {case['name']:<18} expect {case['expect']:<7} got {verdict:<9} "
                f"({registers} register bits in the miter; {how}): {case['what']}")
        lines.append(line)
        print(line, flush=True)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    if misses:
        fail(f"{misses} of {len(cases)} cases did not end as expected")
    print(f"mutant-proofs: all {len(cases)} cases ended as expected")


if __name__ == "__main__":
    main()
