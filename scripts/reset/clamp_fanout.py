#!/usr/bin/env python3
# =============================================================================
# clamp_fanout.py
# Registers behind the clamps and their reset against the clamp
# =============================================================================
"""Lists every register, SRAM and partition pin that a clamp output reaches
through logic in the func mode, with its clock and reset, and judges whether a
closing clamp can be captured before the register's own reset holds it."""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
    "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}
ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
SYNC_RESET_PINS = ("SRST",)
CLOCK_GATE = "sg13g2_slgcp_1"
BITMAP_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PARTITION = "cre_channel"
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK", "clk_core"}

# A register that captures a closing clamp at the first clk_core edge after
# rst_core_n falls keeps running for at most two more edges: the second stage
# of the reset synchronizer, and one more when its first stage resolves late.
# A value that needs more register stages than this to reach a bitmap SRAM or
# a clk_cfg register meets only registers that are already held in reset.
WINDOW_EDGES = 2

# An input, an output and an idle clamp for each partition
CLAMP_INSTANCES = 12


def fail(message):
    print(f"clamp_fanout: {message}")
    print("CLAMP FANOUT FAIL")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def build_netlist(out, patch):
    root = ROOT
    if patch:
        root = os.path.join(out, "case")
        shutil.rmtree(root, ignore_errors=True)
        os.makedirs(root)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(root, "rtl"))
        with open(patch) as handle:
            result = subprocess.run(["patch", "-s", "-p1", "-d", root], stdin=handle,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply: {result.stdout}{result.stderr}")
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    netlist = os.path.join(out, "cre_top_flat.json")
    log = os.path.join(out, "yosys.log")
    environment = dict(os.environ, CLAMP_ROOT=root, CLAMP_JSON=netlist)
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-c", os.path.join(ROOT, "scripts", "reset",
                                                                   "clamp_netlist.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"yosys failed, see {log}")
    return netlist


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        if "cre_top" not in design["modules"]:
            fail(f"{path} has no module cre_top")
        top = design["modules"]["cre_top"]
        self.cells = {name: cell for name, cell in top["cells"].items()
                      if cell["type"] != "$scopeinfo"}
        self.ports = top["ports"]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_of_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.port_of_bit[bit] = (name, index, port["direction"])
                    if port["direction"] == "input":
                        self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.gated = collections.defaultdict(list)
        for name, cell in self.cells.items():
            clock = self.clock_pin(cell)
            if clock:
                source = self.driver.get(cell["connections"][clock][0])
                if source and source[0] != "port" and self.cells[source[0]]["type"] == CLOCK_GATE:
                    self.gated[source[0]].append(name)

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind in SEQUENTIAL:
            return "register"
        if kind.startswith("cre_clamp"):
            return "clamp"
        if kind == CLOCK_GATE:
            return "clock_gate"
        if kind.startswith("RM_IHPSG13"):
            return "sram"
        if kind == PARTITION:
            return "partition"
        if kind.startswith("$"):
            return "logic"
        return "cell"

    @staticmethod
    def clock_pin(cell):
        for pin in ("CLK", "A_CLK", "clk_core"):
            if pin in cell["connections"]:
                return pin
        return None

    def clock_root(self, name):
        cell = self.cells[name]
        pin = self.clock_pin(cell)
        while pin:
            source = self.driver.get(cell["connections"][pin][0])
            if source is None:
                return "none"
            if source[0] == "port":
                return source[1]
            cell = self.cells[source[0]]
            pin = "CLK" if cell["type"] == CLOCK_GATE else None
        return "logic"

    def register_name(self, name):
        name = name.replace("$flatten\\", "").replace("\\", "")
        name = re.sub(r"(\[\d+(:\d+)?\])+$", "", name)
        return name.replace("$driver$", "")

    # Combinational cone forwards, to the pins that sample it
    def forward(self, bits):
        seen = set()
        pending = list(bits)
        endpoints = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_of_bit and self.port_of_bit[bit][2] == "output":
                endpoints.add(("port", self.port_of_bit[bit][0], ""))
            for name, pin, index in self.loads.get(bit, ()):
                kind = self.kind(name)
                cell = self.cells[name]
                if kind == "logic" or kind == "cell":
                    for out_pin, direction in cell["port_directions"].items():
                        if direction == "output":
                            pending.extend(b for b in cell["connections"][out_pin] if isinstance(b, int))
                elif kind == "clamp":
                    outputs = cell["connections"]["data_out"]
                    if pin == "data_in":
                        pending.append(outputs[index])
                    else:
                        pending.extend(b for b in outputs if isinstance(b, int))
                elif kind == "clock_gate":
                    if pin == "GATE":
                        for gated in self.gated.get(name, ()):
                            endpoints.add((gated, "gated clock", ""))
                elif pin not in CLOCK_PINS:
                    endpoints.add((name, pin, index))
        return endpoints

    # Combinational cone backwards, to registers and input ports
    def backward(self, bits, cells=False):
        seen = set()
        pending = list(bits)
        sources = set()
        while pending:
            bit = pending.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                sources.add(("port", source[1]))
                continue
            name, pin, index = source
            kind = self.kind(name)
            cell = self.cells[name]
            if kind == "logic":
                for in_pin, direction in cell["port_directions"].items():
                    if direction == "input":
                        pending.extend(cell["connections"][in_pin])
            elif kind == "clamp":
                pending.append(cell["connections"]["data_in"][index])
                pending.extend(cell["connections"]["enable"])
            else:
                sources.add((kind, name if cells else self.register_name(name)))
        return sources

    def output_bits(self, name):
        cell = self.cells[name]
        bits = []
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                bits.extend(b for b in cell["connections"][pin] if isinstance(b, int))
        return bits


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
def reset_of(netlist, name):
    cell = netlist.cells[name]
    if netlist.kind(name) == "partition":
        return "async", netlist.backward(cell["connections"]["rst_core_n"])
    for pin in ASYNC_PINS:
        if pin in cell["connections"] and pin != "AD":
            return "async", netlist.backward(cell["connections"][pin])
    for pin in SYNC_RESET_PINS:
        if pin in cell["connections"]:
            return "sync", netlist.backward(cell["connections"][pin])
    return "none", set()


WRITE_PINS = ("A_WEN", "A_DIN", "A_BM", "A_MEN", "A_ADDR")


def is_target(netlist, name, pin=None):
    kind = netlist.kind(name)
    if kind == "sram":
        return netlist.cells[name]["type"] == BITMAP_SRAM and (pin is None or pin in WRITE_PINS)
    if kind == "register":
        return netlist.clock_root(name) == "clk_cfg"
    return False


def target_label(netlist, name):
    if netlist.kind(name) == "sram":
        return netlist.register_name(name).rsplit(".", 2)[0] + " SRAM"
    return netlist.register_name(name)


def stages_to_targets(netlist, start, depth):
    """Register stages from a register to each target within depth, with the
    registers passed on the way and the SRAM pins reached."""
    found = {}
    if is_target(netlist, start):
        found[target_label(netlist, start)] = (0, [], set())
    chains = {start: []}
    frontier = [start]
    for stage in range(1, depth + 1):
        following = []
        for name in frontier:
            for reached, pin, _ in sorted(netlist.forward(netlist.output_bits(name))):
                if reached == "port":
                    continue
                chain = chains[name] + ([netlist.register_name(name)] if name != start else [])
                if is_target(netlist, reached, pin):
                    label = target_label(netlist, reached)
                    entry = found.setdefault(label, (stage, chain, set()))
                    if entry[0] == stage:
                        entry[2].add(pin)
                elif netlist.kind(reached) == "register" and reached not in chains:
                    chains[reached] = chain
                    following.append(reached)
        frontier = following
    return found


def source_label(netlist, bit):
    source = netlist.driver.get(bit)
    if source is None or source[0] == "port":
        return "?"
    cell = netlist.cells[source[0]]
    data_in = cell["connections"]["data_in"][source[2]]
    origin = netlist.driver.get(data_in)
    if origin and origin[0] != "port" and netlist.kind(origin[0]) == "partition":
        return f"partition.{origin[1]}"
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the netlist and the table")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ first (a bad-input case)")
    parser.add_argument("--json", help="flat netlist already written by clamp_netlist.tcl")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.json or build_netlist(args.out, args.patch))

    clamps = [name for name in netlist.cells if netlist.kind(name) == "clamp"]
    if len(clamps) != CLAMP_INSTANCES:
        fail(f"{len(clamps)} clamp instances found, expected {CLAMP_INSTANCES}")

    # Clamp enables. A clamp closes when a register before its enable changes
    # on a clock edge, or when the reset of such a register clears it, which is
    # not a timed path.
    closing = {}
    for name in clamps:
        sources = netlist.backward(netlist.cells[name]["connections"]["enable"], cells=True)
        ports = {label for kind, label in sources if kind == "port"}
        registers = {netlist.register_name(label) for kind, label in sources if kind == "register"}
        cleared = set()
        for kind, label in sources:
            if kind == "register":
                reset_kind, reset_sources = reset_of(netlist, label)
                if reset_kind == "async":
                    cleared |= reset_sources
        ports |= {label for kind, label in cleared if kind == "port"}
        cleared = {label for kind, label in cleared if kind == "register"}
        if not ports and not registers:
            fail(f"no source found for the enable of {netlist.register_name(name)}")
        closing[name] = (ports, registers | cleared, cleared <= registers)

    signatures = collections.defaultdict(list)
    for name, (ports, registers, timed) in closing.items():
        signatures[(tuple(sorted(ports)), tuple(sorted(registers)), timed)].append(name)
    for (ports, registers, timed), names in sorted(signatures.items()):
        instances = sorted({re.sub(r"\[\d+\]", "[*]", netlist.register_name(name)) for name in names})
        print(f"enable of {','.join(instances)} ({len(names)}): ports {','.join(ports) or '-'}, "
              f"registers {','.join(registers) or '-'}, {'clocked' if timed else 'cleared by reset'}")

    # Fan-out of every clamp output bit
    reached = collections.defaultdict(set)
    reached_from = collections.defaultdict(set)
    for name in clamps:
        for bit in netlist.cells[name]["connections"]["data_out"]:
            if not isinstance(bit, int):
                continue
            for endpoint in netlist.forward([bit]):
                key = endpoint[0] if endpoint[0] != "port" else "port " + endpoint[1]
                reached[key].add(source_label(netlist, bit))
                reached_from[key].add(name)
    if not reached:
        fail("the clamp outputs reach nothing")

    rows = []
    failures = 0
    groups = collections.defaultdict(list)
    for name in reached:
        if name.startswith("port "):
            groups[(name, "port")].append(name)
        else:
            groups[(netlist.register_name(name), netlist.kind(name))].append(name)

    for (label, kind), members in sorted(groups.items()):
        sources = sorted(set().union(*(reached[member] for member in members)))
        if kind == "port":
            rows.append((label, "-", "-", "-", ",".join(sources), "output port", "outside the block"))
            continue
        clock = netlist.clock_root(members[0])
        reset_kind, reset_sources = reset_of(netlist, members[0])
        reset_registers = {source for kind_, source in reset_sources if kind_ == "register"}
        reset_ports = {source for kind_, source in reset_sources if kind_ == "port"}
        reset_text = reset_kind if reset_kind == "none" else \
            f"{reset_kind} {','.join(sorted(reset_registers | reset_ports))}"

        # Judged against the clamps that reach this endpoint only
        feeding = [closing[name] for member in members for name in reached_from[member]]
        enable_ports = set().union(*(ports for ports, _, _ in feeding))
        if not enable_ports and reset_kind == "async" and not reset_ports \
                and all(reset_registers & registers for _, registers, _ in feeding):
            verdict = "pass"
            reason = "reset on the edge that closes the clamp"
        elif not enable_ports and all(timed for _, _, timed in feeding) \
                and clock in ("clk_core", "clk_cfg"):
            verdict = "pass"
            reason = "clamp closes on a clk_core edge, timed path"
        elif kind in ("sram", "partition", "clock_gate", "cell"):
            if kind == "partition" and reset_ports and enable_ports <= reset_ports:
                verdict = "pass"
                reason = "reset by the same pin as the clamp"
            elif is_target(netlist, members[0]):
                verdict = "FAIL"
                reason = "bitmap SRAM pin takes the closing clamp"
            else:
                verdict = "pass"
                reason = "not kept across a core reset"
        else:
            found = {}
            for member in members:
                for target, entry in stages_to_targets(netlist, member, WINDOW_EDGES).items():
                    if target not in found or entry[0] < found[target][0]:
                        found[target] = entry
            if found:
                verdict = "FAIL"
                nearest = sorted(found.items(), key=lambda item: (item[1][0], item[0]))
                texts = []
                for target, (stage, chain, pins) in nearest[:3]:
                    via = f" via {chain[0]}" if chain else ""
                    pins = f" ({','.join(sorted(pins))})" if pins and "SRAM" in target else ""
                    texts.append(f"{target}{pins} in {stage}{via}")
                reason = "reaches " + "; ".join(texts)
                if len(nearest) > 3:
                    reason += f"; {len(nearest) - 3} more"
            else:
                verdict = "pass"
                reason = f"no bitmap SRAM or clk_cfg register within {WINDOW_EDGES} stages"
        if verdict == "FAIL":
            failures += 1
        width = sum(len(netlist.cells[member]["connections"]["Q"]) for member in members) \
            if kind == "register" else 0
        rows.append((label, kind, clock, reset_text, ",".join(sources),
                     f"{width} bit{'s' if width > 1 else ''}" if width else "", f"{verdict}: {reason}"))

    table = os.path.join(args.out, "clamp_fanout.tsv")
    with open(table, "w") as handle:
        handle.write("# written by scripts/reset/clamp_fanout.py\n")
        handle.write("endpoint\tkind\tclock\treset\tclamped inputs\tsize\tverdict\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for row in rows:
        print(f"{row[0]:48s} {row[2]:9s} {row[3]:40s} {row[6]}")
    print(f"endpoints: {len(rows)}, failing: {failures}, table: {table}")
    if failures:
        print("CLAMP FANOUT FAIL")
        sys.exit(1)
    print("CLAMP FANOUT PASS")


if __name__ == "__main__":
    main()
