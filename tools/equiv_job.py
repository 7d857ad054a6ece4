#!/usr/bin/env python3
"""Candidate netlist and job file of an eqcheck run."""

import argparse
import re
from pathlib import Path


def module_header(text, top):
    match = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"no module {top} in the netlist")
    return match


def remove_ports(text, top, ports):
    header = module_header(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        raise SystemExit(f"ports not in the netlist: {', '.join(sorted(missing))}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The removed outputs stay as nets, so their drivers are kept.
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.M)
        text, count = pattern.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            raise SystemExit(f"no single output declaration of {port}")
    return text


def invert_output(text, port, cell):
    # A planted fault: the port is driven through an inverter.
    inner = port + "_planted"
    text, count = re.subn(r"\(\s*" + re.escape(port) + r"\s*\)", "(" + inner + ")", text)
    text, assigns = re.subn(r"assign\s+" + re.escape(port) + r"\s*=", "assign " + inner + " =", text)
    if count + assigns == 0:
        raise SystemExit(f"nothing drives {port} in the netlist")
    # The net is declared ahead of its first use.
    header_end = text.index(";", text.index("module")) + 1
    text = text[:header_end] + f"\n  wire {inner};" + text[header_end:]
    end = text.rfind("endmodule")
    return text[:end] + f"  {cell} planted_fault (.A({inner}), .Y({port}));\n" + text[end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, arguments):
    name = Path(path).stem
    constants = ", ".join(f"{signal}: {value}" for signal, value in
                          (item.split("=") for item in arguments.constant))
    golden = arguments.golden or arguments.reference
    lines = [
        "input_paths:",
        f"  - {quoted([golden, arguments.reference + '.boxes'])}",
        f"  - {quoted([arguments.candidate, arguments.reference + '.boxes'])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        # x in the reference comes from mux defaults and indexes out of range alone
        "golden_x: dont_care",
        # coarse cells read the RTL reference's word-level cells, which a netlist lacks
        f"coarse_cells: {'false' if arguments.golden else 'true'}",
        f"clock: {quoted(arguments.clock)}",
        # Several asynchronous clocks: pulses and crossings are left to the crossing check.
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        f"report_json: {name}.json",
        f"log_file: {name}.log",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--folder", required=True, help="folder that eqcheck runs in")
    parser.add_argument("--reference", required=True, help="reference, relative to the folder")
    parser.add_argument("--golden", help="a netlist, relative to the folder, compared in place of the reference")
    parser.add_argument("--candidate", required=True, help="candidate to write, relative to the folder")
    parser.add_argument("--job", required=True, help="job file to write, relative to the folder")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--invert-output", help="plant a fault on this output")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    text = Path(arguments.netlist).read_text()
    if arguments.remove_port:
        text = remove_ports(text, arguments.top, arguments.remove_port)
    if arguments.invert_output:
        text = invert_output(text, arguments.invert_output, arguments.inverter)
    candidate = folder / arguments.candidate
    candidate.parent.mkdir(parents=True, exist_ok=True)
    candidate.write_text(text)
    write_job(folder / arguments.job, arguments)


if __name__ == "__main__":
    main()
