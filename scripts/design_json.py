#!/usr/bin/env python3
# Writes designs/ete_engine.json and designs/ete_slice.json from the RTL folders and from the
# runs and sources that tb/tb.mk gives the testbench.
import json
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def ordered(folder, package):
    files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))
    first = "%s/%s" % (folder, package)
    return ([first] if first in files else []) + [name for name in files if name != first]


def bench_settings():
    text = (ROOT / "tb" / "tb.mk").read_text().replace("\\\n", " ")
    runs = re.search(r"^TB_RUNS\s*:=\s*(.*)$", text, re.M).group(1).split()
    plusargs = [re.search(r"^TB_ARGS_%s\s*:=\s*(.*)$" % run, text, re.M).group(1).strip() for run in runs]
    sources = re.search(r"^TB_SOURCES\s*:=\s*(.*)$", text, re.M).group(1).split()
    data = re.search(r"^TB_DATA\s*:=\s*(.*)$", text, re.M)
    data = data.group(1).split() if data else []
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "model" / "sram").glob("*.sv"))
    models += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "model" / "cells").glob("*.v"))
    return plusargs, models + sources, data


def design(top, files, clocks, reset, bench, macros, more_resets=None):
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
    }
    if more_resets:
        entry["more_resets"] = more_resets
    entry.update({
        "bench": bench,
        "spec": "doc/spec.rst",
        "model": "model/ete_model_pkg.sv",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "flow/%s/config.mk" % top, "sdc": ["constraints/%s.sdc" % top]},
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    })
    return entry


def main():
    common = ordered("rtl/common", "ete_pkg.sv")
    slice_rtl = ordered("rtl/slice", "ete_slice_pkg.sv")
    top_rtl = ordered("rtl/top", "")
    plusargs, bench_files, bench_data = bench_settings()
    core_clock = {"port": "clk", "period_ns": 0.68, "target_ns": 0.68}

    engine = design(
        "ete_engine", common + slice_rtl + top_rtl,
        [core_clock, {"port": "fclk", "period_ns": 0.909, "target_ns": 0.909}],
        {"port": "rst_n", "active": "low", "sync": False},
        {"top": "ete_engine_tb", "files": bench_files, "inc": [], "data": bench_data, "seconds": 40,
         "plusargs": plusargs},
        ["fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64",
         "ete_slice"],
        more_resets=[{"port": "frst_n", "active": "low", "sync": False}])

    # The slice is tested where it stands, in the engine's testbench.
    slice_design = design(
        "ete_slice", common + slice_rtl, [core_clock],
        {"port": "rst_n", "active": "low", "sync": True},
        {"top": "ete_engine_tb", "files": top_rtl + bench_files, "inc": [], "data": bench_data, "seconds": 40,
         "instance": "dut.u_slice_0", "plusargs": plusargs},
        ["fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64"])

    for name, content in (("ete_engine", engine), ("ete_slice", slice_design)):
        (ROOT / "designs" / ("%s.json" % name)).write_text(json.dumps(content, indent=2) + "\n")


if __name__ == "__main__":
    main()
