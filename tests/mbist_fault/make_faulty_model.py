#!/usr/bin/env python3
"""Writes a copy of one behavioural SRAM model in which one instance has a stuck-at-1 bit."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macro", required=True, help="module name of the model in rtl/models")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--no-fault", action="store_true", help="copy the model unchanged")
    arguments = parser.parse_args()

    source = ROOT / "rtl" / "models" / f"{arguments.macro}.sv"
    text = source.read_text()
    read = re.search(r"^(\s*)rd_out <= memory\[addr_in\];\n", text, re.MULTILINE)
    if read is None:
        sys.exit(f"{source}: no read statement 'rd_out <= memory[addr_in];' to put the fault on")

    if not arguments.no_fault:
        indent = read.group(1)
        # The instance whose path ends in +fault_instance reads bit +fault_data_bit of word
        # +fault_word as 1, which every march element that expects 0 there sees.
        declarations = (
            "\n"
            "  string fault_instance;\n"
            "  string path;\n"
            "  int fault_word;\n"
            "  int fault_data_bit;\n"
            "  bit faulty;\n"
            "\n"
            "  initial begin\n"
            "    faulty = 1'b0;\n"
            "    path = $sformatf(\"%m\");\n"
            "    if ($value$plusargs(\"fault_instance=%s\", fault_instance)\n"
            "        && $value$plusargs(\"fault_word=%d\", fault_word)\n"
            "        && $value$plusargs(\"fault_data_bit=%d\", fault_data_bit)\n"
            "        && path.len() >= fault_instance.len()\n"
            "        && path.substr(path.len() - fault_instance.len(), path.len() - 1) == fault_instance) begin\n"
            "      faulty = 1'b1;\n"
            "      $display(\"fault: %m reads bit %0d of word %0d as 1\", fault_data_bit, fault_word);\n"
            "    end\n"
            "  end\n"
        )
        stuck = (
            f"{indent}rd_out <= memory[addr_in];\n"
            f"{indent}if (faulty && int'(addr_in) == fault_word) begin\n"
            f"{indent}  rd_out[fault_data_bit] <= 1'b1;\n"
            f"{indent}end\n"
        )
        text = text[:read.start()] + stuck + text[read.end():]
        memory = re.search(r"^\s*logic \[[^\]]+\] memory \[\d+\];\n", text, re.MULTILINE)
        if memory is None:
            sys.exit(f"{source}: no memory declaration to place the fault's settings after")
        text = text[:memory.end()] + declarations + text[memory.end():]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
