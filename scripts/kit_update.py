#!/usr/bin/env python3
# =============================================================================
# kit_update.py
# Banned cells and wire capacitance of the kit update
# =============================================================================

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# -----------------------------------------------------------------------------
# Kit files and update figures
# -----------------------------------------------------------------------------
# The Liberty views of flow/common/platform.tcl, with the RVT logic views
# added, so that every threshold-voltage flavour is classified
LIBERTY_NAMES = [
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
]
VT_FLAVORS = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
CORNERS = ["SS", "TT", "FF"]

CAPACITANCE_FACTOR = {
    1: Decimal("1.10"), 2: Decimal("1.10"), 3: Decimal("1.10"),
    4: Decimal("1.06"), 5: Decimal("1.06"), 6: Decimal("1.06"), 7: Decimal("1.06"),
}

# The placement estimate's wire RC is a blend of several layers that cannot
# be split by layer, so it takes the larger factor and can only overstate.
WIRE_RC_FACTOR = Decimal("1.10")

CLASSES = ["inverter_below_x1", "buffer_below_x1", "nand4", "nor4",
           "aoi_6plus", "oai_6plus", "slvt_flop"]


class KitError(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return path.read_text()
    except OSError as error:
        raise KitError(f"{path}: cannot read ({error.strerror})")


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.suffix == ".gz":
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0) as stream:
            stream.write(text.encode())
    else:
        path.write_text(text)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# Decimal keeps the product exact, so a copy holds exactly 1.10 or 1.06
# times the kit's figure with no binary rounding
def scaled(token, factor):
    value = Decimal(token)
    if value == 0:
        return token
    mantissa, exponent = f"{(value * factor).normalize():e}".split("e")
    return f"{mantissa}e{int(exponent):+03d}"


# =============================================================================
# Liberty
# =============================================================================
STATEMENT = re.compile(r"""
    (?:\s|/\*.*?\*/|\\\n)*
    (?:
      (?P<close>\})
    | (?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^(){}";]*(?:"[^"]*"[^(){}";]*)*)\)\s*(?:(?P<open>\{)|;?)
    | (?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;"\n{}]*?)[ \t]*(?:;|(?=\n)|(?=\}))
    | (?P<end>\Z)
    )""", re.S | re.X)


class Cell:
    def __init__(self, name, header_end, indent):
        self.name = name
        self.header_end = header_end
        self.indent = indent
        self.inputs = []
        self.outputs = {}
        self.storage = None
        self.dont_use = None


def parse_liberty(path, text):
    cells = []
    stack = []
    cell = None
    pin = None
    position = 0
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            snippet = text[position:position + 60].strip().splitlines()[0]
            raise KitError(f"{path}:{line_of(text, position)}: unparsed Liberty statement '{snippet}'")
        position = match.end()
        if match["end"] is not None:
            break
        depth = len(stack)
        if match["close"]:
            if not stack:
                raise KitError(f"{path}:{line_of(text, position)}: unbalanced '}}'")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin" and len(stack) == 2:
                pin = None
        elif match["open"]:
            kind = match["group"]
            stack.append(kind)
            if depth == 1 and kind == "cell":
                name = match["args"].strip().strip('"')
                start = text.rfind("\n", 0, match.start("group")) + 1
                cell = Cell(name, match.end("open"), text[start:match.start("group")])
                cells.append(cell)
            elif depth == 2 and cell and kind == "pin":
                pin = match["args"].strip().strip('"')
                if not re.fullmatch(r"[A-Za-z_]\w*", pin):
                    raise KitError(f"{path}:{line_of(text, match.start('group'))}: "
                                   f"cell {cell.name}: pin group '{pin}' is not one pin")
            elif depth == 2 and cell and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell.storage = kind
            elif depth == 2 and cell and kind in ("bus", "bundle"):
                raise KitError(f"{path}:{line_of(text, match.start('group'))}: "
                               f"cell {cell.name}: {kind} pins are not classified")
        elif match["attribute"] and cell:
            name = match["attribute"]
            value = match["value"].strip().strip('"')
            if depth == 2 and name == "dont_use":
                cell.dont_use = value
            elif depth == 3 and pin and stack[-1] == "pin" and name == "direction":
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs.setdefault(pin, None)
            elif depth == 3 and pin and stack[-1] == "pin" and name == "function":
                cell.outputs[pin] = value
    if stack:
        raise KitError(f"{path}: {len(stack)} groups left open at the end of the file")
    if not cells:
        raise KitError(f"{path}: no cell groups")
    return cells


# -----------------------------------------------------------------------------
# Boolean functions as truth tables
# -----------------------------------------------------------------------------
# Every signal is a bit mask over the 2^n input rows, so a whole truth table
# is evaluated in one pass over the expression.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")


class FunctionParser:
    def __init__(self, text, inputs):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise ValueError(f"unexpected '{text[position:]}'")
            self.tokens.append(match.group(match.lastindex))
            position = match.end()
        self.index = 0
        self.rows = 1 << len(inputs)
        self.full = (1 << self.rows) - 1
        self.signals = {}
        for bit, name in enumerate(inputs):
            self.signals[name] = sum(1 << row for row in range(self.rows) if row >> bit & 1)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        value = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}'")
        return value

    def disjunction(self):
        value = self.conjunction()
        while self.peek() in ("+", "|"):
            self.take()
            value |= self.conjunction()
        return value

    def conjunction(self):
        value = self.exclusive()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            value &= self.exclusive()
        return value

    def exclusive(self):
        value = self.factor()
        while self.peek() == "^":
            self.take()
            value ^= self.factor()
        return value

    def factor(self):
        token = self.take()
        if token == "!":
            value = self.full & ~self.factor()
        elif token == "(":
            value = self.disjunction()
            if self.take() != ")":
                raise ValueError("missing ')'")
        elif token in ("0", "1"):
            value = self.full if token == "1" else 0
        elif token in self.signals:
            value = self.signals[token]
        else:
            raise ValueError(f"'{token}' is not an input pin")
        while self.peek() == "'":
            self.take()
            value = self.full & ~value
        return value


def and_or_groups(table, count):
    """Input groups of a monotone AND-OR function of disjoint groups, else None"""
    rows = 1 << count
    ones = [row for row in range(rows) if table >> row & 1]
    if not ones or ones[0] == 0:
        return None
    for row in ones:
        for bit in range(count):
            if not table >> (row | 1 << bit) & 1:
                return None
    minimal = [row for row in ones
               if all(not table >> (row & ~(1 << bit)) & 1 for bit in range(count) if row >> bit & 1)]
    covered = 0
    for row in minimal:
        if covered & row:
            return None
        covered |= row
    if covered != rows - 1:
        return None
    return sorted(bin(row).count("1") for row in minimal)


def function_kind(table, count, full):
    """Gate kind of a single-output function of all its inputs, else None"""
    signals = [sum(1 << row for row in range(1 << count) if row >> bit & 1) for bit in range(count)]
    every = full
    anyone = 0
    for signal in signals:
        every &= signal
        anyone |= signal
    if count == 1 and table == signals[0]:
        return "buffer"
    if count == 1 and table == full & ~signals[0]:
        return "inverter"
    if count >= 2 and table == full & ~every:
        return "nand"
    if count >= 2 and table == full & ~anyone:
        return "nor"

    # AOI when the complement is an AND-OR of disjoint groups, OAI when the
    # function of the inverted inputs is
    complement = and_or_groups(full & ~table, count)
    mirrored_table = 0
    for row in range(1 << count):
        if table >> (row ^ ((1 << count) - 1)) & 1:
            mirrored_table |= 1 << row
    mirrored = and_or_groups(mirrored_table, count)
    kinds = []
    if complement and len(complement) >= 2 and complement[-1] >= 2:
        kinds.append("aoi")
    if mirrored and len(mirrored) >= 2 and mirrored[-1] >= 2:
        kinds.append("oai")
    if len(kinds) > 1:
        raise ValueError("function is both AOI and OAI")
    return kinds[0] if kinds else None


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------
CELL_NAME = re.compile(r"(?P<base>[A-Z0-9]+?)x(?P<drive>\d+p\d+|\d+|p\d+)[A-Za-z]*_ASAP7_75t_(?P<vt>L|SL|R)")


def name_kind(name):
    """Gate kind and input count that the name promises, else None"""
    base = name.split("x")[0]
    if re.fullmatch(r"INV", base):
        return "inverter", 1
    if re.fullmatch(r"BUF|HB\d", base):
        return "buffer", 1
    match = re.fullmatch(r"(NAND|NOR)(\d)", base)
    if match:
        return match[1].lower(), int(match[2])
    match = re.fullmatch(r"(AOI|OAI)(\d+)", base)
    if match:
        return match[1].lower(), sum(int(digit) for digit in match[2])
    return None


def classify(cell, vt, where):
    """Banned class of a cell, or None when it stays in use"""
    suffix = re.search(r"_ASAP7_75t_(L|SL|R)$", cell.name)
    if not suffix:
        raise KitError(f"{where}: cell {cell.name}: no threshold-voltage suffix")
    if suffix[1] != vt:
        raise KitError(f"{where}: cell {cell.name}: suffix _{suffix[1]} in a {vt} library")

    promised = name_kind(cell.name)
    if cell.storage:
        if promised:
            raise KitError(f"{where}: cell {cell.name}: named as {promised[0]} but holds a {cell.storage} group")
        return "slvt_flop" if cell.storage == "ff" and vt == "SL" else None

    missing = [pin for pin, function in cell.outputs.items() if function is None]
    if missing:
        raise KitError(f"{where}: cell {cell.name}: output {missing[0]} has no function")
    if len(cell.outputs) != 1 or not cell.inputs:
        if promised:
            raise KitError(f"{where}: cell {cell.name}: named as {promised[0]} but has "
                           f"{len(cell.inputs)} inputs and {len(cell.outputs)} outputs")
        return None

    function = next(iter(cell.outputs.values()))
    count = len(cell.inputs)
    try:
        parser = FunctionParser(function, cell.inputs)
        kind = function_kind(parser.parse(), count, parser.full)
    except ValueError as error:
        raise KitError(f"{where}: cell {cell.name}: function \"{function}\": {error}")
    if promised and promised != (kind, count):
        raise KitError(f"{where}: cell {cell.name}: named as {promised[0]} of {promised[1]} inputs, "
                       f"but its function \"{function}\" is {kind or 'no simple gate'} of {count} inputs")

    if kind in ("inverter", "buffer"):
        match = CELL_NAME.fullmatch(cell.name)
        if not match:
            raise KitError(f"{where}: cell {cell.name}: {kind} without a drive-strength suffix")
        drive = Decimal(match["drive"].replace("p", "."))
        return f"{kind}_below_x1" if drive < 1 else None
    if kind in ("nand", "nor") and count == 4:
        return f"{kind}4"
    if kind in ("aoi", "oai") and count >= 6:
        return f"{kind}_6plus"
    return None


def update_liberty(kit, output):
    banned = {}
    changed = []
    for corner in CORNERS:
        for vt, suffix in VT_FLAVORS.items():
            for pattern in LIBERTY_NAMES:
                path = kit / "lib" / "NLDM" / pattern.format(vt=vt, corner=corner)
                text = read_text(path)
                inserts = []
                for cell in parse_liberty(path, text):
                    where = f"{path}:{line_of(text, cell.header_end)}"
                    kind = classify(cell, suffix, where)
                    if banned.setdefault(cell.name, kind) != kind:
                        raise KitError(f"{where}: cell {cell.name} is {kind} here and "
                                       f"{banned[cell.name]} in another corner")
                    if kind is None:
                        continue
                    if cell.dont_use not in (None, "true"):
                        raise KitError(f"{where}: cell {cell.name} has dont_use : {cell.dont_use}")
                    if cell.dont_use is None:
                        inserts.append(cell)
                if inserts:
                    for cell in reversed(inserts):
                        text = (text[:cell.header_end] + f"\n{cell.indent}  dont_use : true;"
                                + text[cell.header_end:])
                    write_text(output / "lib" / "NLDM" / path.name, text)
                    changed.append((path.name, len(inserts)))
    return {name: kind for name, kind in banned.items() if kind}, changed


# =============================================================================
# Extraction rules
# =============================================================================
# OpenRCX reads each row of a DIST table as four numbers. In the OVER, UNDER,
# DIAGUNDER and OVERUNDER tables these are the spacing, the coupling
# capacitance to the neighbour, the fringe capacitance (to the planes above
# and below, or to the diagonal wire) and the resistance, all per unit length
# of a wire on the table's own metal. Metal N is routing level N of the
# technology LEF (M1 to M9, then Pad). Both capacitances are scaled by that
# metal's factor. The RESOVER rows hold two spacings and a resistance, so
# they stay as they are, as do the spacings and resistances everywhere.
RULES_HEADER = re.compile(r"Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|"
                          r"DensityRate(\s+[\d.]+)+|DensityModel \d+|END DensityModel \d+|")
RULES_GROUP = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)")
RULES_TABLE = re.compile(r"Metal (\d+) (?:(RESOVER|OVER|UNDER|DIAGUNDER) \d+|(OVER) \d+ UNDER \d+)")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RULES_WIDTH = re.compile(rf"WIDTH Table (\d+) entries:((?:\s+{NUMBER})*)\s*")
RULES_DIST = re.compile(rf"DIST count (\d+) width {NUMBER}")
RULES_ROW = re.compile(rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")


def update_rules(path):
    lines = read_text(path).split("\n")
    layer_count = None
    group = None
    widths = 0
    scaled_values = Counter()
    tables = Counter()
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        where = f"{path}:{number + 1}"
        if RULES_HEADER.fullmatch(line):
            if line.startswith("LayerCount"):
                layer_count = int(line.split()[1])
            number += 1
            continue

        # Table group: one DIST block a width in each of its tables
        match = RULES_GROUP.fullmatch(line)
        if match:
            width = RULES_WIDTH.fullmatch(lines[number + 1].strip()) if number + 1 < len(lines) else None
            if not width:
                raise KitError(f"{where}: '{line}' is not followed by a WIDTH table line")
            group = (int(match[1]), match[2])
            widths = int(width[1])
            number += 2
            continue

        match = RULES_TABLE.fullmatch(line)
        if not match:
            raise KitError(f"{where}: unparsed rules line '{line}'")
        metal = int(match[1])
        kind = match[2] or "OVERUNDER"
        if group != (metal, kind):
            raise KitError(f"{where}: table '{line}' outside its group Metal {metal} {kind}")
        if layer_count is None or metal > layer_count:
            raise KitError(f"{where}: metal {metal} beyond LayerCount {layer_count}")
        factor = CAPACITANCE_FACTOR.get(metal) if kind != "RESOVER" else None
        number += 1
        for _ in range(widths):
            dist = RULES_DIST.fullmatch(lines[number].strip()) if number < len(lines) else None
            if not dist:
                raise KitError(f"{path}:{number + 1}: expected 'DIST count N width W' in table '{line}'")
            rows = int(dist[1])
            for index in range(number + 1, number + 1 + rows):
                row = RULES_ROW.fullmatch(lines[index].strip()) if index < len(lines) else None
                if not row:
                    raise KitError(f"{path}:{index + 1}: expected four numbers in a row of table '{line}'")
                if factor:
                    values = list(row.groups())
                    values[1] = scaled(values[1], factor)
                    values[2] = scaled(values[2], factor)
                    scaled_values[metal] += sum(Decimal(value) != 0 for value in row.groups()[1:3])
                    lines[index] = " ".join(values)
            number += 1 + rows
            if number >= len(lines) or lines[number].strip() != "END DIST":
                raise KitError(f"{path}:{number + 1}: table '{line}' does not end after {rows} rows")
            number += 1
            if factor and rows:
                tables[metal] += 1

    for metal in CAPACITANCE_FACTOR:
        if not scaled_values[metal]:
            raise KitError(f"{path}: no capacitance found for metal {metal}")
    return "\n".join(lines), tables, scaled_values


# =============================================================================
# Layer RC of the estimates
# =============================================================================
def update_set_rc(path):
    lines = read_text(path).split("\n")
    changes = []
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number + 1}"
        command = words[0]
        options = {}
        flags = []
        index = 1
        while index < len(words):
            if words[index] in ("-signal", "-clock"):
                flags.append(words[index])
                index += 1
            elif words[index].startswith("-") and index + 1 < len(words):
                options[words[index]] = words[index + 1]
                index += 2
            else:
                raise KitError(f"{where}: unparsed line '{line.strip()}'")
        for value in options.values():
            if value.startswith("-") or not re.fullmatch(NUMBER + r"|[MV]\d+", value):
                raise KitError(f"{where}: unparsed line '{line.strip()}'")

        if command == "set_layer_rc" and "-via" in options and set(options) == {"-via", "-resistance"}:
            continue
        if command == "set_layer_rc" and set(options) == {"-layer", "-resistance", "-capacitance"}:
            layer = options["-layer"]
            metal = int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None
            factor = CAPACITANCE_FACTOR.get(metal)
            label = layer
        elif command == "set_wire_rc" and len(flags) == 1 and set(options) == {"-resistance", "-capacitance"}:
            factor = WIRE_RC_FACTOR
            label = f"wire {flags[0][1:]}"
        else:
            raise KitError(f"{where}: unparsed line '{line.strip()}'")
        if factor is None:
            continue
        old = options["-capacitance"]
        new = scaled(old, factor).replace("e", "E")
        lines[number] = re.sub(rf"-capacitance\s+{re.escape(old)}(?=\s|$)", f"-capacitance {new}", line)
        changes.append((label, old, new, factor))

    for metal in CAPACITANCE_FACTOR:
        if f"M{metal}" not in [label for label, *_ in changes]:
            raise KitError(f"{path}: no set_layer_rc -capacitance for M{metal}")
    return "\n".join(lines), changes


# =============================================================================
# Main
# =============================================================================
def check_output(kit, output):
    resolved = output.resolve()
    build = (REPOSITORY / "build").resolve()
    if resolved == kit.resolve() or kit.resolve() in resolved.parents:
        raise KitError(f"{output}: the output folder lies inside the kit")
    if REPOSITORY in resolved.parents and build != resolved and build not in resolved.parents:
        raise KitError(f"{output}: the output folder lies inside the repository, outside build/")


def main():
    parser = argparse.ArgumentParser(description="Write the kit update beside the installed kit.")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "kit_update")
    arguments = parser.parse_args()
    kit = arguments.kit
    output = arguments.out

    try:
        check_output(kit, output)

        # A failed run must leave no list or copy of an earlier run behind
        for stale in [*output.glob("lib/NLDM/*.lib*"), output / "rcx_patterns.rules", output / "setRC.tcl",
                      output / "banned_cells.txt", output / "banned_cells.tcl", output / "kit_update.rpt"]:
            stale.unlink(missing_ok=True)

        rules, rule_tables, rule_values = update_rules(kit / "rcx_patterns.rules")
        set_rc, set_rc_changes = update_set_rc(kit / "setRC.tcl")
        banned, liberty_changes = update_liberty(kit, output)
    except KitError as error:
        print(f"kit_update: FAIL {error}", file=sys.stderr)
        return 1

    output.mkdir(parents=True, exist_ok=True)
    write_text(output / "rcx_patterns.rules", rules)
    write_text(output / "setRC.tcl", set_rc)

    # Banned list and dont_use file
    stamp = f"# Generated by scripts/kit_update.py from {kit}\n"
    ordered = sorted(banned.items(), key=lambda item: (CLASSES.index(item[1]), item[0]))
    width = max(len(name) for name in banned)
    with open(output / "banned_cells.txt", "w") as stream:
        stream.write(stamp + "".join(f"{name:<{width}}  {kind}\n" for name, kind in ordered))
    with open(output / "banned_cells.tcl", "w") as stream:
        stream.write(stamp + "set kit_banned_cells {\n" + "".join(f"  {name}\n" for name, _ in ordered) + "}\n")

    # Report
    report = [f"kit {kit}", "", "Banned cells by class and threshold voltage", ""]
    report.append(f"{'class':<20}{'L':>6}{'SL':>6}{'R':>6}{'total':>8}")
    totals = Counter()
    for kind in CLASSES:
        counts = Counter(name.rsplit("_", 1)[1] for name, value in banned.items() if value == kind)
        totals.update(counts)
        report.append(f"{kind:<20}{counts['L']:>6}{counts['SL']:>6}{counts['R']:>6}{sum(counts.values()):>8}")
    report.append(f"{'total':<20}{totals['L']:>6}{totals['SL']:>6}{totals['R']:>6}{sum(totals.values()):>8}")
    report += ["", "Extraction rules, capacitance scaled in OVER, UNDER, DIAGUNDER and OVERUNDER tables", ""]
    report.append(f"{'metal':<8}{'factor':>8}{'tables':>8}{'values':>8}")
    for metal, factor in CAPACITANCE_FACTOR.items():
        report.append(f"{'M' + str(metal):<8}{factor:>8}{rule_tables[metal]:>8}{rule_values[metal]:>8}")
    report += ["", "setRC.tcl, -capacitance", ""]
    report.append(f"{'layer':<14}{'kit':>14}{'updated':>16}{'factor':>8}")
    for label, old, new, factor in set_rc_changes:
        report.append(f"{label:<14}{old:>14}{new:>16}{factor:>8}")
    report += ["", "Liberty copies with dont_use added", ""]
    report += [f"{name:<56}{count:>4}" for name, count in liberty_changes]
    text = "\n".join(report) + "\n"
    (output / "kit_update.rpt").write_text(text)
    print(text, end="")
    print(f"kit_update: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
