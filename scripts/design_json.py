#!/usr/bin/env python3
"""Writes design.json from the RTL file order below; rerun after adding a module file."""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent

wrappers = ["rla_sync", "rla_reset_sync", "rla_link_reset", "rla_clock_gate",
            "rla_sram_512x32", "rla_sram_512x64", "rla_sram_256x32"]
top = "cleobury_rla"
rtl = sorted(p.stem for p in (root / "rtl").glob("*.sv"))
units = [m for m in rtl if m not in wrappers and m != top]
files = [f"rtl/{m}.sv" for m in wrappers + units + [top]]

bench_runs = [
    "+test=workload",
    "+test=detect",
    "+test=reset",
    "+test=length",
    "+test=wrap",
    "+test=window",
    "+test=spectrum",
    "+test=testmode",
]

design = {
    "top": top,
    "files": files,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
        {"port": "host_clk", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "host_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "cleobury_rla_tb",
        "files": ["tb/rla_model_pkg.sv", "tb/cleobury_rla_tb.sv"],
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": bench_runs,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/interface.rst",
    "model": "tb/rla_model_pkg.sv",
    "macros": [
        "RM_IHPSG13_1P_512x32_c2_bm_bist",
        "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "RM_IHPSG13_1P_256x32_c2_bm_bist",
    ],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
    "goal": {"figure": "bench_fit_samples_per_kcycle", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

text = json.dumps(design, indent=2) + "\n"
(root / "design.json").write_text(text)
