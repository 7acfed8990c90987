#!/usr/bin/env python3
# =============================================================================
# scan_netlist.py
# Chain table and test-mode probes from a netlist
# =============================================================================
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATE = "sg13g2_slgcp_1"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
TIE_HIGH = "sg13g2_tiehi"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
PARTITION = "cre_channel"
TOP_OWN_FIRST = 16


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.drivers = {}
        self.loads = {}

    def index(self):
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))


def plain_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    statement = re.compile(r"[^;]*;", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)")
    for match in statement.finditer(text):
        body = match.group(0)
        start = match.start()
        stripped = body.strip()
        head = re.match(r"(?:endmodule\s+)?module\s+(\\\S+|\w+)", stripped)
        if head:
            module = Module(plain_name(head.group(1)))
            modules[module.name] = module
            continue
        if module is None:
            continue
        words = stripped.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        cell = re.match(r"(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\(", stripped)
        if not cell:
            continue
        name = plain_name(cell.group(2))
        pins = {p: n.strip() for p, n in pin.findall(body)}
        module.instances[name] = Instance(cell.group(1), name, pins, (start, match.end()))
    for module in modules.values():
        module.index()
    return text, modules


def reference(net):
    """The net as it is written in a hierarchical name."""
    if net.startswith("\\"):
        return net.rstrip() + " "
    return net


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
def through_buffers(module, net):
    """Scan inputs reached from a net through buffers only."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for inst, pin in module.loads.get(current, []):
            if pin == "SCD" and SCAN_FLOP.match(inst.cell):
                found.append(inst)
            elif BUFFER.match(inst.cell) and pin == "A":
                pending.append(inst.pins["X"])
    return found


def trace_chain(module, index):
    """The flops of one chain in shift order, from scan_in[index]."""
    order = []
    seen = set()
    heads = through_buffers(module, f"scan_in[{index}]")
    while heads:
        if len(heads) != 1:
            raise Failure(f"scan_in[{index}]: link {len(order)} fans out to {len(heads)} scan inputs")
        flop = heads[0]
        if flop.name in seen:
            raise Failure(f"scan_in[{index}]: chain loops at {flop.name}")
        seen.add(flop.name)
        order.append(flop)
        heads = through_buffers(module, flop.pins["Q"])
    return order


def check_ends(module, chains, path):
    """The report must belong to this netlist, before any edit."""
    for chain in chains:
        order = trace_chain(module, chain["number"])
        ends = (order[0].name, order[-1].name) if order else ("none", "none")
        if ends != (chain["first"], chain["last"]):
            raise Failure(f"{path}: chain {chain['number']} runs from {ends[0]} to {ends[1]} "
                          f"in {module.name}, not as reported")


def read_report(path):
    chains = []
    pattern = re.compile(r"^chain\s+(\d+)\s+(?:\w+\s+)?length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)")
    for line in open(path):
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}: unread line: {line.rstrip()}")
        chains.append({
            "number": int(match.group(1)),
            "length": int(match.group(2)),
            "first": match.group(3).replace("\\", ""),
            "last": match.group(4).replace("\\", ""),
        })
    if not chains:
        raise Failure(f"{path}: no chain listed")
    return chains


# -----------------------------------------------------------------------------
# Bad-input edits
# -----------------------------------------------------------------------------
def link(module, spec):
    chain, position = (int(value) for value in spec.split(":"))
    order = trace_chain(module, chain)
    if position >= len(order):
        raise Failure(f"case names link {position} of chain {chain}, which has {len(order)}")
    return order[position]


def apply_case(text, module, case_path):
    edits = []
    for line in open(case_path):
        words = line.split("#", 1)[0].split()
        if not words or words[0] == "expect":
            continue
        if words[0] == "swap-scan-input" and len(words) == 3:
            first = link(module, words[1])
            second = link(module, words[2])
            edits.append((first, "SCD", second.pins["SCD"]))
            edits.append((second, "SCD", first.pins["SCD"]))
        elif words[0] == "reset-from-link" and len(words) == 3:
            victim = link(module, words[1])
            source = link(module, words[2])
            edits.append((victim, "RESET_B", source.pins["Q"]))
        elif words[0] == "loads-from-link" and len(words) == 3:
            net = find_net(module, words[1])
            source = link(module, words[2])
            for inst, pin in module.loads.get(net, []):
                edits.append((inst, pin, source.pins["Q"]))
        elif words[0] == "level" and len(words) == 2:
            continue
        else:
            raise Failure(f"{case_path}: unknown edit: {line.rstrip()}")

    # Later spans first, so that earlier offsets stay valid
    for inst, pin, net in sorted(edits, key=lambda edit: -edit[0].span[0]):
        start, end = inst.span
        body = text[start:end]
        body, count = re.subn(r"\.%s\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)" % pin,
                              lambda _: f".{pin}({reference(net)})", body, count=1)
        if count != 1:
            raise Failure(f"{inst.name} has no pin {pin}")
        text = text[:start] + body + text[end:]
    return text, len(edits)


# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------
def find_nets(module, name, count):
    nets = [net for net in module.drivers
            if re.sub(r"\[\d+\]$", "", plain_name(net).split("/")[-1]) == name]
    if len(nets) != count:
        raise Failure(f"{len(nets)} driven nets named {name} in {module.name}, not {count}")
    return nets


def find_net(module, name):
    return find_nets(module, name, 1)[0]


def clamp_enables(module):
    """Each clamp gate's pin on the isolate_n or idle_isolate_n tree, with its
    level in test mode."""
    tree = follow_tree(module, find_net(module, "isolate_n"), 1)
    for net in find_nets(module, "idle_isolate_n", 4):
        tree.update(follow_tree(module, net, 1))
    pins = []
    for inst in module.instances.values():
        if "_clamp/" not in inst.name or INVERTER.match(inst.cell) or BUFFER.match(inst.cell):
            continue
        enables = [(pin, net) for pin, net in inst.pins.items() if pin not in OUTPUT_PINS and net in tree]
        if len(enables) != 1:
            raise Failure(f"clamp gate {inst.name} has {len(enables)} inputs from the isolation enables, not 1")
        pin, net = enables[0]
        name = reference("\\" + inst.name)
        pins.append((f"{name}.{pin}", tree[net]))
    if not pins:
        raise Failure("no clamp gate found")
    return sorted(pins)


def follow_tree(module, net, value):
    """Every net of a buffer and inverter tree with its expected value."""
    nets = {}
    pending = [(net, value)]
    while pending:
        current, level = pending.pop()
        if current in nets:
            continue
        nets[current] = level
        for inst, pin in module.loads.get(current, []):
            if pin != "A":
                continue
            if BUFFER.match(inst.cell):
                pending.append((inst.pins["X"], level))
            elif INVERTER.match(inst.cell):
                pending.append((inst.pins["Y"], 1 - level))
    return nets


def level_probes(module, prefix):
    resets = {}
    gates = []
    counts = {"scan": 0, "plain": 0, "latch": 0}
    for inst in module.instances.values():
        if SCAN_FLOP.match(inst.cell):
            counts["scan"] += 1
            for pin in ("RESET_B", "SET_B"):
                net = inst.pins.get(pin)
                if net is None or net.startswith("1'b"):
                    continue
                driver = module.drivers.get(net)
                tied = driver is not None and driver[0].cell == TIE_HIGH
                resets[prefix + reference(net)] = tied
        elif PLAIN_FLOP.match(inst.cell):
            counts["plain"] += 1
        elif LATCH.match(inst.cell):
            counts["latch"] += 1
        elif inst.cell == CLOCK_GATE:
            gates.append({pin: prefix + reference(inst.pins[pin]) for pin in ("SCE", "CLK", "GCLK")})
    return resets, gates, counts


def bus(name, items):
    items = list(items)
    if not items:
        return f"  wire [0:0] {name} = 1'b1;\n"
    joined = ",\n    ".join(items)
    return f"  wire [{len(items) - 1}:0] {name} = {{\n    {joined}}};\n"


def write_include(path, chains, resets, gates, clamps, counts):
    lines = []
    lines.append("// " + "=" * 77)
    lines.append("// scan_probes.svh")
    lines.append("// Chain lengths and test-mode probes, written by scan_netlist.py")
    lines.append("// " + "=" * 77)
    lines.append("")
    lines.append(f"  localparam int CHAINS = {max(chains) + 1};")
    lines.append("")
    lines.append("  function automatic int chain_length(int chain);")
    lines.append("    case (chain)")
    for index in range(max(chains) + 1):
        lines.append(f"      {index:<4} : return {chains[index]};")
    lines.append("      default : return 0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append(f"  localparam int SCAN_FLOPS  = {counts['scan']};")
    lines.append(f"  localparam int PLAIN_FLOPS = {counts['plain']};")
    lines.append(f"  localparam int TIED_RESETS = {sum(resets.values())};")
    driven = [net for net, tied in sorted(resets.items()) if not tied]
    lines.append(f"  localparam int RESET_NETS  = {len(driven)};")
    lines.append(f"  localparam int CLOCK_GATES = {len(gates)};")
    lines.append(f"  localparam int CLAMP_GATES = {len(clamps)};")
    lines.append(f"  localparam int WIDEST      = {max(len(driven), len(gates), len(clamps), 1)};")
    lines.append("")
    text = "\n".join(lines) + "\n"
    text += bus("reset_driven", (f"dut.{net}" for net in driven))
    text += bus("gate_scan_enable", (f"dut.{gate['SCE']}" for gate in gates))
    text += bus("gate_clock", (f"dut.{gate['CLK']}" for gate in gates))
    text += bus("gate_output", (f"dut.{gate['GCLK']}" for gate in gates))
    text += bus("clamp_enable", (f"dut.{pin}" for pin, _ in clamps))
    text += bus("clamp_expected", (f"1'b{level}" for _, level in clamps))
    open(path, "w").write(text)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["cre_channel", "cre_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-report")
    parser.add_argument("--case")
    parser.add_argument("--edited")
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    text, modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise Failure(f"{args.netlist}: module {args.level} is missing")
    level = modules[args.level]

    # Reports and clamp pins are read before any edit
    own = read_report(args.report)
    check_ends(level, own, args.report)
    clamps = clamp_enables(level) if args.level == "cre_top" else []

    if args.case:
        text, count = apply_case(text, level, args.case)
        open(args.edited, "w").write(text)
        print(f"case {args.case}: pin connections changed: {count}")
        text, modules = read_netlist(args.edited)
        level = modules[args.level]

    resets, gates, counts = level_probes(level, "")
    chains = {}

    if args.level == "cre_channel":
        for chain in own:
            chains[chain["number"]] = chain["length"]
    else:
        if not args.partition_netlist or not args.partition_report:
            raise Failure("the top needs the partition's netlist and stitch report")
        _, partition_modules = read_netlist(args.partition_netlist)
        partition = partition_modules.get(PARTITION)
        if partition is None:
            raise Failure(f"{args.partition_netlist}: module {PARTITION} is missing")
        partition_chains = read_report(args.partition_report)
        check_ends(partition, partition_chains, args.partition_report)

        # Instance names sort by channel, and channel i carries scan_in[4i+3:4i]
        instances = sorted((inst for inst in level.instances.values() if inst.cell == PARTITION),
                           key=lambda inst: inst.name)
        if len(instances) != 4:
            raise Failure(f"{len(instances)} instances of {PARTITION} in the top, not 4")
        for inst in instances:
            prefix = reference("\\" + inst.name) + "."
            part_resets, part_gates, part_counts = level_probes(partition, prefix)
            resets.update(part_resets)
            gates.extend(part_gates)
            for key in counts:
                counts[key] += part_counts[key]
        for index in range(len(instances)):
            for chain in partition_chains:
                chains[4 * index + chain["number"]] = chain["length"]

        for chain in own:
            if chain["number"] < TOP_OWN_FIRST:
                raise Failure(f"{args.report}: chain {chain['number']} is a partition's scan port")
            chains[chain["number"]] = chain["length"]


    if not chains or sorted(chains) != list(range(max(chains) + 1)):
        raise Failure(f"chains {sorted(chains)} do not cover every scan port")

    write_include(args.include, chains, resets, gates, clamps, counts)
    print(f"{args.level}: {len(chains)} chains, {counts['scan']} scan flops, "
          f"{counts['plain']} flops without scan, {counts['latch']} latches, "
          f"{len(gates)} clock gates, {len(resets)} reset nets, {len(clamps)} clamp gates")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"scan_netlist: {error}", file=sys.stderr)
        sys.exit(1)
