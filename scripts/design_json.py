#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_json.py: writes the design descriptions of every level
# ------------------------------------------------------------------
"""Writes design.json, designs/bank_group.json and designs/copy_engine.json.

The file lists follow the RTL folder, so run this after adding or removing a
source file and commit its output with it.
"""

import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Sources by level, package first
def sources(pattern):
    return sorted(str(path.relative_to(ROOT)) for path in ROOT.glob(pattern))

COMMON = ["rtl/acb_pkg.sv", "rtl/acb_clock_gate.sv", "rtl/acb_sync.sv"]
BANK_GROUP = ["rtl/acb_bank_sram.sv", *sources("rtl/acb_bg_*.sv"), "rtl/acb_bank_group.sv"]
COPY_ENGINE = ["rtl/acb_descriptor_sram.sv", "rtl/acb_tag_sram.sv", *sources("rtl/acb_ce_*.sv"),
               "rtl/acb_copy_engine.sv"]
TOP = [*sources("rtl/acb_top_*.sv"), "rtl/acb.sv"]
BENCH = ["tb/acb_model.sv", "tb/acb_tb.sv"]

RUNS = ["+test=workload", "+test=conflicts", "+test=hazards", "+test=events", "+test=copies",
        "+test=tags", "+test=registers", "+test=resets", "+test=reset_sweep", "+test=barriers",
        "+test=pressure", "+test=reset_rmw"]

CLOCKS = [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
          {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}]
CORE_CLOCK = [CLOCKS[0]]

RESET = {"port": "rst_n", "active": "low", "sync": True}

LINEAGE = {"kind": "own", "documents": ["AN/UYK-17 Signal Processing Element Architecture"]}


def bench(files, instance=None):
    table = {"top": "acb_tb", "files": files, "inc": [], "data": [], "seconds": 40,
             "plusargs": RUNS, "timescale": "1ns/1ps"}
    if instance:
        table["instance"] = instance
    return table


def level(top, files, macros, flow, sdc, bench_table, clocks, more_resets):
    design = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": RESET,
        "bench": bench_table,
        "spec": "doc/spec.rst",
        "model": "tb/acb_model.sv",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": flow, "sdc": sdc},
        "goal": {"figure": None, "claimed": None},
        "lineage": LINEAGE,
    }
    if more_resets:
        design["more_resets"] = more_resets
    return design


everything = COMMON + TOP + BANK_GROUP + COPY_ENGINE

designs = {
    "design.json": level(
        "acb", everything, ["acb_bank_group", "acb_copy_engine", "fakeram_256x64", "fakeram7_64x256",
                "fakeregfile_128x64"],
        "flow/acb/config.mk", ["constraints/acb.sdc"], bench(BENCH), CLOCKS,
        [{"port": "cfg_rst_n", "active": "low", "sync": True}]),
    "designs/bank_group.json": level(
        "acb_bank_group", COMMON + BANK_GROUP, ["fakeram_256x64"],
        "flow/bank_group/config.mk", ["constraints/bank_group.sdc"],
        bench([*TOP, *COPY_ENGINE, *BENCH], "dut.u_bank_group_0"), CORE_CLOCK, []),
    "designs/copy_engine.json": level(
        "acb_copy_engine", COMMON + COPY_ENGINE, ["fakeram7_64x256", "fakeregfile_128x64"],
        "flow/copy_engine/config.mk", ["constraints/copy_engine.sdc"],
        bench([*TOP, *BANK_GROUP, *BENCH], "dut.u_copy_engine"), CORE_CLOCK, []),
}

for name, design in designs.items():
    path = ROOT / name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {name}")
