#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size and SHA-256."""

import argparse
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift", "bist")
NAME = re.compile(r"^(?P<level>.+?)(?:_(?P<variant>slow|typical|fast|func|shift|bist))?"
                  r"\.(?P<kind>gds|lef|lib|v|spef|sdc)$")

# What a whole file of each kind holds near its start or its end; a tool
# that stops half way leaves a file that fails here
HEAD = {"gds": b"\x00\x06\x00\x02", "lib": b"library", "spef": b"*SPEF", "sdc": b"create_clock"}
TAIL = {"lef": b"END LIBRARY", "v": b"endmodule"}

KINDS = {"gds": "GDS", "lef": "LEF abstract", "lib": "Liberty", "v": "routed netlist",
         "spef": "SPEF", "sdc": "SDC"}

METHODS = {
    "lef": "write_abstract_lef -bloat_occupied_layers from the routed database. The "
           "partition's has its pin layer opened again over each pin for the top's router. "
           "The top's has its M9 supply straps, from the routed DEF, as pins of their nets and "
           "no M9 obstruction.",
    "lib": "write_timing_model on the routed database with the flow's extraction, one corner "
           "in a session of its own, from the layout's constraints without input drivers "
           "(LEVEL_views.sdc).",
    "v": "write_verilog in the flow's final stage, without physical-only cells.",
    "spef": "extract_parasitics with the platform's rules, one session for each corner that "
            "the flow times ({corners}). The rules hold one model, so the corners carry the "
            "same parasitics.",
    "sdc": "Each mode's constraints as read on the routed database with both corners' "
           "parasitics, written out by write_sdc, so the files that they source are resolved. "
           "Port delays name the register pin nearest the clock tree's mean arrival in this "
           "layout.",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def fault_of(path, kind):
    """Why a view can't be handed off, or None."""
    if not path.is_file():
        return "missing"
    size = path.stat().st_size
    if size == 0:
        return "empty"
    with open(path, "rb") as handle:
        head = handle.read(1 << 16)
        handle.seek(max(0, size - 4096))
        tail = handle.read()
    if kind in HEAD and HEAD[kind] not in head:
        return f"has no {HEAD[kind]!r} near its start"
    if kind in TAIL and TAIL[kind] not in tail:
        return f"has no closing {TAIL[kind].decode()}"
    return None


def describe(path, match):
    entry = {"level": match["level"], "kind": KINDS[match["kind"]]}
    variant = match["variant"]
    if variant in CORNERS:
        entry["corner"] = f"{variant} ({CORNERS[variant]})"
    elif variant in MODES:
        entry["mode"] = variant
    if match["kind"] == "lib":
        with open(path) as handle:
            head = handle.read(4096)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
        if voltage and temperature:
            entry["corner"] += f", {float(voltage[1]):g} V, {float(temperature[1]):g} C"
    return entry


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--expect", nargs="+", required=True, help="names of the views")
    parser.add_argument("--run", required=True, help="the run that made the layouts")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=ODB",
                        help="routed database of a level")
    parser.add_argument("--gds-report", type=pathlib.Path)
    args = parser.parse_args()

    # An old manifest goes first, so that a folder that fails here has none.
    # Every view is checked before any hashing.
    for name in ("manifest.json", "manifest.txt"):
        (args.folder / name).unlink(missing_ok=True)
    faults = []
    for name in args.expect:
        match = NAME.match(name)
        if not match:
            faults.append(f"{name}: not a view name that the manifest knows")
            continue
        fault = fault_of(args.folder / name, match["kind"])
        if fault:
            faults.append(f"{name}: {fault}")
    layouts = {}
    for item in args.layout:
        level, _, path = item.partition("=")
        if not pathlib.Path(path).is_file():
            faults.append(f"layout {path} of {level}: missing")
        layouts[level] = path
    gds = None
    if args.gds_report:
        try:
            gds = json.loads(args.gds_report.read_text())
        except (OSError, ValueError) as error:
            faults.append(f"GDS report {args.gds_report}: {error}")
    if faults:
        for fault in faults:
            print(f"handoff_manifest: {fault}", file=sys.stderr)
        sys.exit(f"handoff_manifest: {len(faults)} fault(s) in {args.folder}, no manifest written")

    files = []
    for name in args.expect:
        path = args.folder / name
        entry = {"file": name, "bytes": path.stat().st_size, "sha256": sha256(path)}
        entry.update(describe(path, NAME.match(name)))
        files.append(entry)
    logs = []
    for path in sorted((args.folder / "logs").rglob("*")) if (args.folder / "logs").is_dir() else []:
        if path.is_file():
            logs.append({"file": str(path.relative_to(args.folder)), "bytes": path.stat().st_size,
                         "sha256": sha256(path)})
    known = set(args.expect) | {"manifest.json", "manifest.txt"}
    others = []
    for path in sorted(args.folder.iterdir()):
        if path.is_file() and path.name not in known:
            others.append({"file": path.name, "bytes": path.stat().st_size, "sha256": sha256(path)})

    status = git("status", "--porcelain")
    corners = []
    for entry in files:
        if entry["kind"] == "SPEF" and entry["corner"] not in corners:
            corners.append(entry["corner"])
    methods = {KINDS[kind]: text.format(corners=" and ".join(corners)) for kind, text in METHODS.items()}
    if gds:
        macros = ", ".join(f"{name} ({item['placements']} placements, {item['layout']})"
                           for name, item in gds["macros"].items())
        methods["GDS"] = (f"{gds['top']}: {gds['written']}. Its {gds['block']} cell was "
                          f"{gds['block_in_top']}. SRAM cells: {macros}.")
        repeated = gds.get("cells_with_repeated_shapes", {})
        if repeated.get("top"):
            methods["GDS"] += (f" {repeated['top']} cells below {gds['block']} hold some shapes "
                               f"twice in the top's GDS, against {repeated.get('partition', 0)} in "
                               f"the partition's own (repeats in the kit's cells); the compare "
                               f"drops repeats first.")
    manifest = {
        "levels": sorted({entry["level"] for entry in files}),
        "run": args.run,
        "commit": git("rev-parse", "HEAD").strip(),
        "tree": "dirty" if status.strip() else "clean",
        "written_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S"),
        "layouts": {level: {"odb": path, "sha256": sha256(path)} for level, path in layouts.items()},
        "methods": methods,
        "files": files,
        "logs": logs,
        "other_files": others,
    }
    if gds:
        manifest["gds_check"] = gds
    (args.folder / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")

    # Readable copy
    lines = [f"Hand-off of run {args.run}, commit {manifest['commit']} "
             f"({manifest['tree']} tree), written {manifest['written_utc']} UTC", ""]
    for level, item in manifest["layouts"].items():
        lines.append(f"Layout {level}: {item['odb']} (SHA-256 {item['sha256']})")
    lines.append("")
    width = max(len(entry["file"]) for entry in files + logs + others)
    lines.append(f"{'File':<{width}}  {'Bytes':>12}  {'SHA-256':<64}  View")
    for entry in files:
        what = ", ".join(str(entry[key]) for key in ("level", "kind", "corner", "mode") if key in entry)
        lines.append(f"{entry['file']:<{width}}  {entry['bytes']:>12,}  {entry['sha256']}  {what}")
    for entry in logs:
        lines.append(f"{entry['file']:<{width}}  {entry['bytes']:>12,}  {entry['sha256']}  sign-off log")
    for entry in others:
        lines.append(f"{entry['file']:<{width}}  {entry['bytes']:>12,}  {entry['sha256']}  not a view")
    if not logs:
        lines.append("No sign-off logs under logs/.")
    lines.append("")
    for kind, text in methods.items():
        lines.append(f"{kind[0].upper()}{kind[1:]}: {text}")
    (args.folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} views, {len(logs)} logs in {args.folder}")


if __name__ == "__main__":
    main()
