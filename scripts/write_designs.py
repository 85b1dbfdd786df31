#!/usr/bin/env python3
"""Design descriptions for sign-off."""

import glob
import json
import sys

# The groups and workload runs take the seeds that showed the reserved entry
# left by a grant's last resend (seed 5) and the drain's stall on the next
# victim (seed 2), which their first seed passed
BENCH_RUNS = [
    "+test=operations",
    "+test=misses",
    "+test=congestion",
    "+test=groups +seed=5",
    "+test=register_resets",
    "+test=errors",
    "+test=core_resets",
    "+test=workload +seed=2",
    "+test=miss_burst",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=random +seed=4",
]

MACRO_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv"]


def sources(pattern):
    found = sorted(glob.glob(pattern))
    if not found:
        sys.exit(f"no files match {pattern}")
    return found


common = sources("rtl/common/*.sv")
slice_rtl = sources("rtl/slice/*.sv")
top_rtl = sources("rtl/top/*.sv")
bench = ["tb/ahc_reference_pkg.sv"] + [f for f in sources("tb/ahc_*.sv") if f != "tb/ahc_reference_pkg.sv"]

cluster = {
    "top": "ahc_cluster",
    "files": common + slice_rtl + top_rtl,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
        {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "ahc_tb",
        "files": MACRO_MODELS + bench,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": BENCH_RUNS,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/interface.rst",
    "model": "tb/ahc_reference_pkg.sv",
    "macros": ["ahc_slice", "fakeram7_64x256", "fakeregfile_128x64"],
    "platform": "asap7",
    "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/ahc_cluster.sdc"]},
    "goal": None,
    "lineage": {"kind": "own", "documents": []},
}

slice = {
    "top": "ahc_slice",
    "files": common + slice_rtl,
    "inc": [],
    "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
    "reset": {"port": "core_rst_n", "active": "low", "sync": True},
    "bench": {
        "top": "ahc_tb",
        "files": top_rtl + MACRO_MODELS + bench,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": BENCH_RUNS,
        "timescale": "1ns/1ps",
        "instance": "dut.g_slice[0].u_slice",
    },
    "spec": "doc/spec.rst",
    "model": "tb/ahc_reference_pkg.sv",
    "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
    "platform": "asap7",
    "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/ahc_slice.sdc"]},
    "goal": None,
    "lineage": {"kind": "own", "documents": []},
}

# Write both descriptions
for name, design in (("ahc_cluster", cluster), ("ahc_slice", slice)):
    path = f"designs/{name}.json"
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"wrote {path}: {len(design['files'])} RTL files")
