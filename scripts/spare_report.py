#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import json
import os
import re
import sys
import tempfile

from check_floorplan import SPARE_SETTINGS, flow_settings, read_lefs, spare_islands, spare_plan, unescape

# Cells that a clock may pass between its port and a spare flop
CLOCK_BUFFERS = ("BUF",)
CLOCK_GATES = ("ICG",)

# Cells that repair may put on a scan path
SCAN_PATH_CELLS = ("BUF", "HB", "INV")

# Flop pins that the clock tree and the stitcher connect
FLOP_PINS = {"CLK", "SE", "SI"}

TRACE_DEPTH = 64


# Netlist

class Netlist:
    def __init__(self, text, cells):
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.aliases = {}
        module = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            raise ValueError("the netlist holds no module")
        body = module.group(3)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", body, re.M):
            for name in (net_name(name) for name in names.split(",")):
                bits = [name]
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    if kind == "input":
                        self.inputs.add(bit)
                    else:
                        self.loads.setdefault(bit, []).append(("PIN", bit))
        for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.aliases[net_name(target)] = net_name(source)
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for found in statement.finditer(body):
            master, name = found.group(1), unescape(found.group(2))
            if master in ("input", "output", "wire", "assign", "reg"):
                continue
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3))}
            self.instances[name] = (master, pins)
            directions = cells.get(master, {}).get("directions", {})
            for pin, net in pins.items():
                if not net:
                    continue
                if directions.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                elif directions.get(pin) == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))

    def driver(self, net):
        """The cell pin or input port that drives a net, following assignments."""
        for _ in range(TRACE_DEPTH):
            if net in self.drivers:
                return self.drivers[net]
            if net in self.inputs:
                return ("PIN", net)
            if net not in self.aliases:
                return None
            net = self.aliases[net]
        return None

    def load_count(self, net):
        return len(self.loads.get(net, [])) + sum(len(self.loads.get(name, [])) for name, source in self.aliases.items()
                                                  if source == net)


def net_name(text):
    text = text.strip()
    return unescape(text[1:] if text.startswith("\\") else text).strip()


def clock_trace(netlist, net):
    """Return (root port or None, clock buffers passed, problem) for the clock net of a flop's CLK pin."""
    buffers = []
    for _ in range(TRACE_DEPTH):
        driver = netlist.driver(net) if net else None
        if driver is None:
            return None, buffers, f"the clock net {net or '(none)'} has no driver"
        name, pin = driver
        if name == "PIN":
            return pin, buffers, None
        master = netlist.instances[name][0]
        if master.startswith(CLOCK_GATES):
            return None, buffers, f"the clock passes the clock gate {name} ({master})"
        if not master.startswith(CLOCK_BUFFERS):
            return None, buffers, f"the clock passes {name} ({master}), which is no clock buffer"
        buffers.append(name)
        net = netlist.instances[name][1].get("A")
    return None, buffers, f"the clock trace is deeper than {TRACE_DEPTH} cells"


def scan_source(netlist, net):
    """The flop output or port that feeds a scan input, through buffers and inverters."""
    for _ in range(TRACE_DEPTH):
        driver = netlist.driver(net) if net else None
        if driver is None or driver[0] == "PIN":
            return driver
        master, pins = netlist.instances[driver[0]]
        if not master.startswith(SCAN_PATH_CELLS):
            return driver
        net = pins.get("A")
    return None


# Layout and chains

def read_components(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        components[unescape(name)] = (master, (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)
    return components


def read_chains(path):
    members = {}
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"bad chain line: {line.strip()}")
            chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            members[instance] = (chain, position, clock)
            chains.setdefault(chain, {})[position] = instance
    return members, chains


# The report

class Report:
    def __init__(self, args):
        self.args = args
        self.lines = []
        self.problems = []
        self.used = {}

    def say(self, line=""):
        self.lines.append(line)
        print(line, flush=True)

    def fail(self, problem):
        self.problems.append(problem)
        self.say(f"FAIL {problem}")

    def run(self):
        args = self.args
        eco = args.revision == "metal"
        self.say(f"Spare cells of {args.def_file} and {args.netlist} ({'metal ECO' if eco else 'base'} layout)")
        try:
            with open(args.settings) as settings_file:
                recorded = json.load(settings_file)
            settings = flow_settings(SPARE_SETTINGS, args.part, recorded)
            _, kinds = spare_plan(settings)
            lefs = [recorded["TECH_LEF"], recorded["SC_LEF"]] + recorded["ADDITIONAL_LEFS"].split()
            cells = read_lefs(lefs)[0]
            components = read_components(args.def_file)
            with open(args.netlist) as netlist_file:
                netlist = Netlist(netlist_file.read(), cells)
            members, chains = read_chains(args.chains)
        except (OSError, ValueError, KeyError, AttributeError) as error:
            self.fail(f"inputs: {error}")
            return self.problems
        clock_port = settings["SPARE_CLOCK_PORT"]

        # Islands and the netlist's copy of them
        islands, problems = spare_islands(((name, master) for name, (master, _) in components.items()), settings)
        for problem in problems:
            self.fail(problem)
        if not islands:
            self.fail("the layout has no spare cells")
            return self.problems
        netlist_spares, _ = spare_islands(((name, master) for name, (master, _) in netlist.instances.items()), settings)
        in_def = {name: master for island in islands.values() for name, master in island.values()}
        in_netlist = {name: master for island in netlist_spares.values() for name, master in island.values()}
        for name in sorted(set(in_def) - set(in_netlist)):
            self.fail(f"{name} is in the layout, not in the netlist")
        for name in sorted(set(in_netlist) - set(in_def)):
            self.fail(f"{name} is in the netlist, not in the layout")
        for name in sorted(set(in_def) & set(in_netlist)):
            if in_def[name] != in_netlist[name]:
                self.fail(f"{name} is {in_def[name]} in the layout and {in_netlist[name]} in the netlist")

        def area(master):
            cell = cells.get(master)
            return cell["width"] * cell["height"] if cell else 0.0

        self.say("\nSpare cells by kind")
        self.say(f"{'kind':12} {'master':24} {'cells':>6} {'area um2':>9}")
        total_cells = 0
        total_area = 0.0
        for kind, master in kinds.items():
            count = sum(1 for island in islands.values() if kind in island)
            total_cells += count
            total_area += count * area(master)
            self.say(f"{kind:12} {master:24} {count:6} {count * area(master):9.2f}")
        self.say(f"{'all':12} {'':24} {total_cells:6} {total_area:9.2f}")

        # Tie nets of each island, and what each spare reads and drives
        used = self.used
        self.say("\nIslands")
        self.say(f"{'island':7} {'x um':>8} {'y um':>8} {'cells':>6} {'area um2':>9}  used")
        for island, members_of in sorted(islands.items()):
            ties = set()
            for kind, pin in (("tie_low", "L"), ("tie_high", "H")):
                if kind in members_of and members_of[kind][0] in netlist.instances:
                    net = netlist.instances[members_of[kind][0]][1].get(pin)
                    if net:
                        ties.add(net)
            names = {name for name, _ in members_of.values()}
            for kind, (name, master) in sorted(members_of.items()):
                if name not in netlist.instances:
                    continue
                finding = self.spare_connections(netlist, cells, kind, name, master, ties, names, eco)
                if finding:
                    used[name] = finding
            places = [components[name][1] for name in names if components[name][1]]
            x = min(place[0] for place in places) if places else float("nan")
            y = min(place[1] for place in places) if places else float("nan")
            island_used = sorted(kind for kind, (name, _) in members_of.items() if name in used)
            self.say(f"{island:7} {x:8.2f} {y:8.2f} {len(members_of):6} "
                     f"{sum(area(master) for _, master in members_of.values()):9.2f}  {', '.join(island_used) or '-'}")

        # Clock, leaf and chain of each spare flop
        self.say("\nSpare flops")
        self.say(f"{'flop':18} {'root':6} {'buffers':>7}  {'leaf':28} {'sinks':>5}  {'chain':>5} {'position':>8}")
        for island, members_of in sorted(islands.items()):
            if "flop" not in members_of:
                continue
            name = members_of["flop"][0]
            if name not in netlist.instances:
                continue
            pins = netlist.instances[name][1]
            leaf = pins.get("CLK")
            root, buffers, problem = clock_trace(netlist, leaf)
            chain, position, clock = members.get(name, (None, None, None))
            sinks = netlist.load_count(leaf) if leaf else 0
            self.say(f"{name:18} {root or '-':6} {len(buffers):7}  {leaf or '-':28} {sinks:5}  "
                     f"{'-' if chain is None else chain:>5} {'-' if position is None else position:>8}")
            if problem:
                self.fail(f"{name}: {problem}")
            elif root != clock_port:
                self.fail(f"{name} is clocked from the port {root}, not {clock_port}")
            if chain is None:
                self.fail(f"{name} is in no scan chain of {args.chains}")
                continue
            if clock != clock_port:
                self.fail(f"{name} is in chain {chain}, whose clock is {clock}, not {clock_port}")
            previous = chains[chain].get(position - 1)
            wanted = (previous, "QN") if previous else ("PIN", f"scan_in[{chain}]")
            source = scan_source(netlist, pins.get("SI"))
            if source != wanted:
                self.fail(f"{name}/SI is fed from {source and '/'.join(source)}, not from {'/'.join(wanted)} "
                          f"as chain {chain} position {position} needs")

        if eco:
            self.say("\nUsed spare cells")
            if not used:
                self.say("none")
            for name, finding in sorted(used.items()):
                self.say(f"{name:22} {finding}")
        self.say(f"\n{len(islands)} islands, {total_cells} spare cells, {total_area:.1f} um2"
                 + (f", {len(used)} used" if eco else ""))
        return self.problems

    def spare_connections(self, netlist, cells, kind, name, master, ties, island, eco):
        """Check what one spare reads and drives, and return a description where it is in use."""
        pins = netlist.instances[name][1]
        directions = cells.get(master, {}).get("directions", {})
        reads = {pin: pins.get(pin) for pin, direction in directions.items()
                 if direction == "INPUT" and pin not in FLOP_PINS}
        open_pins = [pin for pin, net in reads.items() if not net]
        if open_pins:
            self.fail(f"{name}: input {', '.join(open_pins)} is not connected")
        off_tie = {pin: net for pin, net in reads.items() if net and net not in ties}

        # A tie is in use where it feeds another island's cells or logic,
        # a flop where anything but the chain reads it, a gate where anything
        # reads it
        drives = {}
        for pin, direction in directions.items():
            net = pins.get(pin)
            if direction != "OUTPUT" or not net:
                continue
            loads = netlist.loads.get(net, []) + [load for alias, source in netlist.aliases.items()
                                                  if source == net for load in netlist.loads.get(alias, [])]
            if kind.startswith("tie"):
                loads = [load for load in loads if load[0] not in island]
            elif kind == "flop":
                loads = [load for load in loads if load[1] != "SI" and load[0] != "PIN"
                         and not netlist.instances[load[0]][0].startswith(SCAN_PATH_CELLS)]
            if loads:
                drives[pin] = (net, len(loads))
        if not off_tie and not drives:
            return None
        if not eco:
            for pin, net in off_tie.items():
                self.fail(f"{name}/{pin} reads {net}, not a tie net of its island ({', '.join(sorted(ties))})")
            for pin, (net, count) in drives.items():
                self.fail(f"{name}/{pin} drives {net} with {count} loads in a base layout")
            return None
        if off_tie and not drives:
            self.fail(f"{name} reads logic but drives nothing")
        described = " ".join(f"{pin}={net}" for pin, net in reads.items() if net)
        described += "".join(f" -> {pin}={net} ({count} loads)" for pin, (net, count) in drives.items())
        return f"{master:20} {described.strip()}"


# Broken copies for the self-test

def instance_span(text, name):
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w$]", name) else re.escape(name) + r"\b"
    found = re.search(rf"^\s*\w+\s+{escaped}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not found:
        raise ValueError(f"the netlist has no instance {name}")
    return found


def pin_net(text, name, pin):
    found = instance_span(text, name)
    net = re.search(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)", found.group(1))
    if not net:
        raise ValueError(f"{name} has no pin {pin} in the netlist")
    return net_name(net.group(1)), found.start(1) + net.start(1), found.start(1) + net.end(1)


def set_pin(text, name, pin, net):
    _, start, end = pin_net(text, name, pin)
    written = "\\" + net + " " if re.search(r"[^\w$\[\]]", net) else net
    return text[:start] + written + text[end:]


def first_spare(spare, kind, used=None):
    """The first spare of a kind that the ECO uses, else the one of island 0."""
    taken = [name for name in (used or []) if name.endswith(f"_{kind}")]
    return taken[0] if taken else f"{spare['SPARE_PREFIX']}000_{kind}"


def hclk_leaf(text, chains_text):
    for line in chains_text.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[2] == "hclk":
            return pin_net(text, fields[3], "CLK")[0]
    raise ValueError("the chain file lists no hclk flop")


def gated_clock(text):
    found = re.search(r"^\s*ICG\w*\s+(\\\S+|\S+)\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not found:
        raise ValueError("the netlist has no clock gate")
    net = re.search(r"\.GCLK\s*\(\s*([^()]*?)\s*\)", found.group(2))
    return net_name(net.group(1))


def flop_on_hclk(text, chains_text, spare, used):
    flop = first_spare(spare, "flop", used)
    return set_pin(text, flop, "CLK", hclk_leaf(text, chains_text)), chains_text


def flop_behind_gate(text, chains_text, spare, used):
    flop = first_spare(spare, "flop", used)
    return set_pin(text, flop, "CLK", gated_clock(text)), chains_text


def flop_off_chains(text, chains_text, spare, used):
    flop = first_spare(spare, "flop", used)
    lines = [line for line in chains_text.splitlines(keepends=True) if line.split()[3:] != [flop]]
    if len(lines) == len(chains_text.splitlines()):
        raise ValueError(f"the chain file does not list {flop}")
    return text, "".join(lines)


def gate_on_logic(text, chains_text, spare, used):
    flop = first_spare(spare, "flop")
    logic = pin_net(text, flop, "SI")[0]
    return set_pin(text, first_spare(spare, "nand2"), "A", logic), chains_text


def gate_on_other_tie(text, chains_text, spare, used):
    other = f"{spare['SPARE_PREFIX']}001_tie_low"
    return set_pin(text, first_spare(spare, "nand2"), "A", pin_net(text, other, "L")[0]), chains_text


def spare_left_out(text, chains_text, spare, used):
    found = instance_span(text, first_spare(spare, "xor2"))
    return text[:found.start()] + text[found.end():], chains_text


def used_gate(spare, used):
    pattern, _ = spare_plan(spare)
    gates = [name for name in used if pattern.match(name).group(2) not in ("flop", "tie_low", "tie_high")]
    if not gates:
        raise ValueError("the netlist uses no spare gate")
    return gates[0]


def used_gate_open_input(text, chains_text, spare, used):
    name = used_gate(spare, used)
    pin = "B" if re.search(r"\.B\s*\(", instance_span(text, name).group(1)) else "A"
    _, start, end = pin_net(text, name, pin)
    return text[:start] + text[end:], chains_text


def used_gate_drives_nothing(text, chains_text, spare, used):
    return set_pin(text, used_gate(spare, used), "Y", "spare_selftest_open"), chains_text


BASE_MUTATIONS = [
    ("a spare flop clocked from an hclk leaf", flop_on_hclk),
    ("a spare flop clocked behind a clock gate", flop_behind_gate),
    ("a spare flop left out of the chain file", flop_off_chains),
    ("a spare NAND input on a logic net", gate_on_logic),
    ("a spare NAND input on another island's tie net", gate_on_other_tie),
    ("a spare exclusive OR left out of the netlist", spare_left_out),
]

ECO_MUTATIONS = [
    ("a used spare flop clocked from an hclk leaf", flop_on_hclk),
    ("a used spare flop clocked behind a clock gate", flop_behind_gate),
    ("a used spare flop left out of the chain file", flop_off_chains),
    ("a used spare gate with an input left open", used_gate_open_input),
    ("a used spare gate that drives nothing", used_gate_drives_nothing),
]


def selftest(args):
    print("Self-test: the unchanged inputs first")
    baseline = Report(args)
    if baseline.run():
        print("SELFTEST FAIL: the unchanged inputs do not pass")
        return False
    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
    with open(args.chains) as chains_file:
        chains_text = chains_file.read()
    with open(args.settings) as settings_file:
        spare = flow_settings(SPARE_SETTINGS, args.part, json.load(settings_file))
    used = sorted(baseline.used)
    mutations = ECO_MUTATIONS if args.revision == "metal" else BASE_MUTATIONS
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for title, mutate in mutations:
            print(f"\nSelf-test: {title}, expecting a failure")
            try:
                new_text, new_chains = mutate(text, chains_text, spare, used)
            except (ValueError, AttributeError) as error:
                print(f"SELFTEST FAIL {title}: no broken copy could be made ({error})")
                failed += 1
                continue
            mutated = argparse.Namespace(**vars(args))
            mutated.netlist = os.path.join(scratch, "netlist.v")
            mutated.chains = os.path.join(scratch, "scan_chains.txt")
            with open(mutated.netlist, "w") as out:
                out.write(new_text)
            with open(mutated.chains, "w") as out:
                out.write(new_chains)
            problems = Report(mutated).run()
            if problems:
                print(f"SELFTEST pass {title}: {problems[0]}")
            else:
                print(f"SELFTEST FAIL {title}: the report passed")
                failed += 1
    print(f"\nSelf-test: {len(mutations) - failed} of {len(mutations)} broken copies caught")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--settings", required=True, help="flow settings written beside the layout views")
    parser.add_argument("--part", default="base", help="part whose flow settings give the spare cells")
    parser.add_argument("--revision", choices=["base", "metal"], default="base",
                        help="metal lists the spare cells that the ECO uses, with the nets that they read")
    parser.add_argument("--report", help="file to write the report to as well")
    parser.add_argument("--selftest", action="store_true", help="check that broken copies of the inputs fail")
    args = parser.parse_args()
    for path in (args.def_file, args.netlist, args.chains, args.settings):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            print("Spare report: FAIL")
            return 1
    if args.selftest:
        return 0 if selftest(args) else 1
    report = Report(args)
    problems = report.run()
    report.say(f"Spare report: {'FAIL' if problems else 'PASS'}" + (f" ({len(problems)} problems)" if problems else ""))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as out:
            out.write("\n".join(report.lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
