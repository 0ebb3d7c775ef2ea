#!/usr/bin/env python3
"""Writes LVT and SLVT cell modules for gate-level simulation as wrappers of the kit's RVT models."""

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^module\s+([A-Za-z0-9_]+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)
VARIANT = re.compile(r"^(.+_ASAP7_75t)_(L|SL)$")


def kit_modules(files):
    modules = {}
    for path in files:
        for match in MODULE.finditer(path.read_text()):
            name, port_list, body = match.groups()
            ports = [port.strip() for port in port_list.split(",") if port.strip()]
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = kind
            modules[name] = [(port, directions.get(port)) for port in ports]
    return modules


def used_cells(netlists):
    cells = set()
    for path in netlists:
        cells.update(match.group(1) for match in INSTANCE.finditer(path.read_text()))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    kit_files = sorted(arguments.kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        sys.exit(f"cell_aliases: no RVT models in {arguments.kit}")
    for path in arguments.netlists:
        if not path.is_file():
            sys.exit(f"cell_aliases: no netlist {path}")
    modules = kit_modules(kit_files)

    lines = ["`timescale 1ns/10ps", ""]
    missing = []
    count = 0
    for cell in sorted(used_cells(arguments.netlists)):
        variant = VARIANT.match(cell)
        if variant is None:
            continue
        base = f"{variant.group(1)}_R"
        ports = modules.get(base)
        if ports is None or any(kind is None for _, kind in ports):
            missing.append(cell)
            continue
        names = ", ".join(port for port, _ in ports)
        lines.append(f"module {cell} ({names});")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
        count += 1
    if missing:
        sys.exit("cell_aliases: no RVT model for " + ", ".join(missing))

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"cell_aliases: {count} LVT and SLVT cells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
