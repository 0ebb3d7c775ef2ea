#!/usr/bin/env python3
"""Writes the chain table and the design instance of the scan shift testbench from the chain maps and the netlist."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "gate_sim"))
from netlist_ports import module_ports  # noqa: E402

PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")

# Port roles in shift mode, by name
SHIFT_CLOCKS = {"core_clk", "ring_clk"}
HELD_HIGH = {"scan_en", "test_mode", "core_rst_n", "ring_rst_n", "trst_n", "tms"}


def fail(message):
    sys.exit(f"scan shift bench: {message}")


def port_index(name, kind):
    match = PORT_BIT.match(name)
    if match is None or match.group(1) != kind:
        fail(f"'{name}' is no {kind} port bit")
    return int(match.group(2))


def load_map(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"can't read chain map {path}: {error}")


def plain(name):
    return name.replace("\\", "")


def chain_row(chain, scan_out, scan_in, owner):
    length = chain.get("length")
    if not isinstance(length, int) or length < 1:
        fail(f"chain to {scan_out} has no length in the map")
    inverts = length % 2 == 1
    if "inverts" in chain and bool(chain["inverts"]) != inverts:
        fail(f"chain to {scan_out}: the map's polarity disagrees with {length} inverting flops")
    latches = [latch["name"] if isinstance(latch, dict) else str(latch)
               for latch in chain.get("lockup_latches", [])]
    return {
        "scan_in": scan_in,
        "scan_out": scan_out,
        "length": length,
        "inverts": inverts,
        "domains": list(chain.get("domains", [])),
        "name": f"{owner}, {plain(chain.get('first', '?'))} to {plain(chain.get('last', '?'))}"
                + (f", lockup {' '.join(latches)}" if latches else ""),
    }


def partition_chains(partition_map):
    chains = {}
    for chain in partition_map.get("chains", []):
        chains[chain["index"]] = chain
    if not chains:
        fail("the partition's map lists no chains")
    return chains


def chains_of_partition(partition_map):
    rows = []
    for index, chain in sorted(partition_chains(partition_map).items()):
        scan_out = port_index(chain["scan_out"], "scan_out")
        scan_in = port_index(chain["scan_in"], "scan_in")
        rows.append(chain_row(chain, scan_out, scan_in, f"partition chain {index}"))
    return rows


def chains_of_top(top_map, partition_map):
    rows = []
    for chain in top_map.get("chains", []):
        scan_out = port_index(chain["scan_out"], "scan_out")
        scan_in = port_index(chain["scan_in"], "scan_in")
        rows.append(chain_row(chain, scan_out, scan_in, f"top chain {chain['index']}"))

    # A partition chain enters at the top's scan_in bit of the same index as its scan_out bit.
    inner = partition_chains(partition_map)
    instances = {}
    for entry in top_map.get("block_chains", []):
        instance = entry["instance"]
        index = entry["chain"]
        if index not in inner:
            fail(f"{instance} chain {index} is not in the partition's map")
        instances.setdefault(instance, set()).add(index)
        chain = dict(inner[index])
        if "length" in entry and entry["length"] != chain["length"]:
            fail(f"{instance} chain {index}: the top's map gives {entry['length']} flops, the partition's "
                 f"{chain['length']}")
        chain["lockup_latches"] = list(chain.get("lockup_latches", [])) + list(entry.get("lockup_latches", []))
        scan_out = port_index(entry["scan_out"], "scan_out")
        scan_in = port_index(entry["scan_in"], "scan_in") if "scan_in" in entry else scan_out
        rows.append(chain_row(chain, scan_out, scan_in, f"{instance} chain {index}"))
    for instance, indices in sorted(instances.items()):
        if indices != set(inner):
            fail(f"{instance} passes {len(indices)} of the partition's {len(inner)} chains to the top")
    return rows, sorted(instances)


def count_instances(netlist, cell):
    pattern = re.compile(rf"^\s*{re.escape(cell)}\s+\S+\s*\(")
    with open(netlist) as text:
        return sum(1 for line in text if pattern.match(line))


def write_chains(path, rows, width, tck_shifts):
    rows = sorted(rows, key=lambda row: row["scan_out"])
    lines = [
        f"localparam int CHAINS = {len(rows)};",
        f"localparam int SCAN_WIDTH = {width};",
        f"localparam int LONGEST = {max(row['length'] for row in rows)};",
        f"localparam bit TCK_SHIFTS = 1'b{int(tck_shifts)};",
        "localparam int CHAIN_IN [CHAINS] = '{" + ", ".join(str(row["scan_in"]) for row in rows) + "};",
        "localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(str(row["scan_out"]) for row in rows) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(row["length"]) for row in rows) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(f"1'b{int(row['inverts'])}" for row in rows) + "};",
        "",
        "function automatic string chain_name(int chain);",
        "  case (chain)",
    ]
    for index, row in enumerate(rows):
        lines.append(f"    {index}: return \"{row['name']}\";")
    lines += ["    default: return \"unknown\";", "  endcase", "endfunction", ""]
    path.write_text("\n".join(lines))


def write_instance(path, module, ports):
    connections = []
    for direction, name, width in ports:
        if direction == "inout":
            fail(f"{module} has an inout port {name}, which the bench doesn't drive")
        if direction == "output":
            value = "scan_out_bits" if name == "scan_out" else ""
        elif name in SHIFT_CLOCKS:
            value = "shift_clock"
        elif name == "tck":
            value = "tck"
        elif name == "scan_in":
            value = "scan_in_bits"
        elif name in HELD_HIGH:
            value = "1'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
        else:
            value = "1'b0" if width == 1 else f"{{{width}{{1'b0}}}}"
        connections.append(f"    .{name} ({value})")
    path.write_text(f"  {module} dut (\n" + ",\n".join(connections) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--partition-map", required=True)
    parser.add_argument("--top-map")
    parser.add_argument("--netlist", required=True, help="netlist of the level's own module")
    parser.add_argument("--partition-cell", default="eq_partition")
    parser.add_argument("--top-cell", default="rewa_eq")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    partition_map = load_map(arguments.partition_map)
    if arguments.level == "partition":
        module = arguments.partition_cell
        rows = chains_of_partition(partition_map)
    else:
        if arguments.top_map is None:
            fail("--top-map is needed for the top")
        module = arguments.top_cell
        rows, instances = chains_of_top(load_map(arguments.top_map), partition_map)
        copies = count_instances(arguments.netlist, arguments.partition_cell)
        if copies != len(instances):
            fail(f"the netlist holds {copies} {arguments.partition_cell} cells, the map names {len(instances)}")

    try:
        ports = module_ports(arguments.netlist, module)
    except (OSError, ValueError) as error:
        fail(str(error))
    widths = {name: width for _, name, width in ports}
    width = widths.get("scan_out")
    if width is None or widths.get("scan_in") != width:
        fail(f"{module} has no scan_in and scan_out of equal width")

    outs = sorted(row["scan_out"] for row in rows)
    ins = sorted(row["scan_in"] for row in rows)
    if outs != list(range(width)) or ins != list(range(width)):
        fail(f"the maps give {len(rows)} chains, which don't cover the {width} scan ports once each")

    tck_shifts = any(domain.startswith("tck/") for row in rows for domain in row["domains"])
    arguments.output.mkdir(parents=True, exist_ok=True)
    write_chains(arguments.output / "scan_chains.svh", rows, width, tck_shifts)
    write_instance(arguments.output / "scan_dut.svh", module, ports)
    lengths = [row["length"] for row in rows]
    print(f"scan shift bench: {module}, {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"tck {'takes the shift clock' if tck_shifts else 'held low'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
