#!/usr/bin/env python3
"""Map a netlist patch onto the spare cells of a routed layout"""

import argparse
import gzip
import itertools
import math
import re
import sys

# Pins that drive a net, by cell kind
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


def fail(message):
    sys.exit(f"metal_map: FAIL: {message}")


def plain(name):
    """Name without Verilog or DEF escapes"""
    return name.strip().lstrip("\\").replace("\\", "").strip()


class Netlist:
    """Cells and nets of a flat gate-level Verilog netlist"""

    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        body = text[text.index(");") + 2:]
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "inout", "assign", "module"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                net = plain(net)
                if net:
                    connections[pin] = net
            name = plain(name)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            fail(f"no cells read from {path}")

    def master(self, cell):
        return self.cells[cell][0]

    def pin_net(self, cell, pin):
        return self.cells[cell][1].get(pin)

    def find_register(self, register):
        """The flop whose name starts with the RTL register's name"""
        found = [name for name, (master, _) in self.cells.items()
                 if name.startswith(register + "$") and re.match(r"(SDF|DFF)", master)]
        if len(found) != 1:
            fail(f"register {register} matches {len(found)} flops")
        return found[0]


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)\w*_ASAP7", master) is not None


def inverts(master):
    return master.startswith("INV")


def root_of(netlist, net):
    """Follow buffers and inverters up to the net's logic root and parity"""
    parity = 0
    while net in netlist.driver:
        cell, _ = netlist.driver[net]
        master = netlist.master(cell)
        if not is_repeater(master):
            break
        parity ^= inverts(master)
        net = netlist.pin_net(cell, "A")
    return net, parity


def tree_nets(netlist, root):
    """Every net of a root's repeater tree, with its parity"""
    found = {root: 0}
    pending = [root]
    while pending:
        net = pending.pop()
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if is_repeater(master) and pin == "A":
                out = netlist.pin_net(cell, "Y")
                if out and out not in found:
                    found[out] = found[net] ^ inverts(master)
                    pending.append(out)
    return found


def select_root(netlist, flop):
    """The root that reaches the flop's D driver in both polarities"""
    d_net = netlist.pin_net(flop, "D")
    cell, _ = netlist.driver[d_net]
    seen = {}
    for pin, net in netlist.cells[cell][1].items():
        if pin in OUTPUT_PINS:
            continue
        root, parity = root_of(netlist, net)
        seen.setdefault(root, set()).add(parity)
    both = [root for root, parities in seen.items() if parities == {0, 1}]
    if len(both) != 1:
        fail(f"the D driver {cell} of {flop} has {len(both)} roots in both polarities")
    return both[0], cell


class Liberty:
    """Output functions of the standard cells"""

    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
                name = cell.group(1)
                end = text.find("\n  cell", cell.end())
                block = text[cell.end(): end if end > 0 else len(text)]
                for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                    tail = block[pin.end(): pin.end() + 3000]
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", tail)
                    direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", tail)
                    if function and direction and direction.group(1) == "output":
                        nxt = re.search(r"\bpin\s*\(", tail)
                        if nxt is None or function.start() < nxt.start():
                            self.functions.setdefault(name, {})[pin.group(1)] = function.group(1)

    def evaluate(self, master, pin, values, mask):
        expression = self.functions.get(master, {}).get(pin)
        if expression is None:
            fail(f"no function for {master}/{pin}")
        python = re.sub(r"\b([A-Za-z_]\w*)\b", r"values['\1']", expression)
        python = python.replace("!", "mask ^ ").replace("*", "&").replace("+", "|")
        return eval(python, {"values": values, "mask": mask})


def cone_function(netlist, liberty, net, cut):
    """Truth table of a net over the cut nets, by simulation of its cone"""
    size = len(cut)
    rows = 1 << size
    mask = (1 << rows) - 1
    values = {}
    for index, variable in enumerate(cut):
        pattern = 0
        for row in range(rows):
            if row >> index & 1:
                pattern |= 1 << row
        values[variable] = pattern

    def value(current, depth=0):
        if current in values:
            return values[current]
        if depth > 60 or current not in netlist.driver:
            fail(f"net {net} depends on {current}, outside the cut {cut}")
        cell, pin = netlist.driver[current]
        master, pins = netlist.cells[cell]
        if re.match(r"(SDF|DFF|TIE)", master):
            fail(f"net {net} depends on {cell}, outside the cut {cut}")
        inputs = {p: value(n, depth + 1) for p, n in pins.items() if p not in OUTPUT_PINS}
        values[current] = liberty.evaluate(master, pin, inputs, mask)
        return values[current]

    return value(net), mask


def table(function, cut):
    """Truth table of a Python predicate over named cut variables"""
    result = 0
    for row in range(1 << len(cut)):
        bits = {name: bool(row >> index & 1) for index, name in enumerate(cut)}
        if function(bits):
            result |= 1 << row
    return result


class Placement:
    """Cell places and spare cells of a DEF"""

    def __init__(self, path):
        self.place = {}
        self.master = {}
        in_components = False
        pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    found = pattern.match(line)
                    if found:
                        name = plain(found.group(1))
                        self.place[name] = (int(found.group(3)), int(found.group(4)))
                        self.master[name] = found.group(2)
        if not self.place:
            fail(f"no placed components in {path}")


def island_of(name):
    """Island prefix and cell kind of a spare cell name"""
    found = re.match(r"(.*?_\d+)_(.+)$", name)
    if not found:
        fail(f"spare cell {name} has no island number")
    return found.group(1), found.group(2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def read_patch(path):
    """Ports and cells of the patch module"""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    ports = dict((name, direction) for direction, name in
                 re.findall(r"\b(input|output)\s+(\w+)", text))
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins))
        cells.append((name, master, connections))
    if not cells:
        fail(f"no cells in the patch {path}")
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch module of spare cell masters")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--edits", required=True, help="edit list for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    placement = Placement(args.def_file)
    liberty = Liberty(args.liberty)
    ports, patch_cells = read_patch(args.patch)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    # Registers of the base that the patch reads or changes
    enable_flop = netlist.find_register("u_regs.registers.enable")
    read_flops = {bit: netlist.find_register(f"u_regs.registers.acknowledge_data[{bit}]") for bit in (1, 31)}
    error_flops = [netlist.find_register(f"u_regs.registers.last_error[{bit}]") for bit in range(2)] + \
        [netlist.find_register(f"u_regs.registers.last_error_page[{bit}]") for bit in range(32)]
    front = {name: netlist.find_register(f"u_regs.front.{name}") for name in
             ("request_address[0]", "request_address[1]", "request_address[2]", "request_address[3]",
              "request_write", "request_data[1]", "request_data[31]")}

    # Roots of the select nets, found by their polarities at the D drivers
    start_root, _ = select_root(netlist, read_flops[31])
    control_root, _ = select_root(netlist, enable_flop)
    error_drivers = {}
    error_roots = {}
    for flop in error_flops:
        cell = netlist.driver[netlist.pin_net(flop, "D")][0]
        error_drivers[cell] = flop
        seen = {}
        for pin, net in netlist.cells[cell][1].items():
            if pin not in OUTPUT_PINS:
                root, parity = root_of(netlist, net)
                seen.setdefault(root, set()).add(parity)
        for root, parities in seen.items():
            if parities == {0, 1}:
                error_roots[root] = error_roots.get(root, 0) + 1
    if not error_roots:
        fail("no select root among the last-error flops")
    error_root = max(error_roots, key=error_roots.get)
    counts = {}
    for cell in error_drivers:
        pairs = set()
        for pin, net in netlist.cells[cell][1].items():
            if pin not in OUTPUT_PINS:
                pairs.add(root_of(netlist, net))
        for pair in pairs:
            if pair[0] != error_root:
                counts[pair] = counts.get(pair, 0) + 1
    reset_root, reset_parity = max(counts, key=counts.get)
    if counts[(reset_root, reset_parity)] < len(error_drivers) // 2:
        fail("the last-error flops share no reset")

    # Split each last-error flop's D driver into its hold term, which holds
    # the flop's own value, and its load term, which takes the new value
    hold_pins = []
    load_pins = []
    for cell, flop in error_drivers.items():
        master, pins = netlist.cells[cell]
        if not re.match(r"AO\d+x", master):
            fail(f"the D driver {cell} of {flop} is a {master}, not an AND-OR gate")
        own = netlist.pin_net(flop, "QN")
        terms = {}
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                terms.setdefault(pin[0], []).append((pin, net))
        hold_terms = [t for t in terms.values() if any(root_of(netlist, n)[0] == own for _, n in t)]
        load_terms = [t for t in terms.values() if t not in hold_terms]
        if len(hold_terms) != 1 or len(load_terms) != 1:
            fail(f"{cell} has {len(hold_terms)} hold and {len(load_terms)} load terms")
        hold = [(p, n) for p, n in hold_terms[0] if root_of(netlist, n)[0] != own]
        if len(hold) != 1 or root_of(netlist, hold[0][1]) != (error_root, 0):
            fail(f"the hold term of {cell} is not the own value and the select")
        hold_pins.append((cell, hold[0][0]))
        load = [(p, n) for p, n in load_terms[0] if root_of(netlist, n) != (reset_root, reset_parity)]
        load = [(p, n) for p, n in load if root_of(netlist, n)[0] == error_root] or load
        selects = [(p, n) for p, n in load if root_of(netlist, n) == (error_root, 1)]
        if selects:
            load_pins.append((cell, selects[0][0]))
        elif len(load) == 2:
            # status bits: the term is the status bit and the handshake, since
            # a set bit already means a failure
            data = [(p, n) for p, n in load if "cpl_status" in source_register(netlist, n)]
            other = [(p, n) for p, n in load if (p, n) not in data]
            if len(data) != 1 or len(other) != 1:
                fail(f"the load term of {cell} has no select and no status bit")
            load_pins.append((cell, other[0][0]))
        else:
            fail(f"the load term of {cell} has {len(load)} pins besides the reset")


    # Check each root's function over its cut, so that the patch binds to
    # the signals that it was written for
    def flop_q(name):
        return netlist.pin_net(front[name], "QN")

    address = [flop_q(f"request_address[{bit}]") for bit in range(4)]
    write = flop_q("request_write")
    say("Roots of the base")
    for label, net in (("start", start_root), ("control select", control_root),
                       ("failure select", error_root), ("reset", reset_root)):
        say(f"  {label:16s} {net} ({netlist.driver[net][0]}, {netlist.master(netlist.driver[net][0])})")
    say(f"  reset_n is the reset root in polarity {reset_parity}")

    # CONTROL write: control_root is low only for a CONTROL write out of reset
    cut = [start_root, reset_root, write] + address
    function, mask = cone_function(netlist, liberty, control_root, cut)
    expected = table(lambda b: not (b[start_root] and b[reset_root] != reset_parity and not b[write] and
                                    b[address[3]] and b[address[2]] and b[address[1]] and not b[address[0]]), cut)
    if function != expected:
        fail(f"{control_root} is not the CONTROL write select over {cut}")
    say("  control select = !(start & reset_n & write & address == 1), checked over its cut")

    # Failure: error_root is low in reset
    leaves = set()

    def collect(net, depth=0):
        if net == reset_root or depth > 40:
            return
        if net not in netlist.driver:
            leaves.add(net)
            return
        cell, _ = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if re.match(r"(SDF|DFF)", master):
            leaves.add(net)
            return
        for pin, other in pins.items():
            if pin not in OUTPUT_PINS:
                collect(other, depth + 1)

    collect(error_root)
    failure_cut = [reset_root] + sorted(leaves)
    if len(failure_cut) > 14:
        fail(f"the failure select depends on {len(failure_cut)} signals")
    function, mask = cone_function(netlist, liberty, error_root, failure_cut)
    high_in_reset = table(lambda b: b[reset_root] != reset_parity, failure_cut)
    if function & ~high_in_reset & mask:
        fail(f"{error_root} is high in reset")
    say(f"  failure select is low in reset, over {len(failure_cut) - 1} signals of the tracker")

    # Placement of the patch: each cell on the nearest free spare of its
    # master, visiting cells from those bound to the base outward
    spares = {}
    for name, master in placement.master.items():
        if name.startswith(args.prefix) and name in netlist.cells:
            spares.setdefault(master, []).append(name)
    islands = {}
    for name in placement.master:
        if name.startswith(args.prefix):
            islands.setdefault(island_of(name)[0], []).append(name)

    def location_of_net(net):
        points = []
        if net in netlist.driver:
            cell = netlist.driver[net][0]
            if cell in placement.place:
                points.append(placement.place[cell])
        return points

    bound = {
        "start": (start_root, 0), "reset_n": (reset_root, reset_parity),
        "control_hold": (control_root, 0), "control_write": (control_root, 1),
        "failure_hold": (error_root, 0),
        "address_0_n": (address[0], 0), "address_1_n": (address[1], 0),
        "address_2_n": (address[2], 0), "address_3_n": (address[3], 0),
        "write_n": (write, 0), "data_1_n": (flop_q("request_data[1]"), 0),
        "data_31_n": (flop_q("request_data[31]"), 0),
        "read_bit_1": (netlist.pin_net(read_flops[1], "D"), 0),
        "read_bit_31": (netlist.pin_net(read_flops[31], "D"), 0),
    }
    for port, direction in ports.items():
        if direction == "input" and port not in bound:
            fail(f"patch input {port} has no binding")
    # Signals of the patch and where their other ends lie. A base signal
    # counts at its copy nearest the registers that the patch changes.
    home = centre([placement.place[flop] for flop in error_flops + list(read_flops.values())])
    signal_points = {}
    for port, (net, parity) in bound.items():
        if port.startswith("read_bit"):
            points = location_of_net(net)
        else:
            copies = [n for n, p in tree_nets(netlist, net).items() if p == parity]
            points = min((location_of_net(n) for n in copies if location_of_net(n)),
                         key=lambda pts: distance(pts[0], home), default=[])
        if not points:
            points = [placement.place[c] for c, _ in netlist.loads.get(net, []) if c in placement.place][:8]
        signal_points[port] = points
    for port in ("next_read_bit_1", "next_read_bit_31"):
        flop = read_flops[1 if port.endswith("_1") else 31]
        signal_points[port] = [placement.place[flop]]
    error_points = [placement.place[flop] for flop in error_flops]
    signal_points["error_hold"] = [centre(error_points)]
    signal_points["error_load"] = [centre(error_points)]

    assigned = {}
    used = set()
    remaining = list(patch_cells)
    while remaining:
        best = None
        for name, master, pins in remaining:
            points = []
            for pin, signal in pins.items():
                if signal in signal_points:
                    points += signal_points[signal]
            if points and (best is None or len(points) > best[0]):
                best = (len(points), name, master, pins, points)
        if best is None:
            fail("patch cells left that connect to nothing placed")
        _, name, master, pins, points = best
        target = centre(points)
        free = [spare for spare in spares.get(master, []) if spare not in used]
        if master.startswith("SDF"):
            free = [spare for spare in free
                    if clock_port(netlist, spare) == clock_port(netlist, enable_flop)]
        if not free:
            fail(f"no free spare of {master} for {name}")
        spare = min(free, key=lambda s: distance(placement.place[s], target))
        used.add(spare)
        assigned[name] = spare
        place = placement.place[spare]
        for pin, signal in pins.items():
            if not signal.startswith("1'b"):
                signal_points.setdefault(signal, []).append(place)
        remaining = [cell for cell in remaining if cell[0] != name]

    # Bind each patch signal to a net: base nets by the repeater copy of
    # the right polarity nearest the spare that reads it, new nets otherwise
    edits = []
    changed = set()
    dbu = 1000

    def copy_near(port, where):
        net, parity = bound[port]
        if port.startswith("read_bit"):
            return net
        copies = [n for n, p in tree_nets(netlist, net).items() if p == parity]
        if not copies:
            fail(f"no net of {port} in the wanted polarity")
        return min(copies, key=lambda n: min((distance(pt, where) for pt in location_of_net(n)), default=1e12))

    new_nets = {}
    for name, master, pins in patch_cells:
        spare = assigned[name]
        for pin, signal in pins.items():
            if pin in OUTPUT_PINS:
                if signal in ports and ports[signal] == "output":
                    new_nets[signal] = f"eco_{signal}"
                elif master.startswith("SDF"):
                    new_nets[signal] = netlist.pin_net(spare, "QN")
                else:
                    new_nets[signal] = f"eco_{signal}"

    for name, master, pins in patch_cells:
        spare = assigned[name]
        where = placement.place[spare]
        for pin, signal in pins.items():
            if pin in OUTPUT_PINS:
                net = new_nets[signal]
                if not master.startswith("SDF"):
                    edits.append(("create_net", net))
                    edits.append(("connect", spare, pin, net))
                changed.add(net)
                continue
            if signal.startswith("1'b0"):
                if netlist.pin_net(spare, pin) != f"{island_of(spare)[0]}_low":
                    fail(f"{spare}/{pin} is not on its island's low tie")
                continue
            if signal in bound:
                net = copy_near(signal, where)
            elif signal in new_nets:
                net = new_nets[signal]
            else:
                fail(f"signal {signal} of {name} has no driver")
            old = netlist.pin_net(spare, pin)
            if old:
                changed.add(old)
            edits.append(("connect", spare, pin, net))
            changed.add(net)

    # Move the read flops' D pins onto the patch
    for bit in (1, 31):
        flop = read_flops[bit]
        old = netlist.pin_net(flop, "D")
        edits.append(("connect", flop, "D", new_nets[f"next_read_bit_{bit}"]))
        changed.add(old)

    # Move the last-error flops' select pins onto the patch, at the highest
    # repeater whose loads are all theirs
    wanted = {(cell, pin): "error_hold" for cell, pin in hold_pins}
    wanted.update({(cell, pin): "error_load" for cell, pin in load_pins})

    def exclusive(net, parity):
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if is_repeater(master) and pin == "A":
                if not exclusive(netlist.pin_net(cell, "Y"), parity ^ inverts(master)):
                    return False
            elif wanted.get((cell, pin)) != ("error_hold" if parity == 0 else "error_load"):
                return False
        return True

    moved = []

    def rewire(net, parity):
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if is_repeater(master) and pin == "A":
                out = netlist.pin_net(cell, "Y")
                out_parity = parity ^ inverts(master)
                if exclusive(out, out_parity):
                    signal = "error_hold" if parity == 0 else "error_load"
                    moved.append((cell, "A", net, signal))
                    for below in tree_nets(netlist, out):
                        for load in netlist.loads.get(below, []):
                            wanted.pop(load, None)
                else:
                    rewire(out, out_parity)
            elif (cell, pin) in wanted:
                moved.append((cell, pin, net, wanted.pop((cell, pin))))

    rewire(error_root, 0)
    for (cell, pin), signal in sorted(wanted.items()):
        moved.append((cell, pin, netlist.pin_net(cell, pin), signal))
    covered = set()
    for cell, pin, net, signal in moved:
        edits.append(("connect", cell, pin, new_nets[signal]))
        changed.add(net)
    say(f"Last-error select pins: {len(hold_pins)} hold and {len(load_pins)} load, "
        f"moved as {len(moved)} pins (at repeaters where a branch serves only them)")

    # Endpoints whose paths the patch changes
    for flop in [assigned[name] for name, master, _ in patch_cells if master.startswith("SDF")] + \
            [read_flops[1], read_flops[31]] + error_flops:
        edits.append(("endpoint", flop))

    with open(args.edits, "w") as handle:
        handle.write("# Generated by eco/metal_map.py from the routed base and eco/hold_error_patch.v\n")
        for edit in edits:
            handle.write(" ".join(edit) + "\n")

    say()
    say("Spare cells used")
    say(f"  {'patch cell':20s} {'spare cell':24s} {'master':22s} {'x um':>8s} {'y um':>8s}")
    for name, master, _ in patch_cells:
        spare = assigned[name]
        x, y = placement.place[spare]
        say(f"  {name:20s} {spare:24s} {master:22s} {x / dbu:8.2f} {y / dbu:8.2f}")
    by_island = {}
    for spare in assigned.values():
        island, kind = island_of(spare)
        by_island.setdefault(island, []).append(kind)
    say()
    say("Spare cells used by island")
    for island in sorted(by_island):
        say(f"  {island}: {', '.join(sorted(by_island[island]))}")
    by_master = {}
    for name, master, _ in patch_cells:
        by_master[master] = by_master.get(master, 0) + 1
    say()
    say("Spare cells used by master")
    for master in sorted(by_master):
        say(f"  {master:24s} {by_master[master]}")
    say()
    say(f"Nets whose pins change: {len(changed)}")
    for net in sorted(changed):
        say(f"  {net}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


def source_register(netlist, net):
    """Name of the flop behind a net, through repeaters"""
    root, _ = root_of(netlist, net)
    if root in netlist.driver:
        cell = netlist.driver[root][0]
        if re.match(r"(SDF|DFF)", netlist.master(cell)):
            return cell
    return ""


def clock_port(netlist, flop):
    """The clock port or clock gate output above a flop's clock pin"""
    net = netlist.pin_net(flop, "CLK")
    while net in netlist.driver:
        cell, _ = netlist.driver[net]
        master = netlist.master(cell)
        if not is_repeater(master):
            return net
        net = netlist.pin_net(cell, "A")
    return net


if __name__ == "__main__":
    main()
