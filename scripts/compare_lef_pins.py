#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.kind = None
        self.pins = {}


class Pin:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.direction = None
        self.use = "SIGNAL"
        self.shape = None
        self.ports = []

    def ports_key(self):
        return tuple(sorted(self.ports))

    def key(self):
        return (self.direction, self.use, self.shape, self.ports_key())


# READER
# Only what an abstract holds is accepted. Any other statement, or a file
# that ends inside a block, is an error rather than skipped, so a check on
# a file that was not fully read can never pass.
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                  "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK", "MAXVIASTACK"}
TOP_NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
TOP_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                    "FIXEDMASK", "POWER", "PROPERTY"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}


class Tokens:
    def __init__(self, path):
        self.items = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                for token in re.findall(r'"[^"]*"|#.*|[^\s;]+|;', line):
                    if not token.startswith("#"):
                        self.items.append((token, number))
        self.position = 0

    def line(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return self.items[-1][1] if self.items else 0

    def more(self):
        return self.position < len(self.items)

    def next(self, inside):
        if not self.more():
            raise LefError("the file ends inside %s" % inside)
        token = self.items[self.position][0]
        self.position += 1
        return token

    def statement(self, inside):
        words = []
        while True:
            token = self.next(inside)
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, end, inside):
        while True:
            if self.next(inside) == "END" and self.next(inside) == end:
                return

    def skip_to_end(self, inside):
        while self.next(inside) != "END":
            pass


def number(word, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError("%r at line %d is not a number" % (word, line))


def numbers(words, count, line):
    if len(words) != count:
        raise LefError("expected %d numbers at line %d, found %r" % (count, line, " ".join(words)))
    return tuple(number(word, line) for word in words)


def read_port(tokens, pin):
    shapes = []
    layer = None
    width = None
    while True:
        line = tokens.line()
        keyword = tokens.next("PORT of pin %s" % pin)
        if keyword == "END":
            return tuple(sorted(shapes))
        words = tokens.statement("PORT of pin %s" % pin)
        mask = ""
        if words[:1] == ["MASK"] and len(words) > 1:
            mask = words[1]
            words = words[2:]
        if not words:
            raise LefError("%s without a value at line %d in pin %s" % (keyword, line, pin))
        if keyword == "LAYER":
            layer = words[0]
            width = None
        elif keyword == "WIDTH":
            width = number(words[0], line)
        elif keyword == "CLASS":
            pass
        elif keyword in ("RECT", "POLYGON", "PATH") and layer is None:
            raise LefError("%s before LAYER at line %d in pin %s" % (keyword, line, pin))
        elif keyword == "RECT":
            x1, y1, x2, y2 = numbers(words, 4, line)
            corners = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            shapes.append((layer, "RECT", corners, mask))
        elif keyword == "POLYGON":
            shapes.append((layer, "POLYGON", numbers(words, len(words), line), mask))
        elif keyword == "PATH":
            shapes.append((layer, "PATH", numbers(words, len(words), line), mask + " width %s" % width))
        elif keyword == "VIA":
            if len(words) != 3:
                raise LefError("VIA at line %d in pin %s is not x, y and a via name" % (line, pin))
            shapes.append(("", "VIA", numbers(words[:2], 2, line), mask + " " + words[2]))
        else:
            raise LefError("unexpected %s at line %d in a PORT of pin %s" % (keyword, line, pin))


def read_pin(tokens, name, index):
    pin = Pin(name, index)
    while True:
        line = tokens.line()
        keyword = tokens.next("pin %s" % name)
        if keyword == "END":
            end = tokens.next("pin %s" % name)
            if end != name:
                raise LefError("END %s at line %d closes pin %s" % (end, line, name))
            return pin
        if keyword == "PORT":
            pin.ports.append(read_port(tokens, name))
            continue
        if keyword not in PIN_STATEMENTS and not keyword.startswith("ANTENNA"):
            raise LefError("unexpected %s at line %d in pin %s" % (keyword, line, name))
        words = tokens.statement("pin %s" % name)
        if keyword == "DIRECTION":
            pin.direction = " ".join(words)
        elif keyword == "USE":
            pin.use = " ".join(words)
        elif keyword == "SHAPE":
            pin.shape = " ".join(words)


def read_macro(tokens, name):
    macro = Macro(name)
    while True:
        line = tokens.line()
        keyword = tokens.next("MACRO %s" % name)
        if keyword == "END":
            end = tokens.next("MACRO %s" % name)
            if end != name:
                raise LefError("END %s at line %d closes MACRO %s" % (end, line, name))
            return macro
        if keyword == "PIN":
            pin_name = tokens.next("MACRO %s" % name)
            if pin_name in macro.pins:
                raise LefError("pin %s is given twice, again at line %d" % (pin_name, line))
            macro.pins[pin_name] = read_pin(tokens, pin_name, len(macro.pins) + 1)
        elif keyword in ("OBS", "DENSITY"):
            tokens.skip_to_end("%s of MACRO %s" % (keyword, name))
        elif keyword in MACRO_STATEMENTS:
            words = tokens.statement("MACRO %s" % name)
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError("SIZE at line %d is not WIDTH BY HEIGHT" % line)
                macro.size = (number(words[0], line), number(words[2], line))
            elif keyword == "ORIGIN":
                macro.origin = numbers(words, 2, line)
            elif keyword == "CLASS":
                macro.kind = " ".join(words)
        else:
            raise LefError("unexpected %s at line %d in MACRO %s" % (keyword, line, name))


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while tokens.more():
        line = tokens.line()
        keyword = tokens.next("the library")
        if keyword == "MACRO":
            macros.append(read_macro(tokens, tokens.next("the library")))
        elif keyword == "END":
            if tokens.next("the library") != "LIBRARY":
                raise LefError("unexpected END at line %d" % line)
            if tokens.more():
                raise LefError("statements follow END LIBRARY at line %d" % tokens.line())
        elif keyword in TOP_STATEMENTS:
            tokens.statement(keyword)
        elif keyword in TOP_BLOCKS:
            tokens.skip_block(keyword, keyword)
        elif keyword in TOP_NAMED_BLOCKS:
            block = tokens.next(keyword)
            tokens.skip_block(block, "%s %s" % (keyword, block))
        else:
            raise LefError("unexpected %s at line %d" % (keyword, line))
    if not macros:
        raise LefError("no MACRO")
    if len(macros) > 1:
        raise LefError("%d macros (%s), where an abstract holds one" % (len(macros), ", ".join(m.name for m in macros)))
    macro = macros[0]
    if macro.size is None:
        raise LefError("no SIZE in MACRO %s" % macro.name)
    if not macro.pins:
        raise LefError("no PIN in MACRO %s" % macro.name)
    return macro


# COMPARISON
def describe(shape):
    layer, kind, values, extra = shape
    text = " ".join([layer, kind] + [str(value) for value in values])
    return (text + " " + extra.strip()).strip()


def shape_list(shapes, limit=2):
    listed = [describe(shape) for shape in sorted(shapes)[:limit]]
    if len(shapes) > limit:
        listed.append("and %d more" % (len(shapes) - limit))
    return ", ".join(listed) if listed else "nothing"


def ordinal(number):
    if number % 100 in (11, 12, 13):
        return "%dth" % number
    return "%d%s" % (number, {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th"))


def common_order(first, second):
    # The longest common subsequence of the two lists, so that a pin moved in
    # the list is reported once rather than with every pin that it shifted.
    rows, columns = len(first), len(second)
    length = [[0] * (columns + 1) for _ in range(rows + 1)]
    for row in range(rows - 1, -1, -1):
        for column in range(columns - 1, -1, -1):
            if first[row] == second[column]:
                length[row][column] = length[row + 1][column + 1] + 1
            else:
                length[row][column] = max(length[row + 1][column], length[row][column + 1])
    kept = set()
    row = column = 0
    while row < rows and column < columns:
        if first[row] == second[column]:
            kept.add(first[row])
            row += 1
            column += 1
        elif length[row + 1][column] >= length[row][column + 1]:
            row += 1
        else:
            column += 1
    return kept


def compare(base, other):
    faults = []
    if base.size != other.size:
        faults.append("macro SIZE %s BY %s in the base, %s BY %s in the other" % (base.size + other.size))
    if base.origin != other.origin:
        faults.append("macro ORIGIN %s %s in the base, %s %s in the other" % (base.origin + other.origin))
    if base.kind != other.kind:
        faults.append("macro CLASS %s in the base, %s in the other" % (base.kind, other.kind))

    # Names
    # A removed pin that matches an added pin in every property was renamed.
    removed = [name for name in base.pins if name not in other.pins]
    added = [name for name in other.pins if name not in base.pins]
    pairs = [(name, name) for name in base.pins if name in other.pins]
    for name in list(removed):
        match = next((new for new in added if other.pins[new].key() == base.pins[name].key()), None)
        if match:
            faults.append("pin %s renamed to %s" % (name, match))
            removed.remove(name)
            added.remove(match)
            pairs.append((name, match))
    faults += ["pin %s removed" % name for name in removed]
    faults += ["pin %s added" % name for name in added]

    # Properties and shapes
    for old, new in sorted(pairs, key=lambda pair: base.pins[pair[0]].index):
        first, second = base.pins[old], other.pins[new]
        for field in ("direction", "use", "shape"):
            if getattr(first, field) != getattr(second, field):
                faults.append("pin %s %s %s in the base, %s in the other"
                              % (old, field.upper(), getattr(first, field), getattr(second, field)))
        if first.ports_key() != second.ports_key():
            before = Counter(shape for port in first.ports for shape in port)
            after = Counter(shape for port in second.ports for shape in port)
            gone = list((before - after).elements())
            new_shapes = list((after - before).elements())
            if gone or new_shapes:
                faults.append("pin %s moved: %s in the base only, %s in the other only"
                              % (old, shape_list(gone), shape_list(new_shapes)))
            else:
                faults.append("pin %s has the same shapes grouped in other PORTs (%d in the base, %d in the other)"
                              % (old, len(first.ports), len(second.ports)))

    # Order
    renamed = {new: old for old, new in pairs}
    base_order = [name for name in base.pins if name in renamed.values()]
    other_order = [renamed[name] for name in other.pins if name in renamed]
    kept = common_order(base_order, other_order)
    for old, new in sorted(pairs, key=lambda pair: base.pins[pair[0]].index):
        if old not in kept:
            faults.append("pin %s out of order: %s pin of the base, %s of the other"
                          % (old, ordinal(base.pins[old].index), ordinal(other.pins[new].index)))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compares the pins of two LEF abstracts of one block.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--other", required=True)
    args = parser.parse_args()

    macros = []
    for path in (args.base, args.other):
        try:
            macros.append(read_lef(path))
        except (OSError, UnicodeDecodeError, LefError) as error:
            print("lef pins: FAIL cannot read %s: %s" % (path, error))
            return 1
    base, other = macros

    faults = compare(base, other)
    for fault in faults:
        print("lef pins: FAIL %s" % fault)
    if faults:
        return 1
    print("lef pins: %d pins of %s and %s match in name, order, direction, use and shapes, SIZE %s BY %s"
          % ((len(base.pins), base.name, other.name) + base.size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
