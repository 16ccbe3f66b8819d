#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import json
import tomllib
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# The part's design description and sign-off configuration, the base's by
# default; --design and --config name another level's
DESIGN_JSON = os.path.join(ROOT, os.environ.get("DESIGN_JSON") or "design.json")
SIGNOFF_CONFIG = os.path.join(ROOT, os.environ.get("PART_CONFIG") or os.path.join("signoff", "veena_ppe.toml"))

# Bench models of cells and macros stand in a folder tb/macros, which a
# patched copy of the testbench keeps below its own folder
BENCH_MODEL = re.compile(r"(^|/)tb/macros/[^/]+$")

BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
BENCH_TOP = "scan_shift_tb"
SCAN_PORTS = 8
SIMULATION_TIMEOUT_S = 1200

# The kit's own clock gate model stands in for the bench's
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_L.v"

# Kit cell models, typical RVT only, copied under each threshold voltage
CELL_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]

# A register output changes this long after its clock edge, in ns
CLOCK_TO_OUTPUT_NS = 0.02


def write_cell_models(platform_dir, path):
    """Write a run-time copy of the kit's cell models for every threshold voltage.

    The models have no delay outside their timing blocks, which the gate
    runs leave out. Register outputs get a small delay, so that a flop behind
    a clock gate never sees the new value of a flop clocked a delta earlier.
    """
    source_dir = os.path.join(platform_dir, "verilog", "stdcell")
    texts = []
    for name in CELL_MODEL_FILES:
        source = os.path.join(source_dir, name)
        if not os.path.isfile(source):
            raise FileNotFoundError(f"cell model {source} is missing")
        with open(source) as model:
            texts.append(model.read())
    text = "\n".join(texts)
    text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                            rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", text, flags=re.M)
    if delayed == 0:
        raise ValueError("no register outputs found in the cell models")
    with open(path, "w") as out:
        for vt in THRESHOLDS:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            out.write("\n")
    return path


def use_design(design=None, config=None):
    """Take the design description and sign-off configuration of another level, from the project's root."""
    global DESIGN_JSON, SIGNOFF_CONFIG
    if design:
        DESIGN_JSON = os.path.join(ROOT, design)
    if config:
        SIGNOFF_CONFIG = os.path.join(ROOT, config)
    for path in (DESIGN_JSON, SIGNOFF_CONFIG):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"{os.path.relpath(path, ROOT)} is missing")
    with open(SIGNOFF_CONFIG, "rb") as config_file:
        try:
            tomllib.load(config_file)
        except tomllib.TOMLDecodeError as error:
            raise ValueError(f"{os.path.relpath(SIGNOFF_CONFIG, ROOT)} can't be read: {error}")


def design_path():
    return DESIGN_JSON


def bench_model(path):
    return bool(BENCH_MODEL.search(path.replace(os.sep, "/")))


def add_design_options(parser):
    parser.add_argument("--design", help="design description of another level, such as design_metal_eco.json")
    parser.add_argument("--config", help="sign-off configuration that names that level's SRAM models")


def design_defines():
    """Return the design description's defines as file-list options."""
    with open(DESIGN_JSON) as design_file:
        design = json.load(design_file)
    return [f"+define+{name}={value}" for name, value in (design.get("defines") or {}).items()]


def design_files():
    """Return the RTL files and the macro models that the bench uses."""
    with open(DESIGN_JSON) as design_file:
        design = json.load(design_file)
    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    models = [os.path.join(ROOT, path) for path in design["bench"]["files"] if bench_model(path)]

    # take the SRAM models from the sign-off configuration, which names them once
    with open(SIGNOFF_CONFIG, "rb") as config_file:
        config = tomllib.load(config_file)
    for macro in config.get("macro", []):
        for path in macro.get("model", []):
            full = os.path.join(ROOT, path)
            if full not in models:
                models.append(full)
    return rtl, models


def gate_models(extra):
    """Macro models for a netlist, where the kit's cell models give the clock gate."""
    _, models = design_files()
    models = [path for path in models if os.path.basename(path) != CLOCK_GATE_MODEL]
    return models + [os.path.abspath(path) for path in extra]


def simulator_command(template, files, top, seed):
    if not template:
        raise ValueError("no simulator command given")
    words = shlex.split(template)
    return [word.format(files=files, top=top, seed=seed) for word in words]


def simulate(template, files, top, seed, plusargs, work, name):
    """Run one bench and return its exit code and output."""
    list_path = os.path.join(work, f"{name}.f")
    with open(list_path, "w") as listing:
        listing.write("\n".join(files) + "\n")
    command = simulator_command(template, list_path, top, seed) + plusargs
    log_path = os.path.join(work, f"{name}.log")
    with open(os.path.join(work, f"{name}.cmd"), "w") as record:
        record.write(shlex.join(command) + "\n")
    print(f"{name}: simulating, log in {log_path}", flush=True)
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SIMULATION_TIMEOUT_S)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as timeout:
        partial = timeout.stdout or ""
        if isinstance(partial, bytes):
            partial = partial.decode(errors="replace")
        code, output = -1, partial + f"\ntimed out after {SIMULATION_TIMEOUT_S} s\n"
    except OSError as error:
        code, output = -1, f"could not start the simulator: {error}\n"
    with open(log_path, "w") as log:
        log.write(output)
    return code, output


# Chain file and netlist

def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        for line in chain_file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"bad chain line: {line.strip()}")
            chain, position, _, instance = fields
            chains.setdefault(int(chain), []).append((int(position), instance))
    ordered = {}
    for chain, members in chains.items():
        members.sort()
        if [position for position, _ in members] != list(range(len(members))):
            raise ValueError(f"chain {chain} has gaps in its positions")
        ordered[chain] = [instance for _, instance in members]
    return ordered


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def netlist_statements(text):
    """Yield (master, instance, statement span) for each cell instance."""
    for found in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                             text, re.M | re.S):
        master, instance = found.group(1), found.group(2)
        if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        yield master, instance.lstrip("\\"), found


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"^module\s+veena_ppe\b", text, re.M)
    if not module:
        raise ValueError(f"{path} holds no module veena_ppe")
    width = re.search(r"output\s+\[(\d+):0\]\s+scan_out\s*;", text)
    instances = {instance: master for master, instance, _ in netlist_statements(text)}
    return text, instances, int(width.group(1)) + 1 if width else 0


def write_chain_include(chains, path):
    count = len(chains)
    lengths = [len(chains[chain]) for chain in range(count)]
    with open(path, "w") as out:
        out.write(f"localparam int CHAINS = {count};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n\n")
        out.write("task automatic check_order();\n")
        for chain in range(count):
            for position, instance in enumerate(chains[chain]):
                out.write(f"  check_flop({chain}, {position}, dut.{verilog_name(instance)}.QN);\n")
        out.write("endtask\n")


# One run

def check(args, netlist_path, chains_path, work, label):
    """Simulate the shift and return a list of problems."""
    os.makedirs(work, exist_ok=True)
    print(f"{label}: netlist {netlist_path}, chains {chains_path}", flush=True)
    try:
        text, instances, ports = read_netlist(netlist_path)
    except (OSError, ValueError) as error:
        return [f"the netlist can't be read: {error}"]
    try:
        chains = read_chains(chains_path)
    except (OSError, ValueError) as error:
        return [f"the chain file can't be read: {error}"]

    problems = []
    if ports != SCAN_PORTS:
        problems.append(f"the netlist has {ports} scan outputs, not {SCAN_PORTS}")
    missing = [chain for chain in range(SCAN_PORTS) if chain not in chains]
    extra = [chain for chain in chains if not 0 <= chain < SCAN_PORTS]
    if missing:
        problems.append(f"chains {missing} are missing from the chain file")
    if extra:
        problems.append(f"chains {extra} have no scan port")
    for chain, members in sorted(chains.items()):
        for instance in members:
            master = instances.get(instance)
            if master is None:
                problems.append(f"chain {chain}: {instance} is not in the netlist")
                break
            if not master.startswith("SDFH"):
                problems.append(f"chain {chain}: {instance} is a {master}, not a scan flop")
                break
    if problems:
        return problems
    print(f"{label}: {len(chains)} chains of {', '.join(str(len(chains[c])) for c in sorted(chains))} flops",
          flush=True)

    try:
        cells = write_cell_models(args.platform_dir, os.path.join(work, "cells.v"))
    except (OSError, ValueError) as error:
        return [f"no cell models: {error}"]
    write_chain_include(chains, os.path.join(work, "scan_chains.svh"))
    models = gate_models(args.models)
    for model in models:
        if not os.path.isfile(model):
            return [f"macro model {model} is missing"]
    files = [cells] + models + [os.path.abspath(netlist_path), BENCH]
    files = [f"+incdir+{work}"] + files
    try:
        code, output = simulate(args.simulator, files, BENCH_TOP, args.seed, [f"+seed={args.seed}"], work, "shift")
    except ValueError as error:
        return [str(error)]
    for line in output.splitlines():
        if line.startswith(("chain ", "SCAN ")):
            print(f"{label}: {line}")
    if code != 0:
        problems.append(f"the simulation ended with exit code {code}")
    if "SCAN PASS" not in output or "SCAN FAIL" in output:
        problems.append("the bench did not report SCAN PASS")
    if problems:
        tail = [line for line in output.splitlines() if line.strip()][-10:]
        print("\n".join(f"{label}:   {line}" for line in tail))
    return problems


# Broken copies for the self-test

def drop_member(chains_text):
    lines = chains_text.splitlines(keepends=True)
    last = max(i for i, line in enumerate(lines) if line.split()[:1] == ["0"])
    del lines[last]
    return "".join(lines)


def drop_chain(chains_text):
    return "".join(line for line in chains_text.splitlines(keepends=True) if line.split()[:1] != ["3"])


def si_span(text, instance):
    for _, name, found in netlist_statements(text):
        if name == instance:
            pin = re.search(r"\.SI\(\s*([^()]*?)\s*\)", found.group(3))
            start = found.start(3) + pin.start(1)
            return start, found.start(3) + pin.end(1), pin.group(1)
    raise ValueError(f"{instance} not found")


def replace_spans(text, changes):
    for start, end, value in sorted(changes, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def exchange_neighbours(text, chains):
    """Exchange two neighbouring flops of chain 0 in the wiring alone.

    The chain keeps its length and parity, so only the order check sees it.
    """
    members = chains[0]
    middle = len(members) // 2
    first, second, after = members[middle], members[middle + 1], members[middle + 2]
    first_span = si_span(text, first)
    second_span = si_span(text, second)
    after_span = si_span(text, after)
    return replace_spans(text, [
        (second_span[0], second_span[1], first_span[2]),
        (first_span[0], first_span[1], after_span[2]),
        (after_span[0], after_span[1], second_span[2]),
    ])


def swap_between_chains(text, chains):
    """Swap the scan inputs of one flop in chain 0 and one in chain 1."""
    first = si_span(text, chains[0][len(chains[0]) // 2])
    second = si_span(text, chains[1][len(chains[1]) // 3])
    return replace_spans(text, [(first[0], first[1], second[2]), (second[0], second[1], first[2])])


def selftest(args):
    work = os.path.join(args.work, "selftest")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    print("Self-test: the unchanged inputs first")
    if check(args, args.netlist, args.chains, os.path.join(work, "unchanged"), "unchanged"):
        print("SELFTEST FAIL: the unchanged inputs do not pass")
        return False
    with open(args.netlist) as f:
        netlist_text = f.read()
    with open(args.chains) as f:
        chains_text = f.read()
    chains = read_chains(args.chains)
    cases = [
        ("chain file one flop short", None, drop_member(chains_text)),
        ("chain file without chain 3", None, drop_chain(chains_text)),
        ("two neighbouring flops exchanged in the netlist", exchange_neighbours(netlist_text, chains), None),
        ("links of chains 0 and 1 swapped in the netlist", swap_between_chains(netlist_text, chains), None),
    ]
    failed = 0
    for index, (title, new_netlist, new_chains) in enumerate(cases):
        case_dir = os.path.join(work, f"case_{index}")
        os.makedirs(case_dir)
        netlist_path, chains_path = args.netlist, args.chains
        if new_netlist is not None:
            netlist_path = os.path.join(case_dir, "netlist.v")
            with open(netlist_path, "w") as f:
                f.write(new_netlist)
        if new_chains is not None:
            chains_path = os.path.join(case_dir, "scan_chains.txt")
            with open(chains_path, "w") as f:
                f.write(new_chains)
        print(f"\nSelf-test: {title}, expecting a failure")
        problems = check(args, netlist_path, chains_path, case_dir, f"case {index}")
        if problems:
            print(f"SELFTEST pass {title}: {problems[0]}")
        else:
            print(f"SELFTEST FAIL {title}: the check passed")
            failed += 1
    print(f"\nSelf-test: {len(cases) - failed} of {len(cases)} broken copies caught")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain order file")
    parser.add_argument("--models", nargs="*", default=[], help="more macro models than the bench lists")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIM_COMMAND", ""),
                        help="command template with {files}, {top} and {seed}")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_sim"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true", help="check that broken copies of the inputs fail")
    add_design_options(parser)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    try:
        use_design(args.design, args.config)
    except (OSError, ValueError) as error:
        print(f"Scan shift: FAIL ({error})")
        return 1
    print(f"Design description {os.path.relpath(DESIGN_JSON, ROOT)}, configuration {os.path.relpath(SIGNOFF_CONFIG, ROOT)}")
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            print(f"Scan shift: FAIL ({path} is missing)")
            return 1
    if args.selftest:
        return 0 if selftest(args) else 1
    shutil.rmtree(os.path.join(args.work, "run"), ignore_errors=True)
    problems = check(args, args.netlist, args.chains, os.path.join(args.work, "run"), "scan")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"Scan shift: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
