#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "rtl/common/cfe_pkg.sv"
BENCH_TOP = "cfe_tb"
MACROS = ["fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64"]


def sources(*patterns):
    found = []
    for pattern in patterns:
        found += sorted(path.relative_to(ROOT).as_posix() for path in ROOT.glob(pattern))
    return found


def in_dependency_order(files):
    """Files that declare a package come before the files that import it."""
    declares, imports = {}, {}
    for name in files:
        text = re.sub(r"/\*.*?\*/", "", (ROOT / name).read_text(errors="replace"), flags=re.S)
        text = re.sub(r"//.*", "", text)
        declares[name] = set(re.findall(r"^\s*package\s+(\w+)", text, re.M))
        imports[name] = set(re.findall(r"\b(\w+)::", text))
    own = set().union(*declares.values())
    ordered, available = [], set()
    while len(ordered) < len(files):
        ready = [name for name in files if name not in ordered
                 and (imports[name] & own) - declares[name] <= available]
        if not ready:
            raise SystemExit(f"circular package imports among {sorted(set(files) - set(ordered))}")
        ordered.append(ready[0])
        available |= declares[ready[0]]
    return ordered


def bench_runs(bench_top):
    """One run for each test that the bench's main case names."""
    path = ROOT / "tb" / f"{bench_top}.sv"
    if not path.exists():
        return []
    tests = re.findall(r'^\s*"(\w+)"\s*:\s*test_\w+\s*\(', path.read_text(), re.M)
    return [f"+test={test}" for test in tests]


def flow_config():
    for candidate in ("Makefile", "flow/common.tcl"):
        if (ROOT / candidate).exists():
            return candidate
    return None


def macro_entries(blocks=()):
    entries = []
    for name in MACROS:
        models = sources(f"rtl/models/{name}.v")
        entries.append({"name": name, "model": models or None})
    # A hardened block is simulated as its RTL, which stands among the files.
    entries += [{"name": name, "model": None} for name in blocks]
    return entries


def design(level, rtl, reset, more_resets, bench, blocks=()):
    return {
        "generated": "by scripts/gen_design_json.py from the files that exist; edit that script, not this file",
        "top": level,
        "files": rtl,
        "inc": [],
        "clocks": [{"port": "clk_core", "period_ns": 0.98, "target_ns": 0.98}],
        "reset": reset,
        "more_resets": more_resets,
        "bench": bench,
        "spec": "doc/spec.rst",
        "model": "model/cfe_ref_model.sv",
        "macros": macro_entries(blocks),
        "platform": "asap7",
        "flow": {"config": flow_config(), "sdc": [f"constraints/{level}.sdc"]},
        "goal": None,
        "lineage": {"kind": "own", "documents": ["doc/spec.rst", "doc/interface.rst"]},
    }


def main():
    common = [name for name in sources("rtl/common/*.sv") if name != PACKAGE]
    link = sources("rtl/link/*.sv")
    top = sources("rtl/top/*.sv")
    testbench = in_dependency_order(sources("model/cfe_ref_model.sv", "tb/*.sv"))
    runs = bench_runs(BENCH_TOP)

    link_rtl = [PACKAGE] + common + link
    link_design = design(
        "cfe_link", link_rtl,
        {"port": "rst_core_n", "active": "low", "sync": True}, [],
        {"top": BENCH_TOP, "files": top + testbench, "inc": [], "data": None,
         "instance": "dut.u_link0", "plusargs": runs})
    top_design = design(
        "cfe_top", link_rtl + top,
        {"port": "rst_core_n", "active": "low", "sync": False},
        [{"port": "rst_cfg_n", "active": "low", "sync": False}],
        {"top": BENCH_TOP, "files": testbench, "inc": [], "data": None, "plusargs": runs},
        blocks=["cfe_link"])

    check = "--check" in sys.argv[1:]
    stale = []
    for level, table in (("cfe_link", link_design), ("cfe_top", top_design)):
        path = ROOT / "designs" / f"{level}.json"
        text = json.dumps(table, indent=2) + "\n"
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.relative_to(ROOT).as_posix())
        else:
            path.parent.mkdir(exist_ok=True)
            path.write_text(text)
    if stale:
        print(f"out of date with the sources: {' '.join(stale)} (run scripts/gen_design_json.py)")
        sys.exit(1)


if __name__ == "__main__":
    main()
