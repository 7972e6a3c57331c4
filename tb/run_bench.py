#!/usr/bin/env python3
"""Bench runs at a chosen FIFO depth"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def parse_arguments():
    parser = argparse.ArgumentParser(description="Build the testbench with Verilator and run its runs from design.json.")
    parser.add_argument("--depth", type=int, help="FIFO_DEPTH of the design under test (default: the RTL's own)")
    parser.add_argument("--build", default=str(ROOT / "build" / "tb"), help="build folder")
    parser.add_argument("--threads", type=int, default=3, help="compile jobs and runs side by side")
    parser.add_argument("--rtl", help="folder whose files replace the RTL files of the same name")
    parser.add_argument("--seed", type=int, default=1, help="Verilator's seed for the unique initial values")
    parser.add_argument("--random-init", action="store_true",
                        help="start every variable at a random value (+verilator+rand+reset+2) instead of zero")
    parser.add_argument("--optimize", default="-O0", help="C++ optimization; -O1 builds about ten times slower")
    parser.add_argument("--timeout", type=int, default=300, help="seconds allowed for one run")
    parser.add_argument("--define", action="append", default=[],
                        help="a macro for the bench, such as LOOP_PROBE (the RTL-only probe of the loop's latency)")
    parser.add_argument("runs", nargs="*", help="run names such as slip_fast (default: every run)")
    return parser.parse_args()


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def kit_models():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [
        root / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        root / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        root / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        root / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    ]
    missing = [str(path) for path in models if not path.exists()]
    if missing:
        sys.exit(f"bench: FAIL kit models missing: {' '.join(missing)}")
    return [str(path) for path in models]


def design_files(design, rtl_folder):
    files = []
    for name in design["files"]:
        path = ROOT / name
        if rtl_folder and (Path(rtl_folder) / path.name).exists():
            path = Path(rtl_folder) / path.name
            print(f"bench: {name} taken from {path}")
        files.append(str(path))
    return files


def build(design, arguments, build_folder):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(build_folder / "obj"), "-o", "bench",
               "-j", str(arguments.threads), "--output-groups", str(arguments.threads),
               "-MAKEFLAGS", f"OPT_FAST={arguments.optimize} OPT_GLOBAL={arguments.optimize}", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}"]
    if arguments.depth is not None:
        command.append(f"-DBENCH_FIFO_DEPTH={arguments.depth}")
    command += [f"-D{name}" for name in arguments.define]
    command += kit_models() + design_files(design, arguments.rtl) + [str(ROOT / name) for name in bench["files"]]
    (build_folder / "build.cmd").write_text(" ".join(command) + "\n")
    print(f"bench: building in {build_folder}" + (f" at FIFO_DEPTH {arguments.depth}" if arguments.depth else ""))
    started = time.time()
    with open(build_folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"bench: FAIL the build stopped, see {build_folder / 'build.log'}")
        sys.exit(1)
    print(f"bench: built in {time.time() - started:.0f} s")
    return build_folder / "obj" / "bench"


def judge(text, returncode):
    # Verilator's own report follows $finish and starts with "- "
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode != 0:
        return False, f"exit code {returncode}"
    if any("BENCH FAIL" in line for line in lines):
        return False, "BENCH FAIL"
    if any(re.search(r"%Error|Assertion failed|\$error", line) for line in lines):
        return False, "an error or a failed assertion"
    if not lines or lines[-1] != "BENCH PASS":
        return False, "no BENCH PASS at the end"
    return True, ""


def run_one(program, plusargs, period_ns, arguments, build_folder):
    name = run_name(plusargs)
    command = [str(program), f"+verilator+seed+{arguments.seed}", *plusargs.split(), f"+period_ns={period_ns}"]
    if arguments.random_init:
        command.insert(1, "+verilator+rand+reset+2")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=arguments.timeout)
        text = result.stdout + result.stderr
        passed, reason = judge(text, result.returncode)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        text = output.decode(errors="replace") if isinstance(output, bytes) else output
        passed, reason = False, f"time-out after {arguments.timeout} s"
    seconds = time.time() - started
    (build_folder / f"run.{name}.log").write_text(" ".join(command) + "\n" + text)
    verdict = "PASS" if passed else f"FAIL ({reason})"
    print(f"bench: {name} {verdict} in {seconds:.1f} s", flush=True)
    return name, passed, seconds


def main():
    arguments = parse_arguments()
    design = json.loads((ROOT / "design.json").read_text())
    build_folder = Path(arguments.build).resolve()
    build_folder.mkdir(parents=True, exist_ok=True)
    period_ns = design["clocks"][0]["period_ns"]

    # Select the runs; a name that is no run of design.json runs as that scenario alone
    runs = design["bench"]["plusargs"]
    if arguments.runs:
        selected = []
        for wanted in arguments.runs:
            matches = [plusargs for plusargs in runs
                       if wanted in (run_name(plusargs), run_name(plusargs).removeprefix("test="))]
            if not matches:
                print(f"bench: {wanted} is no run of design.json, so it runs alone as +test={wanted}")
                matches = [f"+test={wanted}"]
            selected += matches
        runs = selected

    # Build once for every run
    program = build(design, arguments, build_folder)

    # Run them side by side
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        outcomes = list(pool.map(lambda plusargs: run_one(program, plusargs, period_ns, arguments, build_folder), runs))
    failed = [name for name, passed, _ in outcomes if not passed]
    total = sum(seconds for _, _, seconds in outcomes)
    depth = arguments.depth if arguments.depth is not None else "default"
    print(f"bench: FIFO_DEPTH {depth}: {len(outcomes) - len(failed)} of {len(outcomes)} runs passed, {total:.0f} s of runs")
    if failed:
        print(f"bench: failed runs: {' '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
