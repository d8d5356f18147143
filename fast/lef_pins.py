#!/usr/bin/env python3
"""Compare the pins of two abstract LEFs."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 20


class LefError(Exception):
    pass


# Statements that end at the line end rather than at a semicolon
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "SITE", "LAYER", "VIA", "VIARULE",
          "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING", "BEGINEXT"}


def statements(path):
    """Tokens of a LEF file, one list a statement."""
    current = []
    with open(path) as stream:
        for line in stream:
            for token in re.findall(r"[^\s;]+|;", line.split("#", 1)[0]):
                if token == ";":
                    yield current
                    current = []
                else:
                    current.append(token)
            if current and current[0] in BLOCKS:
                yield current
                current = []
    if current:
        raise LefError(f"{path}: unterminated statement {' '.join(current)}")


def number(text, path):
    """A coordinate as written, without trailing zeros."""
    try:
        return format(Decimal(text).normalize(), "f")
    except InvalidOperation:
        raise LefError(f"{path}: {text!r} is not a number") from None


def read_macro(path):
    """Name, size and pins of the one macro of an abstract LEF. Each pin has
    its direction, use and the sorted shapes of its ports, a shape being
    (layer, RECT or POLYGON or VIA, values as written)."""
    macros = []
    pin = None
    layer = None
    section = None
    for words in statements(path):
        keyword = words[0] if words else ""
        if keyword == "MACRO":
            macros.append({"name": words[1], "size": None, "pins": {}})
            section = "macro"
        elif not macros or section is None:
            continue
        elif keyword == "END":
            name = words[1] if len(words) > 1 else ""
            if section == "port":
                section = "pin"
            elif section == "obs":
                section = "macro"
            elif section == "pin":
                if name != pin:
                    raise LefError(f"{path}: END {name} inside pin {pin}")
                section = "macro"
            elif name == macros[-1]["name"]:
                section = None
        elif section == "macro" and keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{path}: bad SIZE {' '.join(words)}")
            macros[-1]["size"] = (number(words[1], path), number(words[3], path))
        elif section == "macro" and keyword == "PIN":
            pin = words[1]
            if pin in macros[-1]["pins"]:
                raise LefError(f"{path}: pin {pin} given twice")
            macros[-1]["pins"][pin] = {"DIRECTION": None, "USE": None, "shapes": []}
            section = "pin"
        elif section == "macro" and keyword == "OBS":
            section = "obs"
        elif section == "pin" and keyword in ("DIRECTION", "USE"):
            macros[-1]["pins"][pin][keyword] = " ".join(words[1:])
        elif section == "pin" and keyword == "PORT":
            section = "port"
            layer = None
        elif section == "port" and keyword == "LAYER":
            layer = words[1]
        elif section == "port" and keyword in ("RECT", "POLYGON", "VIA"):
            if layer is None and keyword != "VIA":
                raise LefError(f"{path}: {keyword} of pin {pin} before any LAYER")
            values = tuple(word if re.match(r"[A-Za-z]", word) else number(word, path) for word in words[1:])
            macros[-1]["pins"][pin]["shapes"].append((layer or "", keyword, values))

    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    macro = macros[0]
    if section is not None:
        raise LefError(f"{path}: macro {macro['name']} has no END")
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    for item in macro["pins"].values():
        item["shapes"].sort()
    return macro


def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} {' '.join(str(value) for value in coordinates)}"


def differences(new, reference):
    found = []
    if new["name"] != reference["name"]:
        found.append(f"macro {new['name']}, reference {reference['name']}")
    if new["size"] != reference["size"]:
        found.append("size {} x {} um, reference {} x {} um".format(*new["size"], *reference["size"]))
    for name in sorted(set(reference["pins"]) - set(new["pins"])):
        found.append(f"pin {name} missing")
    for name in sorted(set(new["pins"]) - set(reference["pins"])):
        found.append(f"pin {name} not in the reference")
    for name in sorted(set(new["pins"]) & set(reference["pins"])):
        ours, theirs = new["pins"][name], reference["pins"][name]
        for key in ("DIRECTION", "USE"):
            if ours[key] != theirs[key]:
                found.append(f"pin {name} {key} {ours[key]}, reference {theirs[key]}")
        if ours["shapes"] != theirs["shapes"]:
            extra = [shape for shape in ours["shapes"] if shape not in theirs["shapes"]]
            missing = [shape for shape in theirs["shapes"] if shape not in ours["shapes"]]
            detail = ", ".join([f"{shape_text(shape)} here" for shape in extra[:2]]
                               + [f"{shape_text(shape)} in the reference" for shape in missing[:2]])
            if not detail:
                detail = f"{len(ours['shapes'])} shapes here, {len(theirs['shapes'])} in the reference"
            found.append(f"pin {name} shapes: {detail}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("reference", help="abstract whose pins it must match")
    args = parser.parse_args()

    try:
        new = read_macro(args.lef)
        reference = read_macro(args.reference)
    except (OSError, LefError, IndexError) as error:
        print(f"CHECK lef_pins FAIL cannot read: {error}")
        return 1
    if not new["pins"] or not reference["pins"]:
        print(f"CHECK lef_pins FAIL {len(new['pins'])} pins, reference {len(reference['pins'])}")
        return 1

    found = differences(new, reference)
    for line in found[:SHOWN]:
        print(f"lef_pins {line}")
    if len(found) > SHOWN:
        print(f"lef_pins ... and {len(found) - SHOWN} more")

    shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
    if found:
        print(f"CHECK lef_pins FAIL {len(found)} difference{'s' if len(found) > 1 else ''} "
              f"against {args.reference}")
        return 1
    print(f"CHECK lef_pins PASS {len(new['pins'])} pins equal to {args.reference}, "
          f"{shapes} shapes, size {new['size'][0]} x {new['size'][1]} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
