#!/usr/bin/env python3
# ============================================================================
# regmap.py
# Register map source, generated headers and table check
# ============================================================================

import argparse
import ast
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCE = ROOT / "regmap" / "registers.toml"
PAGES = ROOT / "doc" / "registers"
HEADER = ROOT / "tb" / "regmap_gen.h"
MODULE = ROOT / "host" / "sfc_host" / "regmap.py"

ACCESS_TYPES = ("RO", "RW", "W1C", "W1", "WO", "RC")
CHECK_CLASSES = ("reset", "bringup", "live", "undefined")
WRITABLE = ("RW", "W1C", "W1", "WO")
WINDOW_KEYS = {"name", "page", "base", "stride", "count", "prefix", "register"}
REGISTER_KEYS = {"name", "offset", "read_effect", "note", "fields"}
FIELD_KEYS = {"name", "bits", "access", "reset", "reset_step", "check", "expect", "action", "safe"}
NAME = re.compile(r"[A-Z][A-Z0-9_]*")


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Source
# ----------------------------------------------------------------------------
class Field:
    def __init__(self, entry, where):
        unknown = set(entry) - FIELD_KEYS
        if unknown:
            raise MapError(f"{where}: unknown key {', '.join(sorted(unknown))}")
        for key in ("name", "bits", "access", "check"):
            if key not in entry:
                raise MapError(f"{where}: no {key}")
        self.name = entry["name"]
        self.where = f"{where} {self.name}"
        match = re.fullmatch(r"(\d+)(?::(\d+))?", str(entry["bits"]))
        if not match:
            raise MapError(f"{self.where}: bits '{entry['bits']}' is not 'high:low' or 'bit'")
        self.high = int(match.group(1))
        self.low = int(match.group(2)) if match.group(2) else self.high
        self.access = entry["access"]
        self.reset = entry.get("reset")
        self.reset_step = entry.get("reset_step", 0)
        self.check = entry["check"]
        self.expect = entry.get("expect")
        self.action = entry.get("action", False)
        self.safe = entry.get("safe", False)

    @property
    def width(self):
        return self.high - self.low + 1

    @property
    def mask(self):
        return ((1 << self.width) - 1) << self.low

    def bits_text(self):
        return f"[{self.high}]" if self.high == self.low else f"[{self.high}:{self.low}]"


class Register:
    def __init__(self, entry, window):
        unknown = set(entry) - REGISTER_KEYS
        if unknown:
            raise MapError(f"{window.name}: unknown register key {', '.join(sorted(unknown))}")
        if "name" not in entry or "offset" not in entry:
            raise MapError(f"{window.name}: register without name or offset")
        self.name = entry["name"]
        self.offset = entry["offset"]
        self.window = window
        self.where = f"{window.name} {self.name}"
        self.read_effect = entry.get("read_effect", False)
        self.note = entry.get("note", "")
        self.fields = [Field(field, self.where) for field in entry.get("fields", [])]

    @property
    def symbol(self):
        prefix = self.window.prefix
        return self.name if self.name.startswith(prefix) else prefix + self.name

    def reset(self, instance=0):
        """Whole-register reset, None when a field has none."""
        value = 0
        for field in self.fields:
            if field.reset is None:
                return None
            value |= (field.reset + instance * field.reset_step) << field.low
        return value


class Window:
    def __init__(self, entry):
        unknown = set(entry) - WINDOW_KEYS
        if unknown:
            raise MapError(f"window {entry.get('name')}: unknown key {', '.join(sorted(unknown))}")
        for key in ("name", "page", "base", "stride", "count", "prefix"):
            if key not in entry:
                raise MapError(f"window {entry.get('name')}: no {key}")
        self.name = entry["name"]
        self.page = entry["page"]
        self.base = entry["base"]
        self.stride = entry["stride"]
        self.count = entry["count"]
        self.prefix = entry["prefix"]
        self.registers = [Register(register, self) for register in entry.get("register", [])]

    def instance_name(self, instance):
        return self.name.upper() + (str(instance) if self.count > 1 else "")


def load(path):
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise MapError(f"{path}: {error}")
    if set(data) != {"window"}:
        raise MapError(f"{path}: only [[window]] tables are expected")
    return [Window(window) for window in data["window"]]


# ----------------------------------------------------------------------------
# Source checks
# ----------------------------------------------------------------------------
def expression_names(text, where):
    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        raise MapError(f"{where}: expect '{text}' is not an expression")
    names = set()
    for node in ast.walk(tree):
        if isinstance(node, ast.Attribute):
            if not isinstance(node.value, ast.Name):
                raise MapError(f"{where}: expect '{text}' may name only REGISTER.FIELD")
            names.add(f"{node.value.id}.{node.attr}")
        elif isinstance(node, ast.Name) and node.id == "value":
            names.add("value")
        elif not isinstance(node, (ast.Expression, ast.BinOp, ast.Compare, ast.Constant, ast.Name,
                                   ast.Load, ast.operator, ast.cmpop, ast.BoolOp, ast.boolop)):
            raise MapError(f"{where}: expect '{text}' uses {type(node).__name__}")
    return names


def check_field(field, register):
    where = field.where
    if not NAME.fullmatch(field.name):
        raise MapError(f"{where}: field name must be upper case")
    if field.low > field.high or field.high > 31:
        raise MapError(f"{where}: bits {field.bits_text()} outside [31:0]")
    types = [part.strip() for part in field.access.split(",")]
    for part in types:
        if part not in ACCESS_TYPES:
            raise MapError(f"{where}: access '{part}' is not one of {', '.join(ACCESS_TYPES)}")
    if field.check not in CHECK_CLASSES:
        raise MapError(f"{where}: check '{field.check}' is not one of {', '.join(CHECK_CLASSES)}")
    for key in ("action", "safe"):
        if not isinstance(getattr(field, key), bool):
            raise MapError(f"{where}: {key} must be true or false")
    if field.reset is None:
        if field.check != "undefined":
            raise MapError(f"{where}: no reset value, which only check class 'undefined' allows")
    else:
        if not isinstance(field.reset, int) or field.reset < 0:
            raise MapError(f"{where}: reset must be a non-negative integer")
        last = field.reset + (register.window.count - 1) * field.reset_step
        if max(field.reset, last) >> field.width:
            raise MapError(f"{where}: reset 0x{max(field.reset, last):X} is wider than its "
                           f"{field.width}-bit field {field.bits_text()}")
    if field.action and field.safe:
        raise MapError(f"{where}: an action field cannot be marked safe")
    if field.safe and "RW" not in types:
        raise MapError(f"{where}: only an RW field can be marked safe, this one is {field.access}")
    if field.action and not any(part in WRITABLE for part in types):
        raise MapError(f"{where}: an action field must be writable, this one is {field.access}")
    if field.check == "bringup":
        if field.expect is None:
            raise MapError(f"{where}: check class 'bringup' needs expect")
        if isinstance(field.expect, int):
            if field.expect >> field.width:
                raise MapError(f"{where}: expect {field.expect} is wider than the field")
        elif isinstance(field.expect, str):
            known = {f"{other.name}.{part.name}" for other in register.window.registers for part in other.fields}
            for name in expression_names(field.expect, where) - {"value"} - known:
                raise MapError(f"{where}: expect names {name}, which is not a field of {register.window.name}")
        else:
            raise MapError(f"{where}: expect must be an integer or an expression")
    elif field.expect is not None:
        raise MapError(f"{where}: expect given for check class '{field.check}'")


def check_source(windows):
    if not windows:
        raise MapError("no windows")
    spans = []
    symbols = {}
    for window in windows:
        where = f"window {window.name}"
        if window.base % 0x1000:
            raise MapError(f"{where}: base 0x{window.base:04X} is not on a 0x1000 boundary")
        if window.stride <= 0 or window.count <= 0 or 0x1000 % window.stride:
            raise MapError(f"{where}: stride 0x{window.stride:X} does not divide 0x1000")
        if window.stride < 0x1000 and window.count * window.stride > 0x1000:
            raise MapError(f"{where}: {window.count} instances of 0x{window.stride:X} bytes leave "
                           f"the window at 0x{window.base:04X}")
        end = window.base + window.count * window.stride
        if end > 0x10000:
            raise MapError(f"{where}: 0x{window.base:04X} to 0x{end - 1:X} leaves the 16-bit address space")
        for other_name, other_base, other_end in spans:
            if window.base < other_end and other_base < end:
                raise MapError(f"{where}: overlaps window {other_name}")
        spans.append((window.name, window.base, end))
        if not window.registers:
            raise MapError(f"{where}: no registers")

        offsets = {}
        for register in window.registers:
            if not NAME.fullmatch(register.name):
                raise MapError(f"{register.where}: register name must be upper case")
            if register.offset % 4 or not 0 <= register.offset < window.stride:
                raise MapError(f"{register.where}: offset 0x{register.offset:03X} is not an aligned word "
                               f"inside the 0x{window.stride:X}-byte window")
            if register.offset in offsets:
                raise MapError(f"{register.where}: offset 0x{register.offset:03X} is also "
                               f"{offsets[register.offset]}")
            offsets[register.offset] = register.name
            if not register.fields:
                raise MapError(f"{register.where}: no fields")
            names = set()
            for field in register.fields:
                check_field(field, register)
                if field.name in names:
                    raise MapError(f"{field.where}: field name used twice")
                names.add(field.name)
            ordered = sorted(register.fields, key=lambda field: field.low)
            for lower, upper in zip(ordered, ordered[1:]):
                if upper.low <= lower.high:
                    raise MapError(f"{register.where}: field {upper.name} {upper.bits_text()} overlaps "
                                   f"{lower.name} {lower.bits_text()}")

        for symbol in generated_symbols(window):
            if symbol in symbols:
                raise MapError(f"{where}: generated name {symbol} is also given by {symbols[symbol]}")
            symbols[symbol] = where


# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------
def field_symbols(register):
    if len(register.fields) == 1 and register.fields[0].name in (register.name, register.symbol):
        return []
    return [(f"{register.symbol}_{field.name}", field) for field in register.fields]


def generated_symbols(window):
    names = [f"WINDOW_{window.name.upper()}"]
    if window.count > 1:
        names += [f"WINDOW_{window.name.upper()}_STRIDE", f"WINDOW_{window.name.upper()}_COUNT"]
    for register in window.registers:
        names.append(register.symbol)
        names.append(f"{register.symbol}_RESET")
        for symbol, _ in field_symbols(register):
            names += [symbol, f"{symbol}_SHIFT"]
    return names


def shown(path):
    try:
        return path.resolve().relative_to(ROOT)
    except ValueError:
        return path


def banner(comment, name, description):
    rule = comment + " " + "=" * 76
    return f"{rule}\n{comment} {name}\n{comment} {description}\n{rule}\n"


def render_header(windows):
    lines = [banner("//", "regmap_gen.h", "Register map constants, generated by tools/regmap.py"),
             "#pragma once", "", "#include <cstdint>", "", "namespace regs {", ""]
    width = max(len(name) for window in windows for name in generated_symbols(window))

    def constant(kind, name, value):
        lines.append(f"constexpr {kind} {name.ljust(width)} = {value};")

    lines.append("// ---- windows")
    for window in windows:
        constant("uint16_t", f"WINDOW_{window.name.upper()}", f"0x{window.base:04X}")
        if window.count > 1:
            constant("uint16_t", f"WINDOW_{window.name.upper()}_STRIDE", f"0x{window.stride:04X}")
            constant("int     ", f"WINDOW_{window.name.upper()}_COUNT", window.count)

    for window in windows:
        offsets = window.count > 1
        lines += ["", f"// ---- {window.name}" + (" (offsets in each instance)" if offsets else "")]
        for register in window.registers:
            address = register.offset if offsets else window.base + register.offset
            constant("uint16_t", register.symbol, f"0x{address:04X}" if not offsets else f"0x{address:03X}")
        for register in window.registers:
            reset = register.reset()
            varies = any(field.reset_step for field in register.fields)
            if reset is not None and not varies:
                constant("uint32_t", f"{register.symbol}_RESET", f"0x{reset:08X}u")
        for register in window.registers:
            for symbol, field in field_symbols(register):
                constant("uint32_t", symbol, f"0x{field.mask:08X}u")
                constant("int     ", f"{symbol}_SHIFT", field.low)
    lines += ["", "}  // namespace regs", ""]
    return "\n".join(lines)


def python_value(value):
    return f"0x{value:X}" if isinstance(value, int) and value > 9 else repr(value)


def render_module(windows):
    lines = [banner("#", "regmap.py", "Register map tables, generated by tools/regmap.py").rstrip("\n"),
             "",
             "from collections import namedtuple",
             "",
             'Window = namedtuple("Window", "name base stride count")',
             'Field = namedtuple("Field", "name high low access reset check expect action safe")',
             'Register = namedtuple("Register", "name window instance address fields read_effect")',
             "",
             "WINDOWS = ("]
    for window in windows:
        lines.append(f'    Window("{window.name}", 0x{window.base:04X}, 0x{window.stride:04X}, {window.count}),')
    lines += [")", "", "# Every register of every instance, in address order", "REGISTERS = ("]
    expanded = []
    for window in windows:
        for instance in range(window.count):
            for register in window.registers:
                expanded.append((window.base + instance * window.stride + register.offset, window, instance,
                                 register))
    for address, window, instance, register in sorted(expanded, key=lambda item: item[0]):
        name = f"{window.instance_name(instance)}.{register.name}"
        lines.append(f'    Register("{name}", "{window.name}", {instance}, 0x{address:04X}, (')
        for field in register.fields:
            reset = None if field.reset is None else field.reset + instance * field.reset_step
            lines.append(f'        Field("{field.name}", {field.high}, {field.low}, "{field.access}", '
                         f'{python_value(reset)}, "{field.check}", {python_value(field.expect)}, '
                         f'{field.action}, {field.safe}),')
        lines.append(f"    ), {register.read_effect}),")
    lines += [")", "",
              "ADDRESS = {register.name: register.address for register in REGISTERS}",
              ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Register pages
# ----------------------------------------------------------------------------
def register_table(path):
    """Rows of the table in path whose header begins with Offset, continuation lines joined."""
    lines = path.read_text().splitlines()
    rule = re.compile(r"=+( +=+)+")
    for index, line in enumerate(lines):
        if rule.fullmatch(line.rstrip()) and index + 2 < len(lines) and lines[index + 1].startswith("Offset"):
            if not rule.fullmatch(lines[index + 2].rstrip()):
                raise MapError(f"{path.name}: table header at line {index + 2} is not closed by a rule")
            starts = [match.start() for match in re.finditer(r"=+", line)]
            header = [lines[index + 1][start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
            if header[:5] != ["Offset", "Name", "Bits", "Access", "Reset"]:
                raise MapError(f"{path.name}: table header {header} is not Offset, Name, Bits, Access, Reset")
            rows = []
            for number, row in enumerate(lines[index + 3:], start=index + 4):
                if rule.fullmatch(row.rstrip()):
                    return rows
                if not row.strip():
                    continue
                for start in starts[1:]:
                    if start <= len(row) and row[start - 1:start] not in (" ", ""):
                        raise MapError(f"{path.name}:{number}: text crosses a column edge")
                cells = [row[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
                if cells[0]:
                    rows.append((number, cells[:5]))
                elif rows:
                    previous = rows[-1][1]
                    rows[-1] = (rows[-1][0], [f"{old} {new}".strip() for old, new in zip(previous, cells[:5])])
                else:
                    raise MapError(f"{path.name}:{number}: continuation line before the first row")
            raise MapError(f"{path.name}: register table is not closed")
    raise MapError(f"{path.name}: no register table (header Offset, Name, Bits, Access, Reset)")


def page_number(text, where):
    """Integer of a page cell: decimal with thousands commas, or hex with underscores."""
    text = text.strip()
    if re.fullmatch(r"0x[0-9A-Fa-f_]+", text):
        return int(text.replace("_", ""), 16)
    if re.fullmatch(r"\d{1,3}(,\d{3})*", text):
        return int(text.replace(",", ""))
    raise MapError(f"{where}: '{text}' is not a number")


def page_reset(text, where):
    """(value, step) of a reset cell, value None for '-'."""
    if text in ("-", "\\-"):
        return None, 0
    match = re.fullmatch(r"(.+?)\s*\+\s*[pkr]", text)
    if match:
        return page_number(match.group(1), where), 1
    return page_number(text, where), 0


def page_bits(text, where):
    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", text)
    if not match:
        raise MapError(f"{where}: bits '{text}' cannot be read")
    high = int(match.group(1))
    return high, int(match.group(2)) if match.group(2) else high


def compare_page(window, path):
    """Differences between the register table of path and window, as messages."""
    problems = []
    registers = {register.offset: register for register in window.registers}
    covered = set()
    current = None
    for number, (offset_text, name, bits_text, access, reset_text) in register_table(path):
        where = f"{path.name}:{number}"
        if offset_text == "\\":
            if current is None:
                raise MapError(f"{where}: '\\' row before the first register")
            if name != "\\":
                problems.append(f"{where}: continuation row names '{name}'")
        else:
            offset = page_number(offset_text, where)
            current = registers.get(offset)
            if current is None:
                problems.append(f"{where}: {name} at 0x{offset:03X} is not in the source")
                continue
            if name != current.name:
                problems.append(f"{where}: offset 0x{offset:03X} is {name} on the page, "
                                f"{current.name} in the source")
        high, low = page_bits(bits_text, where)
        value, step = page_reset(reset_text, where)
        fields = [field for field in current.fields if (field.high, field.low) == (high, low)]
        if fields:
            field = fields[0]
            label = f"{current.name} {field.bits_text()}"
            source_access, source_reset, source_step = field.access, field.reset, field.reset_step
            covered.add((current.name, field.name))
        else:
            top = max(field.high for field in current.fields)
            bottom = min(field.low for field in current.fields)
            accesses = {field.access for field in current.fields}
            steps = {field.reset_step for field in current.fields}
            if (high, low) != (top, bottom) or len(current.fields) < 2 or len(accesses) != 1 or len(steps) != 1:
                problems.append(f"{where}: {current.name} bits {bits_text} match no field of the source")
                continue
            label = f"{current.name} {bits_text} (whole register)"
            source_access = accesses.pop()
            source_reset = current.reset()
            source_reset = None if source_reset is None else source_reset >> bottom
            source_step = steps.pop()
            covered.update((current.name, field.name) for field in current.fields)
        if access != source_access:
            problems.append(f"{where}: {label} access is {access} on the page, {source_access} in the source")
        if (value, step) != (source_reset, source_step):
            if source_reset is None:
                shown = "none"
            else:
                shown = f"0x{source_reset:X}" if reset_text.startswith("0x") else str(source_reset)
                shown += " + p" if source_step else ""
            problems.append(f"{where}: {label} reset is {reset_text} on the page, {shown} in the source")
    for register in window.registers:
        for field in register.fields:
            if (register.name, field.name) not in covered:
                problems.append(f"{path.name}: {register.name} {field.bits_text()} ({field.name}) "
                                f"is in the source but not on the page")
    return problems


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Register map generator and table check")
    parser.add_argument("--check", action="store_true",
                        help="compare the pages and the generated files with the source, write nothing")
    parser.add_argument("--source", type=pathlib.Path, default=SOURCE)
    parser.add_argument("--pages", type=pathlib.Path, default=PAGES)
    parser.add_argument("--header", type=pathlib.Path, default=HEADER)
    parser.add_argument("--module", type=pathlib.Path, default=MODULE)
    args = parser.parse_args()

    try:
        windows = load(args.source)
        check_source(windows)
        outputs = {args.header: render_header(windows), args.module: render_module(windows)}
        if not args.check:
            for path, text in outputs.items():
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
                print(f"regmap.py: wrote {shown(path)}")
            return 0

        problems = []
        pages = {window.page for window in windows}
        for path in sorted(args.pages.glob("*.rst")):
            if path.name not in pages:
                problems.append(f"{path.name}: no window of the source names this page")
        for window in windows:
            path = args.pages / window.page
            if not path.exists():
                problems.append(f"{window.page}: page of window {window.name} is missing")
                continue
            problems += compare_page(window, path)
        for path, text in outputs.items():
            if not path.exists():
                problems.append(f"{shown(path)}: generated file is missing, run tools/regmap.py")
            elif path.read_text() != text:
                problems.append(f"{shown(path)}: generated file is stale, run tools/regmap.py")
    except MapError as error:
        print(f"regmap.py: {error}")
        return 1

    for problem in problems:
        print(f"regmap.py: {problem}")
    registers = sum(len(window.registers) for window in windows)
    fields = sum(len(register.fields) for window in windows for register in window.registers)
    if problems:
        print(f"regmap.py: {len(problems)} difference(s) from the source")
        return 1
    print(f"regmap.py: {len(windows)} windows, {registers} registers, {fields} fields agree with "
          f"{len(pages)} pages and the generated files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
