#!/usr/bin/env python3
# Design descriptions for the sign-off command
#
# Writes design.json (dce_top) and designs/dce_lane.json from the RTL file
# lists, so that the lists are kept in one place. Run it after a file list
# changes and commit both outputs.

import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def read_list(name):
    lines = (root / name).read_text().splitlines()
    files = []
    for line in lines:
        line = line.split("#")[0].split("//")[0].strip()
        if line:
            files.append(line)
    return files


def unique(items):
    seen = []
    for item in items:
        if item not in seen:
            seen.append(item)
    return seen


macros = ["fakeram7_128x64", "fakeram7_256x32", "fakeram7_64x256"]
lane_files = read_list("rtl/lane/files.f")
top_files = unique(lane_files + read_list("rtl/top/files.f"))

top_runs = ["+test=workload", "+test=trees", "+test=scheduler", "+test=history",
            "+test=backpressure", "+test=credits", "+test=registers", "+test=resets",
            "+test=reset_min", "+test=save_random +seed=1", "+test=save_random +seed=2",
            "+test=errors"]
lane_runs = ["+test=vectors", "+test=hand", "+test=stalls +seed=1", "+test=stalls +seed=2",
             "+test=save +seed=1", "+test=save +seed=2", "+test=save_hand", "+test=special",
             "+test=registers", "+test=history", "+test=bytes", "+test=block_ends"]

bench_files = ["tb/dce_tb_pkg.sv", "tb/dce_tb_ring.sv", "tb/dce_top_tb.sv"]
lane_bench_files = ["tb/dce_tb_pkg.sv", "tb/dce_tb_ring.sv", "tb/dce_lane_tb.sv"]

common = {
    "inc": [],
    "spec": "doc/plan.rst",
    "model": "model/dce_model.py",
    "platform": "asap7",
    "lineage": {"kind": "own", "documents": []},
}

top = {
    "top": "dce_top",
    "files": top_files,
    "clocks": [
        {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
        {"port": "ring_clk", "period_ns": 1.0, "target_ns": 1.0},
        {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "ring_rst_n", "active": "low", "sync": False},
        {"port": "cfg_rst_n", "active": "low", "sync": False},
    ],
    "bench": {"top": "dce_top_tb", "files": bench_files, "inc": ["tb"],
              "data": ["tests/cases/vectors"], "seconds": 40, "plusargs": top_runs},
    "macros": macros + ["dce_lane"],
    "flow": {"config": "flow/dce_top/config.mk", "sdc": ["constraints/dce_top.sdc"]},
    "goal": {"figure": "bench_cycles_per_literal", "claimed": None},
}
top.update(common)

lane = {
    "top": "dce_lane",
    "files": lane_files,
    "clocks": [{"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}],
    "reset": {"port": "core_rst_n", "active": "low", "sync": True},
    "bench": {"top": "dce_lane_tb", "files": lane_bench_files, "inc": ["tb"],
              "data": ["tests/cases/vectors"], "seconds": 40, "plusargs": lane_runs},
    "macros": macros,
    "flow": {"config": "flow/dce_lane/config.mk", "sdc": ["constraints/dce_lane.sdc"]},
    "goal": {"figure": "bench_cycles_per_literal", "claimed": None},
}
lane.update(common)

for path, data in (("design.json", top), ("designs/dce_lane.json", lane)):
    print(f"writing {path}: {len(data['files'])} RTL files, {len(data['bench']['files'])} bench files")
    (root / path).write_text(json.dumps(data, indent=2) + "\n")

for name in bench_files + lane_bench_files + top_files:
    if not (root / name).exists():
        print(f"FAIL: {name} does not exist")
        sys.exit(1)
