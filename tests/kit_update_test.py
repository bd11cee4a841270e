#!/usr/bin/env python3
# =============================================================================
# kit_update_test.py
# Kit update script on broken and installed kits
# =============================================================================

import argparse
import gzip
import re
import shutil
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases" / "kit_update"
SCRIPT = REPOSITORY / "scripts" / "kit_update.py"

LAYER_FACTOR = {1: Decimal("1.10"), 2: Decimal("1.10"), 3: Decimal("1.10"),
                4: Decimal("1.06"), 5: Decimal("1.06"), 6: Decimal("1.06"), 7: Decimal("1.06")}
WIRE_FACTOR = Decimal("1.10")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")
    return condition


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt") as stream:
            stream.write(text)
    else:
        path.write_text(text)


def run(kit, output):
    result = subprocess.run([sys.executable, str(SCRIPT), "--kit", str(kit), "--out", str(output)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# -----------------------------------------------------------------------------
# Broken copies
# -----------------------------------------------------------------------------
# Each case runs on a kit of links to the installed files, with the one file
# it breaks copied in
def broken_cases(kit, work):
    for line in (CASES / "broken_inputs.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 5:
            check(False, f"broken_inputs.txt: unparsed line '{line}'")
            continue
        case, name, pattern, replacement, message = fields

        copy = work / "broken" / case
        shutil.rmtree(copy, ignore_errors=True)
        (copy / "lib" / "NLDM").mkdir(parents=True)
        for source in [kit / "rcx_patterns.rules", kit / "setRC.tcl", *(kit / "lib" / "NLDM").iterdir()]:
            (copy / source.relative_to(kit)).symlink_to(source)
        target = copy / name
        text, edits = re.subn(pattern, replacement, read_text(kit / name), flags=re.S)
        if not check(edits > 0, f"{case}: pattern not found in {name}"):
            continue
        target.unlink()
        write_text(target, text)

        status, log = run(copy, work / "broken_out" / case)
        last = log.strip().splitlines()[-1] if log.strip() else ""
        if check(status != 0 and message in log, f"{case}: expected a failure with '{message}', "
                                                  f"got exit {status}: {last}"):
            print(f"PASS {case}: exit {status}: {last}")


# -----------------------------------------------------------------------------
# Installed kit
# -----------------------------------------------------------------------------
def banned_counts(output):
    expected = {}
    for line in (CASES / "banned_counts.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            kind, *counts = line.split()
            expected[kind] = dict(zip(["L", "SL", "R"], map(int, counts)))
    found = {kind: {"L": 0, "SL": 0, "R": 0} for kind in expected}
    banned = {}
    for line in (output / "banned_cells.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, kind = line.split()
            banned[name] = kind
            if check(kind in found, f"banned list: unknown class {kind}"):
                found[kind][name.rsplit("_", 1)[1]] += 1
    for kind in expected:
        check(found[kind] == expected[kind], f"banned counts of {kind}: {found[kind]}, expected {expected[kind]}")
    if found == expected:
        print(f"PASS banned counts: {len(banned)} cells")
    return banned


def scaled_exactly(old, new, factor):
    return Decimal(new) == Decimal(old) * factor


def rules_scaling(kit, output):
    old_lines = (kit / "rcx_patterns.rules").read_text().splitlines()
    new_lines = (output / "rcx_patterns.rules").read_text().splitlines()
    if not check(len(old_lines) == len(new_lines), "rules: line count changed"):
        return
    factor = None
    checked = 0
    start = len(failures)
    for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
        header = re.match(r"Metal (\d+) (\w+)", old)
        if header:
            factor = None if header[2] == "RESOVER" else LAYER_FACTOR.get(int(header[1]))
        old_values = old.split()
        new_values = new.split()
        if factor and len(old_values) == 4 and re.fullmatch(r"[\d.]+", old_values[0]):
            same = old_values[0] == new_values[0] and old_values[3] == new_values[3]
            exact = all(scaled_exactly(old_values[index], new_values[index], factor) for index in (1, 2))
            check(same and exact, f"rules line {number}: '{new}' is not '{old}' with x{factor}")
            checked += sum(Decimal(old_values[index]) != 0 for index in (1, 2))
        else:
            check(old == new, f"rules line {number}: '{old}' changed to '{new}'")
    if check(checked > 0, "rules: no capacitance scaled") and len(failures) == start:
        print(f"PASS rules: {checked} capacitances scaled exactly, every other line unchanged")


def set_rc_scaling(kit, output):
    old_lines = (kit / "setRC.tcl").read_text().splitlines()
    new_lines = (output / "setRC.tcl").read_text().splitlines()
    if not check(len(old_lines) == len(new_lines), "setRC.tcl: line count changed"):
        return
    layers = set()
    start = len(failures)
    for old, new in zip(old_lines, new_lines):
        layer = re.match(r"set_layer_rc -layer M(\d+) ", old)
        factor = LAYER_FACTOR.get(int(layer[1])) if layer else None
        if old.startswith("set_wire_rc"):
            factor = WIRE_FACTOR
        if factor is None:
            check(old == new, f"setRC.tcl: '{old}' changed to '{new}'")
            continue
        old_value = re.search(r"-capacitance (\S+)", old)[1]
        new_value = re.search(r"-capacitance (\S+)", new)[1]
        check(scaled_exactly(old_value, new_value, factor)
              and old.replace(old_value, "") == new.replace(new_value, ""),
              f"setRC.tcl: '{new}' is not '{old}' with x{factor}")
        if layer:
            layers.add(int(layer[1]))
    if check(layers == set(LAYER_FACTOR), f"setRC.tcl: layers scaled {sorted(layers)}") and len(failures) == start:
        print("PASS setRC.tcl: M1 to M7 and both wire RCs scaled exactly")


def liberty_copies(kit, output, banned):
    copies = sorted((output / "lib" / "NLDM").iterdir())
    marked = set()
    start = len(failures)
    for copy in copies:
        text = read_text(copy)
        original = read_text(kit / "lib" / "NLDM" / copy.name)
        cells = set(re.findall(r"cell \((\S+)\) \{\n\s*dont_use : true;\n", text))
        expected = {name for name in re.findall(r"cell \((\S+)\)", original) if name in banned}
        check(cells == expected, f"{copy.name}: dont_use on {sorted(cells ^ expected)} is wrong")
        check(re.sub(r"(cell \(\S+\) \{)\n\s*dont_use : true;", r"\1", text) == original,
              f"{copy.name}: changed beyond the dont_use lines")
        marked |= cells
    if check(marked == set(banned), f"Liberty copies: {sorted(set(banned) - marked)} never marked") \
            and len(failures) == start:
        print(f"PASS Liberty copies: {len(copies)} files, every banned cell dont_use, nothing else changed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    kit = arguments.kit.resolve()
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    broken_cases(kit, work)

    output = work / "good"
    status, log = run(kit, output)
    if check(status == 0, f"installed kit: exit {status}: {log.strip()[-300:]}"):
        banned = banned_counts(output)
        rules_scaling(kit, output)
        set_rc_scaling(kit, output)
        liberty_copies(kit, output, banned)

    print(f"kit_update_test: {len(failures)} failures" if failures else "kit_update_test: all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
