#!/usr/bin/env python3
# =============================================================================
# run_scan_shift.py
# Chain trace and scan shift simulation of one level
# =============================================================================
import argparse
import os
import subprocess
import sys
import time

from netlist import rename_shared_names

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log_path, timeout):
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            log.write(f"\ntimed out after {timeout} s\n")
            code = None
        except OSError as failure:
            log.write(f"\ncannot run: {failure}\n")
            code = None
    return code, time.time() - started


def output_lines(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()[2:]


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist.")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--cell-models", required=True, help="two-state cell models for Verilator")
    parser.add_argument("--kit-models", required=True, help="kit cell models, read for pin directions")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--allow-unscanned", default="")
    parser.add_argument("--chain-clocks", default="")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the build and for the run")
    options = parser.parse_args()

    netlists = [options.slice_netlist]
    if options.level == "top":
        if not options.top_netlist:
            print("error: the top level needs --top-netlist")
            print("SCAN SHIFT CHECK FAIL")
            return 1
        netlists.append(options.top_netlist)
    inputs = netlists + [options.cell_models, options.kit_models, options.sram_model]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"error: missing input {path}")
        print("SCAN SHIFT CHECK FAIL")
        return 1

    os.makedirs(options.out, exist_ok=True)
    table = os.path.join(options.out, "chains.txt")
    for name in ("chains.txt", "trace.log", "build.log", "sim.log", "wcb_slice.v", "wcb_top.v"):
        path = os.path.join(options.out, name)
        if os.path.exists(path):
            os.remove(path)
    top = "wcb_top" if options.level == "top" else "wcb_slice"
    started = time.time()

    # -------------------------------------------------------------------------
    # Instance names
    # -------------------------------------------------------------------------
    for index, module in enumerate(["wcb_slice", "wcb_top"][:len(netlists)]):
        copy = os.path.join(options.out, f"{module}.v")
        try:
            renamed = rename_shared_names(netlists[index], copy)
        except OSError as failure:
            print(f"error: {failure}")
            print("SCAN SHIFT CHECK FAIL")
            return 1
        if renamed:
            print(f"{netlists[index]}: {len(renamed)} instances share a name with a net, "
                  f"renamed in {copy} (first {renamed[0][0]} to {renamed[0][1]})")
            netlists[index] = copy

    # -------------------------------------------------------------------------
    # Structural trace
    # -------------------------------------------------------------------------
    command = [sys.executable, os.path.join(HERE, "trace_chains.py"), "--top", top, "--table", table,
               "--models", options.kit_models, "--models", options.sram_model]
    for path in netlists:
        command += ["--netlist", path]
    if options.allow_unscanned:
        command += ["--allow-unscanned", options.allow_unscanned]
    if options.chain_clocks:
        command += ["--chain-clocks", options.chain_clocks]
    trace_log = os.path.join(options.out, "trace.log")
    trace_code, trace_time = run(command, trace_log, options.timeout)
    lines = output_lines(trace_log)
    for line in lines:
        print(line)
    trace_passed = trace_code == 0 and lines[-1:] == ["SCAN TRACE PASS"]
    print(f"trace: {'passed' if trace_passed else 'failed'} in {trace_time:.0f} s")
    if not os.path.isfile(table):
        print("no chain table, so the chains cannot be shifted")
        print("SCAN SHIFT CHECK FAIL")
        return 1

    # -------------------------------------------------------------------------
    # Build
    # -------------------------------------------------------------------------
    objects = os.path.join(options.out, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(options.threads),
               "--build-jobs", str(options.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "--top-module", "scan_shift_tb",
               "-Mdir", objects, "-o", "scan_shift"]
    if options.level == "top":
        command.append("+define+WCB_TOP")
    command += [os.path.join(HERE, "scan_shift_tb.sv"), options.cell_models, options.sram_model] + netlists
    build_log = os.path.join(options.out, "build.log")
    build_code, build_time = run(command, build_log, options.timeout)
    binary = os.path.join(objects, "scan_shift")
    if build_code != 0 or not os.path.isfile(binary):
        for line in output_lines(build_log)[-20:]:
            print(line)
        print(f"build: failed after {build_time:.0f} s")
        print("SCAN SHIFT CHECK FAIL")
        return 1
    print(f"build: {build_time:.0f} s")

    # -------------------------------------------------------------------------
    # Shift
    # -------------------------------------------------------------------------
    sim_log = os.path.join(options.out, "sim.log")
    sim_code, sim_time = run([binary, f"+chains={table}", f"+seed={options.seed}"], sim_log, options.timeout)
    lines = [line for line in output_lines(sim_log) if not line.startswith("- ")]
    for line in lines:
        print(line)
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    sim_passed = sim_code == 0 and verdicts == ["SCAN SHIFT PASS"]
    print(f"simulation: {'passed' if sim_passed else 'failed'} in {sim_time:.0f} s")

    print(f"run time {time.time() - started:.0f} s")
    if trace_passed and sim_passed:
        print("SCAN SHIFT CHECK PASS")
        return 0
    print("SCAN SHIFT CHECK FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
