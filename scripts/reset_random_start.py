#!/usr/bin/env python3
"""reset_both from random start states"""

import argparse
import concurrent.futures
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from scan_shift_sim import (ROOT, add_design_options, bench_model, design_defines, design_files, design_path,
                            netlist_statements, use_design, verilog_name, write_cell_models)

TEST = "reset_both"
SEEDS = list(range(1, 13))
RUN_TIMEOUT_S = 600
NETLIST_RUN_TIMEOUT_S = 3600

# The netlist runs under a wrapper that samples the start state
PROBE_TOP = "random_start_top"

# Sample after the 20 ps delay of the register outputs in the cell models and
# before the first clock edge, which the bench gives hclk at 0.31 ns at the earliest
PROBE_TIME_NS = 0.1
SAMPLE_FLOPS = 16

# Two seeds must differ in about half of the bits of a start state drawn bit by bit
PAIR_DIFFERENCE = (0.25, 0.75)


def bench_files(replace=None):
    """Return the RTL, the macro models and the bench, in compile order."""
    with open(design_path()) as design_file:
        design = json.load(design_file)
    rtl, models = design_files()
    if replace:
        rtl = [replace.get(os.path.basename(path), path) for path in rtl]
    return rtl + models + testbench_files(design), design["top"], design["bench"]["top"]


def testbench_files(design):
    return [os.path.join(ROOT, path) for path in design["bench"]["files"] if not bench_model(path)]


def core_period_ns():
    """Return the period of the first clock, which the bench takes as clk's."""
    with open(design_path()) as design_file:
        return json.load(design_file)["clocks"][0]["period_ns"]


def run_seed(template, list_path, dut, top, seed, work, timeout=RUN_TIMEOUT_S):
    """Run one seed and return a problem, or None when it passed, and the output."""
    words = shlex.split(template)
    command = [word.format(files=list_path, top=top, seed=seed, dut=dut) for word in words]
    command += [f"+test={TEST}", f"+seed={seed}", f"+period_ns={core_period_ns()}"]
    log_path = os.path.join(work, f"seed_{seed}.log")
    with open(os.path.join(work, f"seed_{seed}.cmd"), "w") as record:
        record.write(f"cd {shlex.quote(ROOT)} && {shlex.join(command)}\n")

    # The bench reads its case sets relative to the project's root
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s", ""
    except OSError as error:
        return f"the simulator did not start: {error}", ""
    with open(log_path, "w") as log:
        log.write(output)

    lines = [line for line in output.splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        return f"{len(errors)} errors, first: {errors[0]}", output
    if code != 0:
        return f"exit code {code}, log in {log_path}", output
    if "BENCH FAIL" in output or not lines or lines[-1].strip() != "BENCH PASS":
        return f"no BENCH PASS at the end, log in {log_path}", output
    return None, output


def check(template, work, replace=None):
    """Run every seed on the RTL and return the number that failed."""
    if not template:
        print("FAIL no simulator command given")
        return len(SEEDS)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    files, dut, top = bench_files(replace)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {missing[0]} is missing")
        return len(SEEDS)
    list_path = os.path.join(work, "files.f")
    with open(list_path, "w") as listing:
        listing.write("\n".join(design_defines() + files) + "\n")

    failed = 0
    for seed in SEEDS:
        start = time.monotonic()
        problem, _ = run_seed(template, list_path, dut, top, seed, work)
        seconds = time.monotonic() - start
        if problem:
            failed += 1
            print(f"seed {seed}: FAIL ({seconds:.1f} s) {problem}", flush=True)
        else:
            print(f"seed {seed}: pass ({seconds:.1f} s)", flush=True)
    print(f"{TEST} from random start states: {len(SEEDS) - failed} of {len(SEEDS)} seeds pass")
    return failed


# Cell and macro models of a netlist run

def sequential_cells(text):
    """Map each sequential cell of the models to the port or net that holds its state.

    The kit's flops and latches keep their state in a sequential table,
    which a buffer drives onto the output where the cell has one. The tables
    named *_err only flag timing errors and are passed over.
    """
    tables = set()
    for found in re.finditer(r"^primitive\s+(\w+)\s*\(\s*(\w+)(.*?)^endprimitive", text, re.M | re.S):
        name, output, body = found.groups()
        if not name.endswith("_err") and re.search(rf"\breg\s+{output}\s*;", body):
            tables.add(name)
    cells = {}
    for found in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S):
        name, body = found.groups()
        for instance in re.finditer(r"^\s*(\w+)\s*(?:\w+\s*)?\(\s*(\w+)\s*,", body, re.M):
            if instance.group(1) in tables:
                state = instance.group(2)
                port = re.search(rf"^\s*buf\s*(?:#\s*\([^)]*\)\s*)?\(\s*(\w+)\s*,\s*{state}\s*\)", body, re.M)
                cells[name] = port.group(1) if port else state
                break
    return cells


def model_registers(paths):
    """Map each module of the bench's models to its registers, as (name, words or 0)."""
    models = {}
    for path in paths:
        with open(path) as model:
            text = model.read()
        for found in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S):
            name, body = found.groups()
            registers = []
            for register in re.finditer(r"\breg\s*(?:\[[^\]]+\])?\s*(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*[;,)]",
                                        body):
                words = abs(int(register.group(4)) - int(register.group(3))) + 1 if register.group(2) else 0
                registers.append((register.group(1), words))
            models[name] = registers
    return models


def write_gate_cells(platform_dir, models, path):
    """Write the kit's cell models without the cells that the bench's models define.

    The bench's clock gate model stands in for the kit's, as in the RTL
    run, because the testbench counts the edges that each gate passes.
    """
    write_cell_models(platform_dir, path)
    with open(path) as cells_file:
        text = cells_file.read()
    for name in models:
        text = re.sub(rf"^module\s+{name}\b.*?^endmodule\s*$", "", text, flags=re.M | re.S)
    with open(path, "w") as cells_file:
        cells_file.write(text)
    return text


def start_state_targets(netlist_text, cells, models):
    """List the netlist's flops and the registers of its macro models."""
    if len(re.findall(r"^\s*module\s", netlist_text, re.M)) != 1:
        raise ValueError("the netlist must hold exactly one module")
    flops = []
    memories = []
    masters = set()
    for master, instance, _ in netlist_statements(netlist_text):
        masters.add(master)
        if master in cells:
            flops.append((instance, master))
        elif models.get(master):
            memories += [(instance, master, register, words) for register, words in models[master]]
    if not flops:
        raise ValueError("the netlist has no flop of the cell models")
    return flops, memories, masters


def write_probe(flops, memories, cells, netlist_path, path):
    """Write the wrapper that runs the bench and prints the state at power-up."""
    lines = [
        "`timescale 1ns/1ps",
        f"// Random start probe, written by scripts/reset_random_start.py from {netlist_path}",
        "",
        f"module {PROBE_TOP};",
        "",
        "  veena_ppe_tb bench ();",
        "",
        f"  logic [{len(flops) - 1}:0] flops;",
        "  string bits;",
        "  bit unknown;",
        "",
        "  // Print every flop and model register before the first clock edge",
        "  initial begin",
        f"    #({PROBE_TIME_NS});",
    ]
    for index, (instance, master) in enumerate(flops):
        lines.append(f"    flops[{index}] = bench.dut.{verilog_name(instance)}.{cells[master]};")
    lines.append('    $display("random start flops %b", flops);')
    lines.append("    unknown = $isunknown(flops);")
    for index, (instance, _, register, words) in enumerate(memories):
        reference = f"bench.dut.{verilog_name(instance)}.{register}"
        lines.append('    bits = "";')
        if words:
            lines.append(f"    for (int word = {words - 1}; word >= 0; word--) begin")
            lines.append(f'      bits = {{bits, $sformatf("%b", {reference}[word])}};')
            lines.append(f"      unknown |= $isunknown({reference}[word]);")
            lines.append("    end")
        else:
            lines.append(f'    bits = $sformatf("%b", {reference});')
            lines.append(f"    unknown |= $isunknown({reference});")
        lines.append(f'    $display("random start register {index} %s", bits);')
    lines += [
        "",
        "    // Two-state runs have no unknown bits, so end a run that does have them",
        "    if (unknown) begin",
        '      $display("random start state holds unknown bits, run ended");',
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as probe:
        probe.write("\n".join(lines) + "\n")


def read_start_state(output, flops, memories):
    """Return the flop bits, flop 0 first, the register bits by index, and problems."""
    flop_bits = None
    registers = {}
    for line in output.splitlines():
        found = re.match(r"random start flops ([01xzXZ]+)\s*$", line)
        if found:
            flop_bits = found.group(1)[::-1].lower()
        found = re.match(r"random start register (\d+) ([01xzXZ]*)\s*$", line)
        if found:
            registers[int(found.group(1))] = found.group(2).lower()
    if flop_bits is None:
        return None, registers, ["the probe printed no start state"]
    problems = []
    if len(flop_bits) != len(flops):
        problems.append(f"the probe printed {len(flop_bits)} flops, the netlist has {len(flops)}")
    unknown = sum(1 for bit in flop_bits if bit not in "01")
    if unknown:
        problems.append(f"{unknown} of {len(flop_bits)} flops start unknown")
    elif flop_bits.count("1") in (0, len(flop_bits)):
        problems.append(f"every flop starts at {flop_bits[0]}")
    for index, (instance, _, register, words) in enumerate(memories):
        bits = registers.get(index)
        name = f"{instance}.{register}"
        if bits is None:
            problems.append(f"the probe printed no start state of {name}")
        elif "x" in bits or "z" in bits:
            problems.append(f"{name} starts with {len(bits) - bits.count('0') - bits.count('1')} unknown bits")
        elif words and bits.count("1") in (0, len(bits)):
            problems.append(f"every bit of {name} starts at {bits[0]}")
    return flop_bits, registers, problems


def count_masters(instances):
    counts = {}
    for _, master in instances:
        counts[master] = counts.get(master, 0) + 1
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))


def describe_start_state(flop_bits, registers, sample):
    ones = flop_bits.count("1")
    known = flop_bits.count("0") + ones
    register_bits = "".join(registers[index] for index in sorted(registers))
    register_ones = register_bits.count("1")
    text = (f"{len(flop_bits)} flops, {ones} at 1 ({100.0 * ones / len(flop_bits):.1f}%), "
            f"{len(flop_bits) - known} unknown; {len(registers)} model registers of {len(register_bits)} bits, "
            f"{register_ones} at 1 ({100.0 * register_ones / max(1, len(register_bits)):.1f}%)")
    return text + f"; sample {''.join(flop_bits[index] for index in sample)}"


def compare_start_states(states, flops, memories):
    """Check that the seeds drew different start states, and return problems."""
    problems = []
    seeds = sorted(states)
    if len(seeds) < 2:
        return ["fewer than two seeds reported a start state"]
    print("Start states between seeds:")
    for first, second in zip(seeds, seeds[1:]):
        flop_a, registers_a = states[first]
        flop_b, registers_b = states[second]
        share = sum(a != b for a, b in zip(flop_a, flop_b)) / len(flop_a)
        bits_a = "".join(registers_a[index] for index in sorted(registers_a))
        bits_b = "".join(registers_b[index] for index in sorted(registers_b))
        register_share = sum(a != b for a, b in zip(bits_a, bits_b)) / max(1, len(bits_a))
        print(f"  seeds {first} and {second}: {100.0 * share:.1f}% of flops and "
              f"{100.0 * register_share:.1f}% of model register bits differ")
        for label, value in (("flops", share), ("model register bits", register_share)):
            if not PAIR_DIFFERENCE[0] <= value <= PAIR_DIFFERENCE[1]:
                problems.append(f"seeds {first} and {second} differ in {100.0 * value:.1f}% of {label}, "
                                f"outside {100 * PAIR_DIFFERENCE[0]:.0f} to {100 * PAIR_DIFFERENCE[1]:.0f}%")

    # A flop drawn at random keeps one value over n seeds with probability 2^(1-n)
    constant = [index for index in range(len(flops)) if len({states[seed][0][index] for seed in seeds}) == 1]
    expected = len(flops) * 2.0 ** (1 - len(seeds))
    limit = math.ceil(3 * expected) + 10
    print(f"  {len(constant)} of {len(flops)} flops keep one value over {len(seeds)} seeds "
          f"({expected:.1f} expected by chance, at most {limit} allowed)")
    if len(constant) > limit:
        masters = {}
        for index in constant:
            masters[flops[index][1]] = masters.get(flops[index][1], 0) + 1
        problems.append(f"{len(constant)} flops keep one value over every seed: "
                        + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    for index, (instance, _, register, words) in enumerate(memories):
        if words and len({states[seed][1].get(index) for seed in seeds}) == 1:
            problems.append(f"{instance}.{register} starts the same in every seed")
    return problems


def netlist_check(args, netlist_path, work, template=None, stop_at_failure=False, seeds=SEEDS):
    """Run the seeds on a netlist and return the failures, as (seed, problem)."""
    template = template if template is not None else args.gate_simulator
    if not template:
        print("FAIL no simulator command given for the netlist")
        return [(None, "no simulator command given")]
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(design_path()) as design_file:
        design = json.load(design_file)
    model_paths = design_files()[1]
    bench = testbench_files(design)
    missing = [path for path in model_paths + bench + [netlist_path] if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {missing[0]} is missing")
        return [(None, f"{missing[0]} is missing")]

    # Cell models, and the state that the probe prints
    models = model_registers(model_paths)
    try:
        cells_path = os.path.join(work, "cells.v")
        cells = sequential_cells(write_gate_cells(args.platform_dir, models, cells_path))
        with open(netlist_path) as netlist:
            flops, memories, masters = start_state_targets(netlist.read(), cells, models)
    except (OSError, ValueError) as error:
        print(f"FAIL the netlist run can't be set up: {error}")
        return [(None, str(error))]
    probe_path = os.path.join(work, "random_start_probe.sv")
    write_probe(flops, memories, cells, netlist_path, probe_path)
    print(f"netlist {netlist_path}: {len(flops)} flops ({count_masters(flops)}), "
          f"bench models {count_masters({(instance, master) for instance, master, _, _ in memories})}", flush=True)
    physical = sorted(master for master in masters if re.match(r"(TAPCELL|FILLER|DECAP)", master))
    if physical:
        print(f"physical cells without state: {', '.join(physical)}")
    sample = [index * len(flops) // SAMPLE_FLOPS for index in range(min(SAMPLE_FLOPS, len(flops)))]
    print("sample flops, in the order of the printed bits:")
    for index in sample:
        print(f"  {flops[index][0]}")

    list_path = os.path.join(work, "files.f")
    with open(list_path, "w") as listing:
        listing.write("\n".join(design_defines() + [cells_path] + model_paths + [os.path.abspath(netlist_path)]
                                + bench + [probe_path]) + "\n")

    failures = []
    states = {}
    finished = []
    total = time.monotonic()

    def run(seed):
        start = time.monotonic()
        problem, output = run_seed(template, list_path, design["top"], PROBE_TOP, seed, work, NETLIST_RUN_TIMEOUT_S)
        return seed, problem, output, time.monotonic() - start

    # Start no new seed after a failure where one failure is enough
    pending = list(seeds)
    running = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        while pending or running:
            while pending and len(running) < args.jobs and not (stop_at_failure and failures):
                running.add(pool.submit(run, pending.pop(0)))
            if not running:
                break
            done, running = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in sorted(done, key=lambda item: item.result()[0]):
                seed, problem, output, seconds = future.result()
                finished.append(seed)
                flop_bits, registers, state_problems = read_start_state(output, flops, memories)
                if flop_bits is not None and not state_problems:
                    states[seed] = (flop_bits, registers)
                    print(f"seed {seed}: start state {describe_start_state(flop_bits, registers, sample)}")
                problems = [f"start state: {text}" for text in state_problems] + ([problem] if problem else [])
                if problems:
                    failures.append((seed, problems[0]))
                    print(f"seed {seed}: FAIL ({seconds:.1f} s) {'; '.join(problems)}", flush=True)
                else:
                    print(f"seed {seed}: pass ({seconds:.1f} s)", flush=True)
    if len(seeds) > 1 and not stop_at_failure:
        for problem in compare_start_states(states, flops, memories):
            print(f"FAIL {problem}")
            failures.append((None, problem))
    passed = len(finished) - len({seed for seed, _ in failures if seed is not None})
    print(f"{TEST} on the netlist from random start states: {passed} of {len(finished)} seeds pass, "
          f"{time.monotonic() - total:.0f} s in all")
    return failures


# Broken copy for the self-test: the checks gated by the registered reset alone, as before the fix

def ungate_checks(work):
    replace = {}
    for path in design_files()[0]:
        with open(path) as source:
            text = source.read()
        changed, count = re.subn(r"\brst_n && !reset\b", "!reset", text)
        if count:
            copy = os.path.join(work, os.path.basename(path))
            with open(copy, "w") as out:
                out.write(changed)
            replace[os.path.basename(path)] = copy
    return replace


# Broken netlist for the self-test: the write port's valid flop holds its
# value through the port reset (reset_first or reset_second) instead of clearing

def pin_net(statement, pin):
    found = re.search(rf"\.{pin}\(\s*([^()]*?)\s*\)", statement.group(3))
    if not found:
        raise ValueError(f"no pin {pin} on {statement.group(2)}")
    return found.group(1), statement.start(3) + found.start(1), statement.start(3) + found.end(1)


def drop_valid_reset(text):
    statements = {instance: found for _, instance, found in netlist_statements(text)}

    def find(prefix):
        names = [name for name in statements if name.startswith(prefix)]
        if len(names) != 1:
            raise ValueError(f"{len(names)} flops named {prefix}* in the netlist")
        return statements[names[0]]

    valid = find("u_write.wr_valid$")
    first, _, _ = pin_net(find("u_reset_sync.reset_first$"), "QN")
    second, _, _ = pin_net(find("u_reset_sync.reset_second$"), "QN")
    valid_qn, _, _ = pin_net(valid, "QN")
    data, start, end = pin_net(valid, "D")
    held = "random_start_selftest_d"
    text = text[:start] + held + text[end:]
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    text = text[:header.end()] + f"\n wire {held};" + text[header.end():]
    tail = text.rindex("endmodule")
    return (text[:tail] + f" assign {held} = (!{first} || !{second}) ? !{valid_qn} : {data};\n"
            + text[tail:]), valid.group(2).lstrip("\\")


def netlist_selftest(args):
    ok = True
    work = os.path.join(args.work, "selftest_netlist")
    print(f"\nSelf-test: the unchanged netlist {args.netlist}, seeds 1 to 4")
    if netlist_check(args, args.netlist, os.path.join(work, "unchanged"), seeds=SEEDS[:4]):
        print("SELFTEST FAIL: the unchanged netlist does not pass")
        return False

    print("\nSelf-test: the write port's valid flop holding its value through the port reset, expecting a failure")
    source_dir = os.path.join(work, "broken_source")
    shutil.rmtree(source_dir, ignore_errors=True)
    os.makedirs(source_dir)
    try:
        with open(args.netlist) as netlist:
            broken, instance = drop_valid_reset(netlist.read())
    except (OSError, ValueError) as error:
        print(f"SELFTEST FAIL: {error}")
        return False
    broken_path = os.path.join(source_dir, os.path.basename(args.netlist))
    with open(broken_path, "w") as out:
        out.write(broken)
    print(f"patched: {instance}")
    failures = netlist_check(args, broken_path, os.path.join(work, "broken"), stop_at_failure=True)
    bench_failures = [(seed, problem) for seed, problem in failures if seed and not problem.startswith("start state")]
    if bench_failures:
        print(f"SELFTEST pass: seed {bench_failures[0][0]} fails: {bench_failures[0][1]}")
    else:
        print(f"SELFTEST FAIL: the broken netlist was not caught by the bench: {failures or 'every seed passed'}")
        ok = False

    print("\nSelf-test: the netlist in four states, where every flop starts unknown, expecting a failure")
    failures = netlist_check(args, args.netlist, os.path.join(work, "four_state"), template=args.four_state_simulator,
                             seeds=SEEDS[:1])
    start = [problem for seed, problem in failures if problem.startswith("start state")]
    if start:
        print(f"SELFTEST pass: {start[0]}")
    else:
        print(f"SELFTEST FAIL: the four-state start was not caught: {failures or 'the seed passed'}")
        ok = False
    return ok


def selftest(args):
    print("Self-test: the unchanged RTL first")
    if check(args.simulator, os.path.join(args.work, "rtl")):
        print("SELFTEST FAIL: the unchanged RTL does not pass")
        return False
    print("\nSelf-test: the checks gated by the registered reset alone, expecting a failure")
    source_dir = os.path.join(args.work, "selftest_source")
    shutil.rmtree(source_dir, ignore_errors=True)
    os.makedirs(source_dir)
    replace = ungate_checks(source_dir)
    if not replace:
        print("SELFTEST FAIL: no check gated by rst_n found in the RTL")
        return False
    print(f"patched: {', '.join(sorted(replace))}")
    if not check(args.simulator, os.path.join(args.work, "selftest"), replace):
        print("SELFTEST FAIL: the patched RTL passed")
        return False
    print("SELFTEST pass: the patched RTL fails")
    if args.netlist:
        return netlist_selftest(args)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("RANDOM_START_SIM_COMMAND", ""),
                        help="command template with {files}, {top}, {seed} and {dut}")
    parser.add_argument("--netlist", help="gate-level netlist to run from random start states as well")
    parser.add_argument("--gate-simulator", default=os.environ.get("RANDOM_START_GATE_SIM_COMMAND", ""),
                        help="the same for the netlist")
    parser.add_argument("--four-state-simulator", default=os.environ.get("GATE_SIM_COMMAND", ""),
                        help="four-state netlist command for the self-test, with {files}, {top} and {seed}")
    parser.add_argument("--platform-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--jobs", type=int, default=1, help="netlist seeds simulated at once")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_random_start"))
    parser.add_argument("--selftest", action="store_true",
                        help="check that broken copies of the RTL and the netlist fail")
    add_design_options(parser)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.jobs = max(1, args.jobs)
    try:
        use_design(args.design, args.config)
    except (OSError, ValueError) as error:
        print(f"Random start check: FAIL ({error})")
        return 1
    print(f"Design description {os.path.relpath(design_path(), ROOT)}")
    if args.netlist:
        args.netlist = os.path.abspath(args.netlist)
    if args.selftest:
        return 0 if selftest(args) else 1

    print(f"{TEST} on the RTL from random start states, seeds {SEEDS[0]} to {SEEDS[-1]}")
    failed = check(args.simulator, os.path.join(args.work, "rtl"))
    if args.netlist:
        print(f"\n{TEST} on {args.netlist} from random start states, seeds {SEEDS[0]} to {SEEDS[-1]}")
        failed += len(netlist_check(args, args.netlist, os.path.join(args.work, "netlist")))
    print(f"Random start check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
