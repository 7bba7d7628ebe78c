#!/usr/bin/env python3
"""Writes designs/*.json from the RTL file lists; run it after adding or removing an RTL file."""
import glob
import json
import os

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

wrappers = ["rtl/sram_sp_256x128.v", "rtl/sram_sp_256x64.v", "rtl/sram_2p_128x64.v", "rtl/clock_gate.v"]
bank = ["rtl/ctx_bank.v"] + sorted(glob.glob("rtl/bank_*.v"))
ingress = ["rtl/lane_ingress.v"] + sorted(glob.glob("rtl/ingress_*.v"))
top = ["rtl/sas_rx.v"] + sorted(glob.glob("rtl/top_*.v"))
bench_files = ["tb/sas_rx_model.sv", "tb/sas_rx_tb.sv"]
runs = [
    "+test=workload",
    "+test=one_bank",
    "+test=drain",
    "+test=same_tag",
    "+test=errors",
    "+test=context",
    "+test=throttle",
    "+test=events",
    "+test=resets",
    "+test=tag_range",
    "+test=reset_aw",
]


def design(name, files, instance):
    bench = {
        "top": "sas_rx_tb",
        "files": bench_files,
        "inc": ["tb"],
        "data": [],
        "seconds": 40,
        "plusargs": runs,
    }
    if instance:
        rest = [f for f in top + ingress + bank + wrappers if f not in files]
        bench["files"] = rest + bench_files
        bench["instance"] = instance
    return {
        "top": name,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "more_resets": [
            {"port": "m_axi_aresetn", "active": "low", "sync": True},
            {"port": "s_axil_aresetn", "active": "low", "sync": True},
        ] if name == "sas_rx" else [],
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "tb/sas_rx_model.sv",
        "macros": macros[name],
        "platform": "asap7",
        "flow": {"config": "flow/%s/setup.tcl" % name, "sdc": ["constraints/%s.func.sdc" % name]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


macros = {
    "sas_rx": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "lane_ingress", "ctx_bank"],
    "lane_ingress": ["fakeregfile_128x64"],
    "ctx_bank": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
}
levels = {
    "sas_rx": design("sas_rx", top + ingress + bank + wrappers, None),
    "lane_ingress": design("lane_ingress", ingress + ["rtl/sram_2p_128x64.v", "rtl/clock_gate.v"], "dut.u_ingress"),
    "ctx_bank": design("ctx_bank", bank + wrappers, "dut.u_bank0"),
}
os.makedirs("designs", exist_ok=True)
for name, data in levels.items():
    with open("designs/%s.json" % name, "w") as out:
        json.dump(data, out, indent=2)
        out.write("\n")
