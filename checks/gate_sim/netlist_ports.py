"""Port list of a module in a flat gate-level netlist."""

import re

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def module_ports(path, module):
    """Returns [(direction, name, width)] in declaration order."""
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"^module\s+{re.escape(module)}\b", line):
                    inside = True
                continue
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, name, width))
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(", line):
                break
    if not inside:
        raise ValueError(f"{path}: no module {module}")
    return ports
