#!/usr/bin/env python3
# =============================================================================
# run_four_state.py
# Four-state reset simulation of one level in Icarus
# =============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))

from netlist import rename_shared_names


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
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the compile and for the run")
    options = parser.parse_args()

    netlists = [options.slice_netlist]
    if options.level == "top":
        if not options.top_netlist:
            print("error: the top level needs --top-netlist")
            print("FOUR STATE CHECK FAIL")
            return 1
        netlists.append(options.top_netlist)
    harness = os.path.join(HERE, f"four_state_{options.level}_tb.sv")
    missing = [path for path in netlists + [options.kit_models, options.sram_model, harness]
               if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"error: missing input {path}")
        print("FOUR STATE CHECK FAIL")
        return 1

    # vvp must come from the same installation as iverilog
    compiler = shutil.which(options.iverilog)
    if compiler is None:
        print(f"error: {options.iverilog} not found")
        print("FOUR STATE CHECK FAIL")
        return 1
    runtime = os.path.join(os.path.dirname(compiler), "vvp")
    if not os.access(runtime, os.X_OK):
        print(f"error: no vvp beside {compiler}")
        print("FOUR STATE CHECK FAIL")
        return 1
    # Only Icarus 13 has been run on these netlists
    version = subprocess.run([compiler, "-V"], capture_output=True, text=True).stdout
    match = re.search(r"version (\d+)\.", version)
    if not match or int(match.group(1)) < 13:
        print(f"error: {compiler} is not Icarus Verilog 13 or later")
        print("FOUR STATE CHECK FAIL")
        return 1
    print(f"simulator: {compiler}, {version.splitlines()[0]}")

    os.makedirs(options.out, exist_ok=True)
    for name in ("compile.log", "sim.log", "sim.vvp", "wcb_slice.v", "wcb_top.v"):
        path = os.path.join(options.out, name)
        if os.path.exists(path):
            os.remove(path)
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
            print("FOUR STATE CHECK FAIL")
            return 1
        if renamed:
            print(f"{netlists[index]}: {len(renamed)} instances share a name with a net, "
                  f"renamed in {copy} (first {renamed[0][0]} to {renamed[0][1]})")
            netlists[index] = copy

    # -------------------------------------------------------------------------
    # Compile
    # -------------------------------------------------------------------------
    image = os.path.join(options.out, "sim.vvp")
    command = [compiler, "-g2012", "-o", image, "-s", f"four_state_{options.level}_tb",
               harness, options.kit_models, options.sram_model] + netlists
    compile_log = os.path.join(options.out, "compile.log")
    compile_code, compile_time = run(command, compile_log, options.timeout)
    messages = output_lines(compile_log)
    for line in messages[:40]:
        print(line)
    if compile_code != 0 or not os.path.isfile(image):
        print(f"compile: failed after {compile_time:.0f} s")
        print("FOUR STATE CHECK FAIL")
        return 1
    print(f"compile: {compile_time:.0f} s, {len(messages)} messages")

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------
    sim_log = os.path.join(options.out, "sim.log")
    sim_code, sim_time = run([runtime, "-n", image], sim_log, options.timeout)
    lines = output_lines(sim_log)
    for line in lines:
        print(line)
    verdicts = [line for line in lines if line.startswith("FOUR STATE ")]
    passed = sim_code == 0 and verdicts == ["FOUR STATE PASS"]
    print(f"simulation: {'passed' if passed else 'failed'} in {sim_time:.0f} s")
    print(f"run time {time.time() - started:.0f} s")
    print("FOUR STATE CHECK PASS" if passed else "FOUR STATE CHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
