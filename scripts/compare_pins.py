#!/usr/bin/env python3
import argparse
import csv
import hashlib
import io
import os
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

COLUMNS = ("view", "record", "name", "net", "direction", "use", "port", "layer", "mask",
           "x1", "y1", "x2", "y2", "status", "x", "y", "orient")
VIEWS = ("lef", "def")

# DEF statements before PINS that are passed over, by their first word
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                "COMPONENTMASKSHIFT", "COMPONENTS", "BLOCKAGES", "FILLS", "SLOTS", "GROUPS"}
DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY",
                  "HISTORY", "ROW", "TRACKS", "GCELLGRID"}
LEF_MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class PinError(Exception):
    pass


def micron(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise PinError(f"{where}: '{text}' is not a number") from None
    if not value.is_finite():
        raise PinError(f"{where}: '{text}' is not a finite number")
    return format(value.normalize(), "f") if value else "0"


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def open_input(path, kind):
    if not os.path.isfile(path):
        raise PinError(f"{kind} {path} is missing")
    return open(path, encoding="ascii", errors="replace")


class Tokens:
    """Whitespace tokens of LEF or DEF text, without comments, with their line numbers."""

    def __init__(self, path, lines):
        self.path = path
        self.lines = lines
        self.pending = []
        self.line = 0

    def more(self):
        while not self.pending:
            try:
                self.line, text = next(self.lines)
            except StopIteration:
                return False
            self.pending = text.split("#", 1)[0].split()[::-1]
        return True

    def where(self):
        return f"{self.path}:{self.line}"

    def peek(self, context):
        if not self.more():
            raise PinError(f"{self.path}: file ends inside {context}")
        return self.pending[-1]

    def next(self, context):
        token = self.peek(context)
        self.pending.pop()
        return token

    def expect(self, wanted, context):
        token = self.next(context)
        if token != wanted:
            raise PinError(f"{self.where()}: '{wanted}' expected in {context}, found '{token}'")

    def skip_statement(self, context):
        while self.next(context) != ";":
            pass


def row(view, record, name, **fields):
    values = {column: "" for column in COLUMNS}
    values.update(view=view, record=record, name=name, **fields)
    return values


# LEF
def read_lef(path, design):
    with open_input(path, "LEF") as handle:
        tokens = Tokens(path, enumerate(handle, 1))
        macros = []
        while True:
            if not tokens.more():
                raise PinError(f"{path}: file ends before END LIBRARY")
            keyword = tokens.next("LEF")
            if keyword == "MACRO":
                macros.append(read_macro(tokens))
            elif keyword == "END":
                if tokens.next("END LIBRARY") != "LIBRARY":
                    raise PinError(f"{tokens.where()}: unexpected END")
                break
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                while not (tokens.next(keyword) == "END" and tokens.peek(keyword) == keyword):
                    pass
                tokens.next(keyword)
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID"):
                tokens.skip_statement(keyword)
            else:
                raise PinError(f"{tokens.where()}: unsupported LEF statement {keyword}")
    if [name for name, _ in macros] != [design]:
        raise PinError(f"{path}: expected the single macro {design}, found {[name for name, _ in macros] or 'none'}")
    return macros[0][1]


def read_macro(tokens):
    name = tokens.next("MACRO")
    context = f"MACRO {name}"
    origin = ("0", "0")
    size = None
    pins = []
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            if tokens.next(context) != name:
                raise PinError(f"{tokens.where()}: END {name} expected")
            break
        if keyword == "SIZE":
            width = micron(tokens.next(context), tokens.where())
            tokens.expect("BY", "SIZE")
            height = micron(tokens.next(context), tokens.where())
            tokens.expect(";", "SIZE")
            size = (width, height)
        elif keyword == "ORIGIN":
            origin = (micron(tokens.next(context), tokens.where()), micron(tokens.next(context), tokens.where()))
            tokens.expect(";", "ORIGIN")
        elif keyword == "PIN":
            pins.extend(read_lef_pin(tokens))
        elif keyword == "OBS":
            while tokens.next("OBS") != "END":
                pass
        elif keyword in LEF_MACRO_SKIPPED:
            tokens.skip_statement(keyword)
        else:
            raise PinError(f"{tokens.where()}: unsupported statement {keyword} in {context}")
    if size is None:
        raise PinError(f"{tokens.path}: {context} has no SIZE")
    rows = [row("lef", "size", name, x1=origin[0], y1=origin[1], x2=size[0], y2=size[1])]
    return name, rows + pins


def read_lef_pin(tokens):
    name = tokens.next("PIN")
    context = f"PIN {name}"
    direction = use = ""
    shapes = []
    ports = 0
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            if tokens.next(context) != name:
                raise PinError(f"{tokens.where()}: END {name} expected")
            break
        if keyword == "DIRECTION":
            words = []
            while tokens.peek(context) != ";":
                words.append(tokens.next(context))
            tokens.next(context)
            direction = " ".join(words)
        elif keyword == "USE":
            use = tokens.next(context)
            tokens.expect(";", context)
        elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
            tokens.skip_statement(context)
        elif keyword == "PORT":
            shapes.extend(read_lef_port(tokens, name, ports))
            ports += 1
        else:
            raise PinError(f"{tokens.where()}: unsupported statement {keyword} in {context}")
    common = dict(direction=direction, use=use)
    if not shapes:
        return [row("lef", "pin", name, **common)]
    return [row("lef", "pin", name, **common, **shape) for shape in shapes]


def read_lef_port(tokens, name, index):
    context = f"PORT of PIN {name}"
    layer = None
    shapes = []
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            break
        if keyword == "LAYER":
            layer = tokens.next(context)
            tokens.expect(";", f"LAYER {layer} of PIN {name}")
        elif keyword == "CLASS":
            tokens.skip_statement(context)
        elif keyword == "RECT":
            if layer is None:
                raise PinError(f"{tokens.where()}: RECT before LAYER in {context}")
            mask = ""
            if tokens.peek(context) == "MASK":
                tokens.next(context)
                mask = tokens.next(context)
            corners = [micron(tokens.next(context), tokens.where()) for _ in range(4)]
            tokens.expect(";", f"RECT of PIN {name}")
            shapes.append(dict(port=str(index), layer=layer, mask=mask, x1=corners[0], y1=corners[1],
                               x2=corners[2], y2=corners[3]))
        else:
            raise PinError(f"{tokens.where()}: unsupported statement {keyword} in {context}")
    if not shapes:
        shapes.append(dict(port=str(index)))
    return shapes


# DEF
def read_point(tokens, units, context):
    tokens.expect("(", context)
    point = []
    for _ in range(2):
        text = tokens.next(context)
        try:
            point.append(micron(Decimal(int(text)) / units, tokens.where()))
        except ValueError:
            raise PinError(f"{tokens.where()}: '{text}' is not an integer in {context}") from None
    tokens.expect(")", context)
    return point


def read_def(path, design):
    name = units = die = None
    pins = None
    with open_input(path, "DEF") as handle:
        lines = enumerate(handle, 1)
        tokens = Tokens(path, lines)
        section = None
        for number, text in lines:
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            if section:
                if words == ["END", section]:
                    section = None
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword in DEF_SECTIONS:
                section = keyword
            elif keyword in DEF_STATEMENTS:
                if words[-1] != ";":
                    raise PinError(f"{where}: {keyword} does not end on its own line")
            elif keyword == "DESIGN":
                if name is not None or len(words) != 3 or words[2] != ";":
                    raise PinError(f"{where}: cannot read the DESIGN line")
                name = words[1]
            elif keyword == "UNITS":
                if units is not None or words[1:3] != ["DISTANCE", "MICRONS"] or words[-1] != ";" or len(words) != 5:
                    raise PinError(f"{where}: cannot read the UNITS line")
                try:
                    units = Decimal(int(words[3]))
                except ValueError:
                    raise PinError(f"{where}: cannot read the UNITS line") from None
            elif keyword == "DIEAREA":
                if die is not None or units is None:
                    raise PinError(f"{where}: DIEAREA repeated or before UNITS")
                tokens.line = number
                tokens.pending = words[1:][::-1]
                die = read_point(tokens, units, "DIEAREA") + read_point(tokens, units, "DIEAREA")
                if tokens.next("DIEAREA") != ";":
                    raise PinError(f"{where}: DIEAREA is not a rectangle of two points")
                if tokens.pending:
                    raise PinError(f"{where}: text after DIEAREA")
            elif keyword == "PINS":
                if units is None:
                    raise PinError(f"{where}: PINS before UNITS")
                tokens.line = number
                tokens.pending = words[1:][::-1]
                pins = read_def_pins(tokens, units)
                break
            else:
                raise PinError(f"{where}: unsupported DEF statement {keyword} before PINS")
        last = None
        for _, text in lines:
            words = text.split("#", 1)[0].split()
            if words:
                last = words
    if pins is not None and last != ["END", "DESIGN"]:
        raise PinError(f"{path}: file ends before END DESIGN")
    if name != design:
        raise PinError(f"{path}: DESIGN {name or 'missing'}, expected {design}")
    if die is None:
        raise PinError(f"{path}: no DIEAREA")
    if pins is None:
        raise PinError(f"{path}: no PINS section")
    return [row("def", "diearea", name, x1=die[0], y1=die[1], x2=die[2], y2=die[3])] + pins


def read_def_pins(tokens, units):
    text = tokens.next("PINS")
    tokens.expect(";", "PINS")
    try:
        declared = int(text)
    except ValueError:
        raise PinError(f"{tokens.where()}: pin count '{text}' is not an integer") from None
    rows = []
    count = 0
    while True:
        token = tokens.next("PINS")
        if token == "END":
            tokens.expect("PINS", "END PINS")
            break
        if token != "-":
            raise PinError(f"{tokens.where()}: '-' expected in PINS, found '{token}'")
        rows.extend(read_def_pin(tokens, units))
        count += 1
    if count != declared:
        raise PinError(f"{tokens.path}: PINS declares {declared} pins, the section holds {count}")
    return rows


def read_def_pin(tokens, units):
    name = tokens.next("PINS")
    context = f"pin {name}"
    fields = dict(net="", direction="", use="")
    ports = []
    while True:
        token = tokens.next(context)
        if token == ";":
            break
        if token != "+":
            raise PinError(f"{tokens.where()}: '+' expected in {context}, found '{token}'")
        keyword = tokens.next(context)
        if keyword in ("NET", "DIRECTION", "USE"):
            fields[keyword.lower()] = tokens.next(context)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            ports.append(dict(shapes=[], placement=None))
        elif keyword == "LAYER":
            if not ports:
                ports.append(dict(shapes=[], placement=None))
            layer = tokens.next(context)
            mask = ""
            if tokens.peek(context) == "MASK":
                tokens.next(context)
                mask = tokens.next(context)
            corners = read_point(tokens, units, context) + read_point(tokens, units, context)
            ports[-1]["shapes"].append(dict(layer=layer, mask=mask, x1=corners[0], y1=corners[1],
                                            x2=corners[2], y2=corners[3]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append(dict(shapes=[], placement=None))
            if ports[-1]["placement"] is not None:
                raise PinError(f"{tokens.where()}: second placement in one port of {context}")
            x, y = read_point(tokens, units, context)
            orient = tokens.next(context)
            if orient not in ORIENTS:
                raise PinError(f"{tokens.where()}: orientation '{orient}' of {context} is not valid")
            ports[-1]["placement"] = dict(status=keyword, x=x, y=y, orient=orient)
        else:
            raise PinError(f"{tokens.where()}: unsupported keyword {keyword} in {context}")
    rows = []
    for index, port in enumerate(ports):
        placement = port["placement"] or {}
        for shape in port["shapes"] or [{}]:
            rows.append(row("def", "pin", name, port=str(index), **fields, **shape, **placement))
    return rows or [row("def", "pin", name, **fields)]


# REFERENCE FILES
def read_level(design, lef, def_):
    return read_lef(lef, design) + read_def(def_, design)


def write_reference(path, rows, header):
    buffer = io.StringIO()
    buffer.write(f"# {header}\n")
    writer = csv.DictWriter(buffer, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_name(path.name + ".part")
    temporary.write_text(buffer.getvalue())
    temporary.replace(path)


def read_reference(path):
    if not path.is_file():
        raise PinError(f"reference {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# Generated"):
        raise PinError(f"{path}: the first line does not say how the file was generated")
    reader = csv.reader(lines[1:])
    if tuple(next(reader, ())) != COLUMNS:
        raise PinError(f"{path}: the column line differs from {','.join(COLUMNS)}")
    rows = []
    for number, values in enumerate(reader, 3):
        if len(values) != len(COLUMNS):
            raise PinError(f"{path}:{number}: {len(values)} fields, expected {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, values)))
    return rows


# COMPARISON
def split_view(rows, view, source):
    """The outline row and the pins of one view, each pin with its rows in file order."""
    outline = [entry for entry in rows if entry["view"] == view and entry["record"] != "pin"]
    if len(outline) != 1:
        raise PinError(f"{source}: {len(outline)} outline rows for the {view.upper()}, expected 1")
    pins = {}
    previous = None
    for entry in rows:
        if entry["view"] != view or entry["record"] != "pin":
            continue
        name = entry["name"]
        if name != previous and name in pins:
            raise PinError(f"{source}: {view.upper()} pin {name} appears twice")
        pins.setdefault(name, []).append(entry)
        previous = name
    if not pins:
        raise PinError(f"{source}: no {view.upper()} pins")
    return outline[0], pins


def describe(entry, fields):
    return " ".join(f"{field} {entry[field] or '-'}" for field in fields)


def compare_view(view, reference, current):
    differences = []
    ref_outline, ref_pins = split_view(reference, view, "reference")
    cur_outline, cur_pins = split_view(current, view, "current build")
    label = view.upper()

    changed = [field for field in ("record", "name", "x1", "y1", "x2", "y2") if ref_outline[field] != cur_outline[field]]
    if changed:
        differences.append(f"{label} {ref_outline['record'].upper()}: {describe(ref_outline, changed)} in the reference, "
                           f"{describe(cur_outline, changed)} now")

    missing = [name for name in ref_pins if name not in cur_pins]
    extra = [name for name in cur_pins if name not in ref_pins]
    differences.extend(f"{label} pin {name}: in the reference, missing now" for name in missing)
    differences.extend(f"{label} pin {name}: not in the reference" for name in extra)

    ref_order = [name for name in ref_pins if name in cur_pins]
    cur_order = [name for name in cur_pins if name in ref_pins]
    for index, (wanted, found) in enumerate(zip(ref_order, cur_order)):
        if wanted != found:
            differences.append(f"{label} pin order: pin {index} is {wanted} in the reference, {found} now")
            break

    shape_fields = COLUMNS[3:]
    for name in ref_order:
        ref_rows, cur_rows = ref_pins[name], cur_pins[name]
        if len(ref_rows) != len(cur_rows):
            differences.append(f"{label} pin {name}: {len(ref_rows)} shapes in the reference, {len(cur_rows)} now")
            continue
        for number, (ref_row, cur_row) in enumerate(zip(ref_rows, cur_rows)):
            changed = [field for field in shape_fields if ref_row[field] != cur_row[field]]
            if changed:
                shape = f" shape {number}" if len(ref_rows) > 1 else ""
                differences.append(f"{label} pin {name}{shape}: {describe(ref_row, changed)} in the reference, "
                                   f"{describe(cur_row, changed)} now")
    return differences, cur_outline, len(cur_pins)


def check(design, lef, def_, reference_path):
    reference = read_reference(reference_path)
    current = read_level(design, lef, def_)
    differences = []
    summary = []
    for view in VIEWS:
        found, outline, count = compare_view(view, reference, current)
        differences.extend(found)
        size = f"{outline['x2']} x {outline['y2']} um" if view == "lef" else \
            f"({outline['x1']} {outline['y1']}) ({outline['x2']} {outline['y2']}) um"
        summary.append(f"{view.upper()} {count} pins, outline {size}")
    return differences, summary


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of a hardened block against a reference")
    parser.add_argument("command", choices=("extract", "check"))
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_", required=True)
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--source", help="the build that the reference comes from (extract)")
    args = parser.parse_args()

    try:
        if args.command == "extract":
            if not args.source:
                raise PinError("extract needs --source")
            rows = read_level(args.design, args.lef, args.def_)
            header = (f"Generated by make pin-reference (scripts/compare_pins.py) from {args.source}: "
                      f"LEF {args.lef} md5 {md5(args.lef)}, DEF {args.def_} md5 {md5(args.def_)}")
            views = [split_view(rows, view, f"{args.lef} and {args.def_}")[1] for view in VIEWS]
            write_reference(args.reference, rows, header)
            for view, pins in zip(VIEWS, views):
                print(f"{args.design}: {view.upper()} {len(pins)} pins, "
                      f"{sum(len(shapes) for shapes in pins.values())} shapes")
            print(f"{args.design}: wrote {args.reference}")
            return 0

        differences, summary = check(args.design, args.lef, args.def_, args.reference)
    except PinError as error:
        print(f"compare_pins: {args.design}: {error}")
        if args.command == "check":
            print(f"PIN CHECK FAIL {args.design}: the inputs could not be read")
        return 1

    for line in summary:
        print(f"{args.design}: {line}")
    if differences:
        for line in differences:
            print(f"compare_pins: {args.design}: {line}")
        plural = "s" if len(differences) > 1 else ""
        print(f"PIN CHECK FAIL {args.design}: {len(differences)} difference{plural} from {args.reference}")
        return 1
    print(f"PIN CHECK PASS {args.design}: outline and every pin as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
