#!/usr/bin/env python3
# =============================================================================
# size_table.py
# Cells and area of the top by unit
# =============================================================================
"""Reads the hierarchical top netlist and the statistics written by
size_top.tcl and prints the cells, flops and area of each unit of the top.
Every instance must belong to exactly one rule of UNITS, and every rule must
match an instance, so that a new or renamed unit stops the script."""

import argparse
import json
import re
import subprocess
import sys

TOP = "cre_top"
PARTITION = "cre_channel"
SRAM = re.compile(r"^RM_IHPSG13_1P_\w+$")
FLOP = re.compile(r"^sg13g2_s?df")
NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"^\s*module\s+" + NAME + r"\s*[(;]")
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\(")

# Unit rules, matched against the instance path in this order. The first
# rule that matches an instance takes its own cells, not those of the
# instances below it, which are matched on their own.
UNITS = [
    ("BIST", [r"u_bist_ctrl", r".*\.u_march"]),
    ("In-flight table", [r"u_scheduler\.u_table(\..*)?"]),
    ("Issue and outcome", [r"u_scheduler", r"u_scheduler\.u_walk(\..*)?",
                           r"u_scheduler\.g_issue\[\d+\]\.u_issue(\..*)?",
                           r"u_scheduler\.u_outcome(\..*)?"]),
    ("Bitmap ports", [r"u_scheduler\.g_bitmap\[\d+\]\.u_port(\..*)?"]),
    ("Crossbar and port FIFOs", [r"u_xbar(\..*)?"]),
    ("Decoder link", [r"u_declink(\..*)?"]),
    ("Re-encoder", [r"u_reencoder(\..*)?"]),
    ("Registers (AXI)", [r"u_axi_regs(\..*)?"]),
    ("Power sequencer", [r"u_pwrseq(\..*)?"]),
    ("Clamps", [r"g_partition\[\d+\]\.u_(input|output|idle)_clamp"]),
    ("Rest", [r"", r"u_(core|cfg)_reset_sync",
              r"g_partition\[\d+\]\.u_clock_gate", r"g_partition\[\d+\]\.u_owed_words"]),
]

# Order of the table
SHOWN = ["In-flight table", "Issue and outcome", "Crossbar and port FIFOs", "Decoder link",
         "Re-encoder", "Registers (AXI)", "Bitmap ports", "Power sequencer", "Clamps", "BIST",
         "Rest"]

# Parts shown again below their unit
PARTS = [
    ("Re-encoder", "rotate-and-accumulate units", r"u_reencoder\.g_row\[\d+\]\.u_unit(\..*)?"),
    ("Crossbar and port FIFOs", "program port FIFOs",
     r"u_xbar\.g_channel\[\d+\]\.u_channel\.u_program_port(\..*)?"),
    ("Registers (AXI)", "completion log and page pointers",
     r"u_axi_regs\.(u_completion_log|u_page_alloc)(\..*)?"),
]


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_instances(path, modules):
    """Instances of design modules in each module of the netlist."""
    children = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = plain(match.group(1))
                children[current] = []
                continue
            if line.lstrip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current and match and plain(match.group(1)) in modules:
                children[current].append((plain(match.group(1)), plain(match.group(2))))
    if TOP not in children:
        raise Failure(f"{path} has no module {TOP}")
    return children


def read_sram_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            area = re.compile(r"\barea\s*:\s*([\d.]+)").search(text, match.end())
            if SRAM.match(match.group(1)) and area:
                areas[match.group(1)] = float(area.group(1))
    return areas


def own_cells(stat, sram_areas, modules, below):
    """Leaf cells of one module, without the instances of design modules.
    The area in the statistics includes the modules below, so theirs is
    subtracted."""
    cells = flops = srams = partitions = 0
    sram_area = 0.0
    for cell, count in stat["num_cells_by_type"].items():
        cell = plain(cell)
        if cell in modules:
            continue
        if cell == PARTITION:
            partitions += count
        elif SRAM.match(cell):
            if cell not in sram_areas:
                raise Failure(f"no Liberty area for {cell}")
            srams += count
            sram_area += count * sram_areas[cell]
        else:
            cells += count
            if FLOP.match(cell):
                flops += count
    return {"cells": cells, "flops": flops, "area": stat["area"] - below - sram_area,
            "srams": srams, "sram_area": sram_area, "partitions": partitions}


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
def unit_of(path):
    for unit, rules in UNITS:
        for rule in rules:
            if re.fullmatch(rule, path):
                return unit, rule
    return None, None


def add(total, part):
    for key, value in part.items():
        total[key] = total.get(key, 0) + value


def tabulate(args):
    with open(args.stat) as handle:
        stats = {plain(name): value for name, value in json.load(handle)["modules"].items()}
    modules = set(stats)
    children = read_instances(args.netlist, modules)
    sram_areas = read_sram_areas(args.liberty)

    units = {unit: {} for unit, _ in UNITS}
    parts = {name: {} for _, name, _ in PARTS}
    used = set()
    unplaced = []
    stack = [(TOP, "")]
    while stack:
        module, path = stack.pop()
        if module not in stats:
            raise Failure(f"no statistics for module {module}")
        unit, rule = unit_of(path)
        if unit is None:
            unplaced.append(f"{path} ({module})")
        else:
            used.add(rule)
            below = sum(stats[child]["area"] for child, _ in children.get(module, []))
            cells = own_cells(stats[module], sram_areas, modules, below)
            add(units[unit], cells)
            for parent, name, pattern in PARTS:
                if parent == unit and re.fullmatch(pattern, path):
                    add(parts[name], cells)
        for child, instance in children.get(module, []):
            stack.append((child, f"{path}.{instance}" if path else instance))

    if unplaced:
        raise Failure("instances in no unit: " + ", ".join(sorted(unplaced)))
    unused = [rule for _, rules in UNITS for rule in rules if rule not in used]
    if unused:
        raise Failure("unit rules that match no instance: " + ", ".join(repr(rule) for rule in unused))
    for name, part in parts.items():
        if not part:
            raise Failure(f"no instance found for the {name}")
    return units, parts


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def source():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return f"{commit} with changes in rtl/" if changed else commit


def print_table(units, parts):
    total = {}
    for unit in units.values():
        add(total, unit)
    if sorted(SHOWN) != sorted(units):
        raise Failure("the table order does not list every unit once")
    rows = []
    for name in SHOWN:
        unit = units[name]
        rows.append((name, unit))
        for parent, part_name, _ in PARTS:
            if parent == name:
                rows.append(("  of which " + part_name, parts[part_name]))
    width = max(len(label) for label, _ in rows)
    rule = "=" * width + "  " + "  ".join(["=" * 9] * 4)

    def line(label, values):
        return (f"{label:{width}}  {values['cells']:9,}  {values['flops']:9,}  "
                f"{values['area']:9,.0f}  {values['srams']:9}")

    print(rule)
    print(f"{'Unit':{width}}  {'Cells':>9}  {'Flops':>9}  {'Area um2':>9}  {'SRAMs':>9}")
    print(rule)
    for label, values in rows:
        print(line(label, values))
    print(rule)
    print(line("Top", total))
    print(rule)
    print()
    print(f"SRAM macros {total['srams']}, {total['sram_area']:,.0f} um2")
    print(f"partition instances {total['partitions']} (black boxes, not counted)")
    print(f"synthesis count with SRAMs and partition instances "
          f"{total['cells'] + total['srams'] + total['partitions']:,}")
    print(f"source {source()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="hierarchical top netlist")
    parser.add_argument("--stat", required=True, help="yosys stat -json of the same run")
    parser.add_argument("--liberty", nargs="+", required=True, help="SRAM Liberty files")
    args = parser.parse_args()
    try:
        units, parts = tabulate(args)
        print_table(units, parts)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"size_table: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
