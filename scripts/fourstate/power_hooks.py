#!/usr/bin/env python3
# =============================================================================
# power_hooks.py
# Power-domain hooks and X probes for the four-state bench
# =============================================================================
"""Reads the top and partition netlists and the standard-cell models, and
writes the include file of the four-state testbench with the list of the
state elements that it checks."""

import argparse
import re
import sys

TOP = "cre_top"
PARTITION = "cre_channel"
SRAM = re.compile(r"^RM_IHPSG13_1P_(\d+)x(\d+)_")
SRAM_CORE = "i_SRAM_1P_behavioral_bm_bist"
CLAMP = re.compile(r"^cre_clamp\b")
CLAMP_INSTANCE = re.compile(r"^g_partition\[(\d+)\]\.(u_\w+_clamp)$")
CLAMP_CELL = re.compile(r"^g_partition\[(\d+)\]\.(u_\w+_clamp)/")
ISOLATE_NETS = ("isolate_n", "idle_isolate_n")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "specify",
}
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\(")
MODULE = re.compile(r"^\s*module\s+" + NAME + r"\s*[(;]")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?" + NAME + r"\s*;")


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = plain(match.group(1))
                modules[current] = {"instances": [], "ports": []}
                continue
            if current is None:
                continue
            if line.lstrip().startswith("endmodule"):
                current = None
                continue
            match = PORT.match(line)
            if match:
                width = 1
                if match.group(2):
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1
                modules[current]["ports"].append((match.group(1), plain(match.group(5)), width))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current]["instances"].append((plain(match.group(1)), plain(match.group(2))))
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


def walk(modules, name, path, found):
    for cell, instance in modules[name]["instances"]:
        here = path + [instance]
        if cell == PARTITION:
            found["partitions"].append(here)
        elif cell in modules:
            if CLAMP.match(cell):
                found["clamps"].append(here)
            walk(modules, cell, here, found)
        else:
            found["cells"].append((cell, here))


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# Each sequential cell holds one UDP, whose output is the state and whose
# notifier input, on any change, sets that state unknown. A reset or set that
# is held overrides the notifier, as it does in silicon at power-up.
def read_cells(path):
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"^\s*(ihp_(?:dff|latch)\w*)\s*\(([^)]*)\)", line)
            if match and current:
                pins = [pin.strip() for pin in match.group(2).split(",")]
                cells[current] = {"state": pins[0], "notifier": pins[1]}
    if not cells:
        raise Failure(f"{path} holds no sequential cell")
    return cells


def reference(path, leaf=None):
    parts = []
    for segment in path:
        parts.append(segment if IDENTIFIER.fullmatch(segment) else "\\" + segment + " ")
    text = "dut." + ".".join(parts)
    return text + "." + leaf if leaf else text


# -----------------------------------------------------------------------------
# Clamp enables
# -----------------------------------------------------------------------------
def read_outputs(path):
    outputs = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*module\s+(\w+)", line)
            if match:
                current = match.group(1)
                outputs[current] = set()
                continue
            match = re.match(r"^\s*output\s+([\w\s,]+);", line)
            if match and current:
                outputs[current].update(pin.strip() for pin in match.group(1).split(","))
    return outputs


def read_connections(path, module):
    cells = []
    inside = False
    statement = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = MODULE.match(line)
                inside = bool(match) and plain(match.group(1)) == module
                continue
            if line.lstrip().startswith("endmodule"):
                break
            if statement is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                statement = [plain(match.group(1)), plain(match.group(2)), line[match.end():]]
            else:
                statement[2] += line
            if ");" in line:
                cells.append((statement[0], statement[1], dict(PIN.findall(statement[2]))))
                statement = None
    return cells


def net_reference(raw):
    return "dut." + raw + " " if raw.startswith("\\") else "dut." + raw


# A flattened netlist keeps no clamp port, so each clamping gate's enable is
# found by following buffers and inverters back to one of the sequencer's
# isolation outputs.
def trace_to_isolation(net, drivers):
    inverted = False
    for _ in range(64):
        if re.sub(r"\[\d+\]$", "", net) in ISOLATE_NETS:
            return inverted
        cell, pins = drivers.get(net, (None, None))
        if cell is None or not PASS_CELL.match(cell) or "A" not in pins:
            return None
        if cell.startswith("sg13g2_inv"):
            inverted = not inverted
        net = plain(pins["A"])
    return None


def clamp_enables(path, found, outputs):
    enables = []
    for here in found["clamps"]:
        match = CLAMP_INSTANCE.match(".".join(here))
        if match:
            enables.append((int(match.group(1)), match.group(2), reference(here, "enable"), False))
    if enables:
        return enables

    cells = read_connections(path, TOP)
    drivers = {}
    for cell, _, pins in cells:
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[plain(net)] = (cell, pins)
    seen = set()
    for cell, name, pins in cells:
        match = CLAMP_CELL.match(name)
        if not match or PASS_CELL.match(cell):
            continue
        number = int(match.group(1))
        traced = False
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            inverted = trace_to_isolation(plain(net), drivers)
            if inverted is None:
                continue
            traced = True
            if (number, match.group(2), net) not in seen:
                seen.add((number, match.group(2), net))
                enables.append((number, match.group(2), net_reference(net), inverted))
        if not traced:
            raise Failure(f"clamp cell {name} ({cell}) has no input driven from {' or '.join(ISOLATE_NETS)}")
    return enables


# -----------------------------------------------------------------------------
# Include file
# -----------------------------------------------------------------------------
def write_hooks(args):
    top_modules = read_netlist(args.top)
    channel_modules = read_netlist(args.partition)
    cells = read_cells(args.cells)
    if TOP not in top_modules:
        raise Failure(f"{args.top} has no module {TOP}")
    if PARTITION not in channel_modules:
        raise Failure(f"{args.partition} has no module {PARTITION}")
    if PARTITION in top_modules:
        raise Failure(f"{args.top} defines {PARTITION}, which must be a black box there")

    top = {"partitions": [], "cells": [], "clamps": []}
    walk(top_modules, TOP, [], top)
    inner = {"partitions": [], "cells": [], "clamps": []}
    walk(channel_modules, PARTITION, [], inner)
    if len(top["partitions"]) != 4:
        raise Failure(f"{args.top} has {len(top['partitions'])} {PARTITION} instances, not 4")

    aon = [(cell, path) for cell, path in top["cells"] if cell in cells]
    aon_srams = [path for cell, path in top["cells"] if SRAM.match(cell)]
    unknown = sorted({cell for cell, _ in top["cells"] + inner["cells"]
                      if not cell.startswith("sg13g2_") and not SRAM.match(cell)})
    if unknown:
        raise Failure("cells without a model: " + " ".join(unknown))
    inner_state = [(cell, path) for cell, path in inner["cells"] if cell in cells]
    inner_srams = [(cell, path) for cell, path in inner["cells"] if SRAM.match(cell)]
    outputs = [(name, width) for direction, name, width in channel_modules[PARTITION]["ports"]
               if direction == "output"]
    top_outputs = [(name, width) for direction, name, width in top_modules[TOP]["ports"]
                   if direction == "output"]
    if not aon or not inner_state or not outputs or not top_outputs:
        raise Failure("a netlist gave an empty list of state elements or ports")

    output_bits = sum(width for _, width in top_outputs)
    lines = [
        "// " + "=" * 77,
        "// cre_gate_hooks.svh",
        "// Generated by scripts/fourstate/power_hooks.py, do not edit",
        "// " + "=" * 77,
        f"// top       {args.top}",
        f"// partition {args.partition}",
        "",
        f"localparam int AON_STATE   = {len(aon)};",
        f"localparam int AON_SRAMS   = {len(aon_srams)};",
        f"localparam int OUTPUT_BITS = {output_bits};",
        f"localparam int PARTITION_STATE = {len(inner_state)};",
        f"localparam int PARTITION_SRAMS = {len(inner_srams)};",
        "",
        "logic [AON_STATE-1:0]   aon_state;",
        "logic [OUTPUT_BITS-1:0] top_outputs;",
        "string aon_name [AON_STATE];",
        "string output_name [OUTPUT_BITS];",
        "",
    ]

    # Always-on state and top outputs
    for index, (cell, path) in enumerate(aon):
        lines.append(f"assign aon_state[{index}] = {reference(path, cells[cell]['state'])};")
    bit = 0
    for name, width in top_outputs:
        for position in range(width):
            select = f"[{position}]" if width > 1 else ""
            lines.append(f"assign top_outputs[{bit}] = dut.{name}{select};")
            bit += 1
    lines.append("")
    lines.append("initial begin")
    for index, (cell, path) in enumerate(aon):
        lines.append(f'  aon_name[{index}] = "{".".join(path)} ({cell})";')
    bit = 0
    for name, width in top_outputs:
        for position in range(width):
            select = f"[{position}]" if width > 1 else ""
            lines.append(f'  output_name[{bit}] = "{name}{select}";')
            bit += 1
    lines.append("end")
    lines.append("")

    # Partition state, for the count of unknown elements at a power-up
    lines.append(f"logic [{len(inner_state)}-1:0] partition_state [4];")
    for number, part in enumerate(top["partitions"]):
        for index, (cell, path) in enumerate(inner_state):
            lines.append(f"assign partition_state[{number}][{index}] = "
                         f"{reference(part + path, cells[cell]['state'])};")
    lines.append("")

    # Partition supply
    lines.append("task automatic partition_state_unknown(input bit phase);")
    for part in top["partitions"]:
        for cell, path in inner_state:
            lines.append(f"  {reference(part + path, cells[cell]['notifier'])} = phase;")
        for cell, path in inner_srams:
            depth = int(SRAM.match(cell).group(1))
            core = reference(part + path + [SRAM_CORE])
            lines.append(f"  for (int row = 0; row < {depth}; row++) {core}.memory[row] = 'x;")
            lines.append(f"  {core}.dr_r = 'x;")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic partition_outputs_unknown();")
    for part in top["partitions"]:
        for name, _ in outputs:
            lines.append(f"  force {reference(part, name)} = 'x;")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic partition_outputs_release();")
    for part in top["partitions"]:
        for name, _ in outputs:
            lines.append(f"  release {reference(part, name)};")
    lines.append("endtask")
    lines.append("")

    # Partition inputs, which must all be low while the rail is off
    inputs = [(name, width) for direction, name, width in channel_modules[PARTITION]["ports"]
              if direction == "input"]
    input_bits = sum(width for _, width in inputs)
    lines.append(f"localparam int PARTITION_INPUT_BITS = {input_bits};")
    lines.append("logic [PARTITION_INPUT_BITS-1:0] partition_inputs [4];")
    lines.append("string partition_input_name [PARTITION_INPUT_BITS];")
    for number, part in enumerate(top["partitions"]):
        bit = 0
        for name, width in inputs:
            for position in range(width):
                select = f"[{position}]" if width > 1 else ""
                lines.append(f"assign partition_inputs[{number}][{bit}] = {reference(part, name)}{select};")
                bit += 1
    lines.append("initial begin")
    bit = 0
    for name, width in inputs:
        for position in range(width):
            select = f"[{position}]" if width > 1 else ""
            lines.append(f'  partition_input_name[{bit}] = "{name}{select}";')
            bit += 1
    lines.append("end")
    lines.append("")

    # Clamp enables, partition clocks and resets for the order check
    ports = {name for _, name, _ in channel_modules[PARTITION]["ports"]}
    if not {"clk_core", "rst_core_n"} <= ports:
        raise Failure(f"{PARTITION} has no clk_core or rst_core_n port")
    enables = clamp_enables(args.top, top, read_outputs(args.cells))
    clamps = {number: sorted({name for part, name, _, _ in enables if part == number})
              for number in range(4)}
    if not clamps[0] or any(clamps[number] != clamps[0] for number in range(4)):
        raise Failure(f"clamp enables not found alike for every partition: {clamps}")
    lines.append(f"localparam int CLAMP_ENABLES = {len(enables)};")
    lines.append("logic [CLAMP_ENABLES-1:0] clamp_enable;")
    lines.append("int    clamp_partition [CLAMP_ENABLES];")
    lines.append("string clamp_name [CLAMP_ENABLES];")
    lines.append("logic [3:0] partition_clock;")
    lines.append("logic [3:0] partition_reset_n;")
    for index, (number, _, signal, inverted) in enumerate(enables):
        lines.append(f"assign clamp_enable[{index}] = {'~' if inverted else ''}{signal};")
    for part in top["partitions"]:
        number = int(re.search(r"\[(\d+)\]", ".".join(part)).group(1))
        lines.append(f"assign partition_clock[{number}] = {reference(part, 'clk_core')};")
        lines.append(f"assign partition_reset_n[{number}] = {reference(part, 'rst_core_n')};")
    lines.append("initial begin")
    for index, (number, name, _, _) in enumerate(enables):
        lines.append(f"  clamp_partition[{index}] = {number};")
        lines.append(f'  clamp_name[{index}] = "g_partition[{number}].{name}";')
    lines.append("end")
    lines.append("")
    lines.append('`include "clamp_order.svh"')
    lines.append("")

    lines.append("task automatic print_hook_counts();")
    lines.append(f'  $display("NOTE partitions {" ".join(".".join(p) for p in top["partitions"])}");')
    lines.append('  $display("NOTE always-on state elements %0d, always-on SRAMs %0d, top output bits %0d",'
                 " AON_STATE, AON_SRAMS, OUTPUT_BITS);")
    lines.append('  $display("NOTE state elements per partition %0d, SRAMs per partition %0d",'
                 " PARTITION_STATE, PARTITION_SRAMS);")
    lines.append('  $display("NOTE clamp enables checked %0d", CLAMP_ENABLES);')
    lines.append("endtask")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.list, "w") as handle:
        handle.write(f"# always-on state elements of {args.top}, one a line: cell and path\n")
        for cell, path in aon:
            handle.write(f"{cell:20} {'.'.join(path)}\n")
    print(f"power_hooks: {len(aon)} always-on state elements, {output_bits} top output bits, "
          f"{len(top['partitions'])} partitions of {len(inner_state)} state elements and "
          f"{len(inner_srams)} SRAMs, {len(enables)} clamp enables")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top netlist, partitions as black boxes")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--cells", required=True, help="standard-cell Verilog models")
    parser.add_argument("--out", required=True, help="include file to write")
    parser.add_argument("--list", required=True, help="list of the always-on state elements")
    args = parser.parse_args()
    try:
        write_hooks(args)
    except (Failure, OSError) as error:
        print(f"power_hooks: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
