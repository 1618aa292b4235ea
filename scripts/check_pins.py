#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO_IGNORED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "DENSITY",
                 "FIXEDMASK"}
PIN_IGNORED = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "PROPERTY"}


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                for word in line.split():
                    # a ';' that ends a statement may follow its last word without a space
                    if word.endswith(";") and word != ";":
                        self.items.append((word[:-1], number))
                        self.items.append((";", number))
                    else:
                        self.items.append((word, number))
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise LefError(f"{self.path}: ends inside a statement")
        word, self.line = self.items[self.position]
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.items)

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, text):
        raise LefError(f"{self.path}, line {self.line}: {text}")


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        tokens.fail(f"'{word}' is not a number")


def skip_block(tokens, name):
    while tokens.next() != "END" or tokens.next() != name:
        pass


def parse_port(tokens):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return tuple(sorted(shapes))
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "CLASS":
            continue
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{word} before any LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [number(tokens, value) for value in words]
            if word == "RECT":
                if len(values) != 4:
                    tokens.fail("RECT needs four numbers")
                x0, y0, x1, y1 = values
                shapes.append((layer, "RECT", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                if len(values) < 6 or len(values) % 2:
                    tokens.fail("POLYGON needs pairs of numbers")
                shapes.append((layer, "POLYGON", tuple(values)))
        elif word == "VIA":
            shapes.append(("via", words[-1], tuple(words[:-1])))
        else:
            tokens.fail(f"unknown statement in PORT: {word}")


def parse_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"PIN {name} closed by another name")
            pin["ports"].sort()
            return pin
        if word == "PORT":
            pin["ports"].append(parse_port(tokens))
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = words[0]
        elif word in PIN_IGNORED or word.startswith("ANTENNA"):
            continue
        else:
            tokens.fail(f"unknown statement in PIN {name}: {word}")


def parse_macro(tokens, name):
    macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}, "order": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail(f"MACRO {name} closed by another name")
            return macro
        if word == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail(f"PIN {pin_name} occurs twice")
            macro["pins"][pin_name] = parse_pin(tokens, pin_name)
            macro["order"].append(pin_name)
            continue
        if word == "OBS":
            while tokens.next() != "END":
                tokens.statement()
            continue
        words = tokens.statement()
        if word == "SIZE":
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE is not 'w BY h'")
            macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif word == "ORIGIN":
            macro["origin"] = (number(tokens, words[0]), number(tokens, words[1]))
        elif word in MACRO_IGNORED:
            continue
        else:
            tokens.fail(f"unknown statement in MACRO {name}: {word}")


def parse_lef(path):
    tokens = Tokens(path)
    macros = {}
    while not tokens.done():
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = parse_macro(tokens, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_block(tokens, word)
        elif word == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside a block")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        else:
            tokens.fail(f"unknown statement: {word}")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def compare_pin(name, pin, other):
    differences = []
    for key in ("direction", "use"):
        if pin[key] != other[key]:
            differences.append(f"pin {name}: {key} {pin[key]} against {other[key]}")
    if pin["ports"] != other["ports"]:
        shapes = Counter(shape for port in pin["ports"] for shape in port)
        other_shapes = Counter(shape for port in other["ports"] for shape in port)
        for shape in sorted((shapes - other_shapes).elements()):
            differences.append(f"pin {name}: only in the reference: {text(shape)}")
        for shape in sorted((other_shapes - shapes).elements()):
            differences.append(f"pin {name}: only in the new view: {text(shape)}")
        if shapes == other_shapes:
            differences.append(f"pin {name}: the same shapes in {len(pin['ports'])} ports against "
                               f"{len(other['ports'])}")
    return differences


def compare(reference, new):
    differences = []
    for name in sorted(set(reference) | set(new)):
        if name not in new:
            differences.append(f"macro {name}: missing in the new view")
            continue
        if name not in reference:
            differences.append(f"macro {name}: not in the reference")
            continue
        macro, other = reference[name], new[name]
        for key in ("size", "origin"):
            if macro[key] != other[key]:
                differences.append(f"macro {name}: {key} {' by '.join(map(str, macro[key] or ()))} against "
                                   f"{' by '.join(map(str, other[key] or ()))}")
        for pin in sorted(set(macro["pins"]) - set(other["pins"])):
            differences.append(f"pin {pin}: missing in the new view")
        for pin in sorted(set(other["pins"]) - set(macro["pins"])):
            differences.append(f"pin {pin}: not in the reference")
        for pin in sorted(set(macro["pins"]) & set(other["pins"])):
            differences += compare_pin(pin, macro["pins"][pin], other["pins"][pin])
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="the LEF view that the chip's floorplan holds")
    parser.add_argument("new", help="the LEF view to compare with it")
    args = parser.parse_args()
    try:
        reference = parse_lef(args.reference)
        new = parse_lef(args.new)
    except (LefError, OSError) as error:
        print(f"check_pins: ERROR {error}")
        sys.exit(2)

    differences = compare(reference, new)
    for line in differences:
        print(f"check_pins: {line}")
    pins = sum(len(macro["pins"]) for macro in reference.values())
    if differences:
        plural = "s" if len(differences) > 1 else ""
        print(f"check_pins: FAIL, {len(differences)} difference{plural} ({args.new} against {args.reference})")
        sys.exit(1)
    print(f"check_pins: PASS, {len(reference)} macro, {pins} pins alike ({args.new} against {args.reference})")


if __name__ == "__main__":
    main()
