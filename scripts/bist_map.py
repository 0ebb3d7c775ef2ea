#!/usr/bin/env python3
"""Memory BIST map: the MBIST_STATUS bit of every macro, and the TAP sequence that runs BIST."""

import argparse
import os
import re
import sys
import textwrap
import time

from routed_netlist import CELL_LEFS, MACRO_LEFS, NetlistError, read_lef, read_module

PARTITION, TOP = "eq_partition", "rewa_eq"
RTL_FILES = {
    "engine": "rtl/partition/mbist_engine.sv",
    "partition": "rtl/partition/eq_partition.sv",
    "top": "rtl/top/rewa_eq.sv",
    "reset": "rtl/top/reset_control.sv",
    "control": "rtl/top/mbist_control.sv",
    "tap": "rtl/top/tap_controller.sv",
}
HOST = "tb/tap_host.sv"
GATE_BENCH = "checks/mbist_gate/mbist_gate_tb.sv"


class MapError(Exception):
    pass


# RTL reading

def source(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise MapError(f"can't read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\s+", " ", text)


def require(text, statement, path, why):
    if re.sub(r"\s+", " ", statement) not in text:
        raise MapError(f"{path} has no '{statement}', so {why}")


def number(expression, names=None):
    """Value of a constant expression of integers, + - * / and the names given."""
    expression = expression.strip()
    for name, value in (names or {}).items():
        expression = re.sub(rf"\b{name}\b", str(value), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise MapError(f"can't evaluate '{expression}'")
    return int(eval(expression, {"__builtins__": {}}))


def literal_value(text):
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip())
    if not match:
        raise MapError(f"can't read the literal {text}")
    return int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])


def local_parameters(text):
    values = {}
    for name, expression in re.findall(r"localparam int (\w+) = ([^;]+);", text):
        try:
            values[name] = number(expression, values)
        except MapError:
            pass
    return values


def declared_width(text, name):
    match = re.search(rf"logic \[([^\]:]+):([^\]]+)\] {re.escape(name)}\b", text)
    if not match:
        raise MapError(f"no width declared for {name}")
    names = local_parameters(text)
    return number(match.group(1), names) - number(match.group(2), names) + 1


def connections(body):
    """Port connections of one instance, by port name."""
    result = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return result
        name = re.match(r"\.(\w+) ?\(", body[start:])
        if not name:
            position = start + 1
            continue
        depth = 0
        index = start + name.end() - 1
        for index in range(index, len(body)):
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            if depth == 0:
                break
        result[name.group(1)] = body[start + name.end():index].strip()
        position = index + 1


def instances(text, module):
    found = {}
    for match in re.finditer(rf"\b{module} (?:#\((?:[^()]|\([^()]*\))*\) )?(\w+) \(", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                break
        found[match.group(1)] = (match.start(), connections(text[match.end():index]))
    return found


def generate_loops(text):
    """Each generate loop with its variable, count, label and body."""
    loops = []
    for match in re.finditer(r"for \(genvar (\w+) = 0; \1 < (\d+); \1\+\+\) begin : (\w+)", text):
        depth = 1
        for token in re.finditer(r"\b(begin|end)\b", text[match.end():]):
            depth += 1 if token.group(1) == "begin" else -1
            if depth == 0:
                loops.append((match.group(1), int(match.group(2)), match.group(3), match.start(),
                              match.end() + token.start(), text[match.end():match.end() + token.start()]))
                break
    return loops


def concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def wrappers(folder):
    """Macro wrappers: module, macro master, its instance and the width of its read data."""
    found = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sv"):
            continue
        text = source(os.path.join(folder, name))
        module = re.search(r"\bmodule (\w+)", text)
        macro = re.search(r"\b(fakeram\w*) (\w+) \(", text)
        if module and macro:
            read = connections(text[macro.end():]).get("rd_out")
            if read is None:
                raise MapError(f"{name}: the macro's rd_out is not connected")
            width = declared_width(text, read)
            found[module.group(1)] = {"macro": macro.group(1), "instance": macro.group(2),
                                      "read": read, "width": width}
    return found


def store_macros(path, wrapper_modules):
    """Macros of one store unit and where each one's read data sits in bist_read_data."""
    text = source(path)
    loops = generate_loops(text)
    macros = []
    for wrapper, info in wrapper_modules.items():
        for name, (start, ports) in instances(text, wrapper).items():
            loop = next((l for l in loops if l[3] < start < l[4]), None)
            variable, count, label, _, _, body = loop if loop else (None, 1, None, 0, 0, text)
            read = ports.get("read_data")
            if read is None:
                raise MapError(f"{path}: {name} has no read_data connection")
            target = read
            if not read.startswith("bist_read_data"):
                assign = re.search(rf"assign (bist_read_data(?: ?\[[^\]]+\])?) = {re.escape(read)};", body)
                if not assign:
                    raise MapError(f"{path}: {name}'s read data does not reach bist_read_data")
                target = assign.group(1)
            part = re.fullmatch(r"bist_read_data(?: ?\[(.+) \+: (\d+)\])?", target)
            if not part:
                raise MapError(f"{path}: can't read the slice {target}")
            if part.group(2) and int(part.group(2)) != info["width"]:
                raise MapError(f"{path}: {name} fills {part.group(2)} bits of {info['width']}")
            for index in range(count):
                offset = number(part.group(1), {variable: index}) if part.group(1) else 0
                prefix = f"{label}[{index}]." if loop else ""
                macros.append({"path": f"{prefix}{name}.{info['instance']}", "master": info["macro"],
                               "offset": offset, "width": info["width"]})
    if not macros:
        raise MapError(f"{path} holds no macro wrapper")
    return macros


def partition_bits(folder):
    """Fail bit of each macro path in the partition, from the engine and its inputs."""
    paths = {"engine": os.path.join(folder, RTL_FILES["engine"]),
             "partition": os.path.join(folder, RTL_FILES["partition"])}
    engine = source(paths["engine"])
    partition = source(paths["partition"])
    parameters = local_parameters(engine)
    require(engine, "fail <= fail | macro_mismatch;", paths["engine"], "fail bits are not the macros' mismatches")
    fail_width = declared_width(engine, "fail")

    engines = instances(partition, "mbist_engine")
    if len(engines) != 1:
        raise MapError(f"{paths['partition']} holds {len(engines)} BIST engines, not one")
    engine_ports = next(iter(engines.values()))[1]
    if engine_ports.get("fail") != "bist_fail":
        raise MapError(f"{paths['partition']}: the engine's fail is not the port bist_fail")

    wrapper_modules = wrappers(os.path.join(folder, "rtl/partition"))
    bits = {}
    for port in ("channel_read_data", "store_read_data"):
        compare = re.search(rf"(\w+)_group_mismatch\[m\]\[g\] <= \w+ && \|\({port}\[(\w+)\*m \+ (\w+)\*g \+: \3\]",
                            engine)
        if not compare:
            raise MapError(f"{paths['engine']}: no group compare on {port}")
        group, width_name = compare.group(1), compare.group(2)
        slot = re.search(rf"macro_mismatch\[(?:(\w+) \+ )?m\] <= \|{group}_group_mismatch\[m\];", engine)
        if not slot:
            raise MapError(f"{paths['engine']}: no macro mismatch from {group}_group_mismatch")
        width = parameters[width_name]
        first_bit = parameters[slot.group(1)] if slot.group(1) else 0

        # The engine input is a concatenation of store outputs, highest first
        signals = concatenation(engine_ports.get(port, ""))
        offset = 0
        for signal in reversed(signals):
            signal_width = declared_width(partition, signal)
            unit = [(name, module, ports) for module in ("channel_store", "vector_store", "inverse_store")
                    for name, (_, ports) in instances(partition, module).items()
                    if ports.get("bist_read_data") == signal]
            if len(unit) != 1:
                raise MapError(f"{paths['partition']}: {signal} comes from {len(unit)} store units")
            name, module, _ = unit[0]
            for macro in store_macros(os.path.join(folder, f"rtl/partition/{module}.sv"), wrapper_modules):
                position = offset + macro["offset"]
                if macro["width"] != width or position % width:
                    raise MapError(f"{name}.{macro['path']} is not one whole slice of {port}")
                bit = first_bit + position // width
                if bit >= fail_width or bit in bits.values():
                    raise MapError(f"{name}.{macro['path']} would take fail bit {bit}")
                bits[f"{name}.{macro['path']}"] = {"bit": bit, "master": macro["master"],
                                                   "unit": module.replace("_", " ")}
            offset += signal_width
    return bits, fail_width


def status_bits(folder, fail_width):
    """MBIST_STATUS bit of each partition's fail bits and done bit, and the TAP's instructions."""
    paths = {key: os.path.join(folder, path) for key, path in RTL_FILES.items()}
    top = source(paths["top"])
    reset = source(paths["reset"])
    control = source(paths["control"])
    tap = source(paths["tap"])

    # Partition copies and the slice of partition_bist_fail that each drives
    copies = {}
    for name, (_, ports) in instances(top, PARTITION).items():
        fail = re.fullmatch(r"partition_bist_fail\[(\d+):(\d+)\]", ports.get("bist_fail", ""))
        done = re.fullmatch(r"partition_bist_done\[(\d+)\]", ports.get("bist_done", ""))
        if not fail or not done or int(fail.group(1)) - int(fail.group(2)) + 1 != fail_width:
            raise MapError(f"{paths['top']}: {name} drives no {fail_width}-bit slice of partition_bist_fail")
        copies[name] = {"fail_low": int(fail.group(2)), "done": int(done.group(1))}

    # Straight paths from the partitions to MBIST_STATUS
    why = "the partitions' result bits may not reach MBIST_STATUS in order"
    for statement in ("fail_stage <= partition_bist_fail;", "bist_fail <= fail_stage;",
                      "done_stage <= partition_bist_done;", "bist_done <= done_stage;"):
        require(reset, statement, paths["reset"], why)
    resets = instances(top, "reset_control")
    controls = instances(top, "mbist_control")
    taps = instances(top, "tap_controller")
    if len(resets) != 1 or len(controls) != 1 or len(taps) != 1:
        raise MapError(f"{paths['top']}: not one reset control, BIST control and TAP controller")
    reset_ports = next(iter(resets.values()))[1]
    control_ports = next(iter(controls.values()))[1]
    tap_ports = next(iter(taps.values()))[1]
    expected = [(reset_ports, "partition_bist_fail", "partition_bist_fail"), (reset_ports, "bist_fail", "bist_fail"),
                (reset_ports, "partition_bist_done", "partition_bist_done"), (reset_ports, "bist_done", "bist_done"),
                (control_ports, "bist_fail", "bist_fail"), (control_ports, "bist_done", "bist_done")]
    for ports, port, net in expected:
        if ports.get(port) != net:
            raise MapError(f"{paths['top']}: {port} is connected to {ports.get(port)}, not {net}, so {why}")
    if control_ports.get("mbist_status") != tap_ports.get("mbist_status"):
        raise MapError(f"{paths['top']}: the BIST control's status does not reach the TAP")
    require(control, "fail_tck[MACROS*p +: MACROS] <= bist_fail[MACROS*p +: MACROS];", paths["control"], why)
    require(control, ".data_in (bist_done[p]), .data_out (done_tck[p])", paths["control"], why)
    status = re.search(r"assign mbist_status = \{(\w+), (\w+) & \w+\};", control)
    if not status or status.group(2) != "fail_tck" or status.group(1) != "result_valid":
        raise MapError(f"{paths['control']}: MBIST_STATUS is not {{result_valid, fail_tck & mask}}")
    fail_bits = declared_width(control, "fail_tck")
    status_width = declared_width(control, "mbist_status")

    # Instructions and data register lengths
    instructions = {name: literal_value(value) for name, value in
                    re.findall(r"localparam logic \[\d+:0\] INSTRUCTION_(\w+) = ([^;]+);", tap)}
    capture_ir = re.search(r"localparam logic \[\d+:0\] IR_CAPTURE = ([^;]+);", tap)
    tap_parameters = local_parameters(tap)
    lengths = {}
    for name in instructions:
        branch = re.search(rf"INSTRUCTION_{name}: begin (.*?) end", tap)
        last = re.search(r"dr_last = ([^;]+);", branch.group(1)) if branch else None
        if not last:
            raise MapError(f"{paths['tap']}: no data register length for {name}")
        value = last.group(1)
        cast = re.fullmatch(r"\d+'\((.+)\)", value)
        lengths[name] = (number(cast.group(1), tap_parameters) if cast else literal_value(value)) + 1
    require(tap, "INSTRUCTION_MBIST_STATUS: begin dr_capture = mbist_status;", paths["tap"],
            "MBIST_STATUS may not capture the BIST status")
    require(tap, "mbist_start <= dr_shift[0];", paths["tap"], "MBIST_CTRL may not set the start level")
    require(tap, "tdo <= dr_shift[0];", paths["tap"], "the data registers may not shift out first bit first")
    if lengths.get("MBIST_STATUS") != status_width:
        raise MapError(f"{paths['tap']}: MBIST_STATUS shifts {lengths.get('MBIST_STATUS')} bits, "
                       f"the status has {status_width}")
    tap_info = {"instructions": instructions, "lengths": lengths,
                "ir_width": declared_width(tap, "instruction"),
                "capture_ir": literal_value(capture_ir.group(1)) if capture_ir else None,
                "status_width": status_width}

    for name, copy in copies.items():
        copy["done_bit"] = fail_bits + copy["done"]
    return copies, tap_info, fail_bits


def check_bench(folder, tap_info):
    """The gate-level BIST check must drive the TAP with the same codes and status length."""
    host = source(os.path.join(folder, HOST))
    bench = source(os.path.join(folder, GATE_BENCH))
    for name in ("MBIST_CTRL", "MBIST_STATUS"):
        code = re.search(rf"localparam logic \[\d+:0\] {name} = ([^;]+);", host)
        if not code or literal_value(code.group(1)) != tap_info["instructions"][name]:
            raise MapError(f"{HOST}: {name} differs from the TAP's code")
    parameters = local_parameters(bench)
    if parameters.get("STATUS_BITS") != tap_info["status_width"]:
        raise MapError(f"{GATE_BENCH}: reads {parameters.get('STATUS_BITS')} status bits, "
                       f"the TAP shifts {tap_info['status_width']}")
    position = 0
    for step in ("set_start(1'b0); set_start(1'b1);", "read_status(status);", "set_start(1'b0);"):
        position = bench.find(step, position)
        if position < 0:
            raise MapError(f"{GATE_BENCH}: no longer starts BIST with MBIST_CTRL 0 then 1 and polls MBIST_STATUS")


# Netlists

def netlist_macros(build, cells):
    partition = read_module(os.path.join(build, PARTITION, "final.v"), PARTITION)
    top = read_module(os.path.join(build, TOP, "final.v"), TOP, {PARTITION: partition})
    macro_masters = {name for name, cell in cells.items() if cell.kind == "BLOCK"}
    found = {}
    for level, module in ((PARTITION, partition), (TOP, top)):
        unknown = {master for master, _ in module.instances.values()
                   if master not in cells and master != PARTITION}
        if unknown:
            raise MapError(f"{level} netlist holds {', '.join(sorted(unknown))}, which is no cell or macro")
        found[level] = {name: master for name, (master, _) in module.instances.items()
                        if master in macro_masters}
    copies = sorted(name for name, (master, _) in top.instances.items() if master == PARTITION)
    return found, copies


# Output

def paragraph(text):
    return textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False)


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    widths[-1] = len(header[-1])
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def literal(text):
    return f"``{text}``"


def scan_cycles(bits):
    """TCK cycles of one scan from Run-Test/Idle back to it."""
    return 3 + bits + 2


def summary(run, rows, copies, tap_info, fail_bits):
    codes = tap_info["instructions"]
    lengths = tap_info["lengths"]
    ir_width = tap_info["ir_width"]
    status_width = tap_info["status_width"]
    ir_cycles = 1 + scan_cycles(ir_width)
    write_cycles = ir_cycles + scan_cycles(lengths["MBIST_CTRL"])
    read_cycles = ir_cycles + scan_cycles(status_width)
    passing = ((1 << status_width) - 1) ^ ((1 << fail_bits) - 1)
    digits = (status_width + 3) // 4

    def ir(name):
        return f"0x{codes[name]:X}"

    lines = [
        f".. Generated by scripts/bist_map.py (make maps) from the RTL and the routed netlists of run {run}, "
        "and compared with this copy by make check-maps.",
        "",
        "=======================",
        "Rewa-EQ memory BIST map",
        "=======================",
        "",
        f"Every partition's BIST engine tests its {len(rows) // len(copies)} macros with March C-, and the "
        f"{len(copies)} partitions start together from one TAP instruction, so all {len(rows)} macros run at "
        f"once. Each macro has one sticky fail bit in the {status_width}-bit MBIST_STATUS register, and each "
        f"partition one done bit above the fail bits. The bits below follow the RTL from the engine's "
        "mismatch flags through the store units' read data and the top's result pipeline to the TAP, and "
        f"the macros are those of the routed netlists of run {run}. Instance paths name the partition copy "
        "in the top's netlist, then the macro in the partition's netlist.",
        "",
        "Macros",
        "======",
        "",
        f"Macro m of partition p has fail bit {len(rows) // len(copies)}p+m. A fail bit counts only once "
        "its partition's done bit is set.",
        "",
    ]
    table = [[row["bit"], row["partition"], row["macro"], row["unit"], literal(row["instance"]), row["master"]]
             for row in rows]
    lines += [simple_table(["Fail bit", "Partition", "Macro", "Unit", "Instance", "Kind"], table), ""]
    lines += ["Done bits", "=========", ""]
    table = [[copy["done_bit"], copy["index"], literal(name)] for name, copy in
             sorted(copies.items(), key=lambda item: item[1]["done_bit"])]
    lines += [simple_table(["Done bit", "Partition", "Instance"], table), ""]

    lines += [
        "TAP sequence",
        "============",
        "",
        f"The sequence starts BIST on all macros and reads the result, as the gate-level BIST check "
        f"does. The instruction register has {ir_width} bits and every scan runs from Run-Test/Idle "
        f"back to it, shifting the least significant bit first. An instruction load takes {ir_cycles} "
        f"TCK cycles with the walk to Shift-IR, a start level {write_cycles} with its instruction, and a "
        f"status read {read_cycles}, which is {read_cycles * 40 / 1000:.2f} us at the 40 ns TCK period. "
        f"Every instruction load shifts out the capture value "
        f"{tap_info['capture_ir']:0{ir_width}b}.",
        "",
    ]
    steps = [
        ["1", "none", "none", "none",
         "Hold ``trst_n`` low, release it with ``tms`` high and clock one TCK with ``tms`` low. "
         "The TAP is in Run-Test/Idle with IDCODE selected."],
        ["2", f"MBIST_CTRL, {ir('MBIST_CTRL')}", str(lengths["MBIST_CTRL"]), "0",
         "The start level must be seen low before a rising start counts."],
        ["3", f"MBIST_CTRL, {ir('MBIST_CTRL')}", str(lengths["MBIST_CTRL"]), "1",
         "Update-DR raises the start level. BIST runs on all macros and ``ch_ready`` falls."],
        ["4", f"MBIST_STATUS, {ir('MBIST_STATUS')}", str(status_width), "0",
         f"Bits {status_width - 1}:{fail_bits} are the done bits and {fail_bits - 1}:0 the fail bits. "
         f"Repeat until every done bit is set. A pass reads 0x{passing:0{digits}X}."],
        ["5", f"MBIST_CTRL, {ir('MBIST_CTRL')}", str(lengths["MBIST_CTRL"]), "0",
         "The macros return to the datapath and the tone port waits for ``tone_first``."],
    ]
    lines += [simple_table(["Step", "Instruction", "DR bits", "DR in", "Effect"], steps), ""]
    # Paragraphs are wrapped, tables and headings are kept as they are
    return "\n".join(item if "\n" in item or item.startswith("..") else paragraph(item) for item in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder with one folder per level")
    parser.add_argument("--run", required=True, help="run whose layouts the build folder holds")
    parser.add_argument("--out", default="build/maps")
    parser.add_argument("--macros", type=int, default=72, help="macros the netlists must hold")
    options = parser.parse_args()

    started = time.time()
    folder = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        bits, fail_width = partition_bits(folder)
        copies, tap_info, fail_bits = status_bits(folder, fail_width)
        check_bench(folder, tap_info)
        cells = read_lef(CELL_LEFS + MACRO_LEFS)
        macros, netlist_copies = netlist_macros(options.build, cells)
    except (MapError, NetlistError) as error:
        print(f"bist map: FAIL: {error}")
        return 1

    problems = []
    if sorted(copies) != netlist_copies:
        problems.append(f"partition copies {', '.join(netlist_copies)} in the netlist, "
                        f"{', '.join(sorted(copies))} in the RTL")
    for name, master in sorted(macros[TOP].items()):
        problems.append(f"top macro {name} ({master}) has no fail bit")
    for name, master in sorted(macros[PARTITION].items()):
        if name not in bits:
            problems.append(f"partition macro {name} ({master}) has no fail bit in the RTL")
        elif bits[name]["master"] != master:
            problems.append(f"partition macro {name} is {master} in the netlist and {bits[name]['master']} in the RTL")
    for name in sorted(set(bits) - set(macros[PARTITION])):
        problems.append(f"the RTL's macro {name} is not in the partition netlist")
    total = len(macros[TOP]) + len(macros[PARTITION]) * len(netlist_copies)
    if total != options.macros:
        problems.append(f"the netlists hold {total} macros, not {options.macros}")

    rows = []
    for copy_name in netlist_copies:
        if copy_name not in copies:
            continue
        copy = copies[copy_name]
        copy["index"] = int(re.search(r"(\d+)$", copy_name).group(1))
        for name, item in sorted(bits.items(), key=lambda entry: entry[1]["bit"]):
            if name not in macros[PARTITION]:
                continue
            rows.append({"bit": copy["fail_low"] + item["bit"], "partition": copy["index"], "macro": item["bit"],
                         "unit": item["unit"], "instance": f"{copy_name}/{name}", "master": item["master"],
                         "done_bit": copy["done_bit"]})
    rows.sort(key=lambda row: row["bit"])
    used = [row["bit"] for row in rows]
    if len(set(used)) != len(used) or any(bit >= fail_bits for bit in used):
        problems.append("two macros share a fail bit, or a bit lies outside the fail bits")

    for problem in problems:
        print(problem)
    elapsed = time.time() - started
    if problems:
        print(f"bist map: FAIL: {len(problems)} macros or copies without a bit ({elapsed:.0f} s)")
        return 1

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "bist_map.tsv"), "w") as out:
        out.write(f"# Generated by scripts/bist_map.py from the RTL and the routed netlists of run {options.run}\n")
        out.write("fail_bit\tdone_bit\tpartition\tmacro\tunit\tinstance\tkind\n")
        for row in rows:
            out.write(f"{row['bit']}\t{row['done_bit']}\t{row['partition']}\t{row['macro']}\t{row['unit']}\t"
                      f"{row['instance']}\t{row['master']}\n")
    with open(os.path.join(options.out, "bist_map.rst"), "w") as out:
        out.write(summary(options.run, rows, copies, tap_info, fail_bits) + "\n")
    print(f"bist map: PASS: {len(rows)} macros in {len(netlist_copies)} partitions, each with its own "
          f"fail bit ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
