#!/usr/bin/env python3
"""Design descriptions of the sign-off levels"""

import argparse
import difflib
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "scripts/design_descriptions.py"

# Sources shared by every level, in compile order
RTL_FILES = [
    "rtl/ppe_fetch_staging.sv",
    "rtl/ppe_fetch.sv",
    "rtl/ppe_ram_1p_256x32.sv",
    "rtl/ppe_free_frames.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_lane_copy.sv",
    "rtl/ppe_lane_history.sv",
    "rtl/ppe_lane_parse.sv",
    "rtl/ppe_ram_2p_128x64.sv",
    "rtl/ppe_ram_2p_64x64.sv",
    "rtl/ppe_lane.sv",
    "rtl/ppe_ram_1p_64x28.sv",
    "rtl/ppe_reclaim.sv",
    "rtl/ppe_sync.sv",
    "rtl/ppe_regs_ahb.sv",
    "rtl/ppe_regs_file.sv",
    "rtl/ppe_regs.sv",
    "rtl/ppe_reset_sync.sv",
    "rtl/ppe_tracker.sv",
    "rtl/ppe_write_pack.sv",
    "rtl/ppe_write.sv",
    "rtl/veena_ppe.sv",
]

BENCH_FILES = [
    "tb/macros/ICGx1_ASAP7_75t_L.v",
    "tb/veena_ppe_tb_pkg.sv",
    "tb/veena_ppe_read_memory.sv",
    "tb/veena_ppe_tb.sv",
]

BENCH_RUNS = [
    "+test=workload",
    "+test=directed",
    "+test=raw",
    "+test=errors",
    "+test=backpressure",
    "+test=order",
    "+test=frames",
    "+test=reclaim_full",
    "+test=ahb",
    "+test=reset_core",
    "+test=reset_ahb",
    "+test=reset_both",
]

MACROS = [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_64x28",
]

# The 64-entry input buffer wrapper and its macro, which the 1 KiB
# input buffer of the faster part replaces
SMALL_BUFFER_FILE = "rtl/ppe_ram_2p_64x64.sv"
SMALL_BUFFER_MACRO = "fakeregfile_64x64"

# Parts: clk period, input buffer, extra bench options by run, defines
PARTS = {
    "base": {
        "period_ns": 1.0,
        "small_buffer": True,
        "run_options": {},
        "defines": None,
    },
    "ddr4800": {
        "period_ns": 0.833,
        "small_buffer": False,
        "run_options": {"+test=raw": "+order_latency=89", "+test=order": "+order_latency=89"},
        "defines": {"PPE_INPUT_BUFFER_1K": "1"},
    },
}

# Folder of the patched RTL and bench copies that make writes for the metal ECO
METAL_ECO_SOURCES = "build/metal_eco"

# Sign-off levels: design description, part, functional flow SDC and the
# folder that holds the level's rtl/ and tb/, None for the released ones
LEVELS = [
    ("design.json", "base", "constraints/veena_ppe_func.sdc", None),
    ("design_eco.json", "base", "constraints/veena_ppe_eco_func.sdc", None),
    ("design_ddr4800.json", "ddr4800", "constraints/veena_ppe_ddr4800_func.sdc", None),
    ("design_ddr4800_eco.json", "ddr4800", "constraints/veena_ppe_ddr4800_eco_func.sdc", None),
    ("design_metal_eco.json", "base", "constraints/veena_ppe_func.sdc", METAL_ECO_SOURCES),
]


def describe(part_name, sdc, sources=None):
    """Return the design description of one level as a dict in file order."""
    part = PARTS[part_name]
    period = part["period_ns"]

    # leave the small input buffer out of the faster part
    files = [path for path in RTL_FILES if part["small_buffer"] or path != SMALL_BUFFER_FILE]
    macros = [name for name in MACROS if part["small_buffer"] or name != SMALL_BUFFER_MACRO]

    # take the RTL and the bench from the patched copies
    bench_files = BENCH_FILES
    if sources:
        files = [f"{sources}/{path}" for path in files]
        bench_files = [f"{sources}/{path}" for path in bench_files]

    # add the part's options to their runs
    runs = []
    for run in BENCH_RUNS:
        options = part["run_options"].get(run)
        runs.append(f"{run} {options}" if options else run)

    design = {
        "generated": f"by {GENERATOR} from its own tables; edit those and run it again",
        "top": "veena_ppe",
        "files": files,
        "inc": [],
        "clocks": [
            {"port": "clk", "period_ns": period, "target_ns": period},
            {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "hreset_n", "active": "low", "sync": True}],
        "bench": {
            "top": "veena_ppe_tb",
            "files": bench_files,
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": runs,
        },
        "spec": "doc/interface.rst",
        "model": "model/ppe_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "flow/config.mk", "sdc": [sdc]},
        "goal": {"figure": "bench_cycles_per_page", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if part["defines"]:
        design["defines"] = part["defines"]
    return design


def render(design):
    return json.dumps(design, indent=2) + "\n"


def check(folder):
    """Compare every committed description with the generated text."""
    stale = []
    for name, part, sdc, sources in LEVELS:
        path = os.path.join(folder, name)
        expected = render(describe(part, sdc, sources))
        try:
            with open(path) as committed:
                actual = committed.read()
        except OSError as error:
            print(f"FAIL {name}: {error}")
            stale.append(name)
            continue
        if actual == expected:
            print(f"ok   {name}")
            continue
        print(f"FAIL {name} differs from what {GENERATOR} writes:")
        diff = difflib.unified_diff(actual.splitlines(), expected.splitlines(),
                                    f"{name} (committed)", f"{name} (generated)", lineterm="")
        print("\n".join(f"  {line}" for line in diff))
        stale.append(name)
    if stale:
        print(f"Design descriptions: FAIL, {len(stale)} stale ({', '.join(stale)}); run {GENERATOR}")
        return 1
    print(f"Design descriptions: PASS, all {len(LEVELS)} as generated")
    return 0


def write(folder):
    """Write every description whose text has changed, so that make sees no new date otherwise."""
    for name, part, sdc, sources in LEVELS:
        path = os.path.join(folder, name)
        text = render(describe(part, sdc, sources))
        if os.path.isfile(path):
            with open(path) as committed:
                if committed.read() == text:
                    print(f"unchanged {name}")
                    continue
        with open(path, "w") as out:
            out.write(text)
        print(f"wrote     {name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail if a committed description is not what this script writes")
    parser.add_argument("--dir", default=ROOT, help="folder of the descriptions, the project's root by default")
    args = parser.parse_args()
    folder = os.path.abspath(args.dir)
    return check(folder) if args.check else write(folder)


if __name__ == "__main__":
    sys.exit(main())
