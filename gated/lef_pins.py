#!/usr/bin/env python3
"""Compare the signal pins of two abstract LEFs and list the supply pins' changes.

Release 2.4 may change the M8/M9 mesh, so its supply pins can differ from
release 2.2's, while every signal pin, the macro's name and its size must
stay. The comparison is release 2.1's (fast/lef_pins.py) on the pins whose
USE is neither POWER nor GROUND, and each supply pin's shapes are counted
on both sides.
"""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "fast"))
import lef_pins  # noqa: E402

SUPPLY = ("POWER", "GROUND")

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract to check")
parser.add_argument("reference", help="abstract whose signal pins it must match")
args = parser.parse_args()

try:
    new = lef_pins.read_macro(args.lef)
    reference = lef_pins.read_macro(args.reference)
except (OSError, lef_pins.LefError, IndexError) as error:
    print(f"CHECK lef_signal_pins FAIL cannot read: {error}")
    sys.exit(1)


def split(macro):
    signals = {name: pin for name, pin in macro["pins"].items() if pin["USE"] not in SUPPLY}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["USE"] in SUPPLY}
    return dict(macro, pins=signals), supplies


new_signals, new_supplies = split(new)
reference_signals, reference_supplies = split(reference)
if not new_signals["pins"] or not reference_signals["pins"]:
    print(f"CHECK lef_signal_pins FAIL {len(new_signals['pins'])} signal pins, "
          f"reference {len(reference_signals['pins'])}")
    sys.exit(1)

# Supply pins, reported
for name in sorted(set(new_supplies) | set(reference_supplies)):
    ours = new_supplies.get(name, {"shapes": []})["shapes"]
    theirs = reference_supplies.get(name, {"shapes": []})["shapes"]
    layers = sorted({shape[0] for shape in ours + theirs})
    state = "the same" if ours == theirs else "changed"
    print(f"supply pin {name}: {len(ours)} shapes, reference {len(theirs)}, on {' '.join(layers)}, {state}")

found = lef_pins.differences(new_signals, reference_signals)
for line in found[:lef_pins.SHOWN]:
    print(f"lef_signal_pins {line}")
if found:
    print(f"CHECK lef_signal_pins FAIL {len(found)} differences against {args.reference}")
    sys.exit(1)
shapes = sum(len(pin["shapes"]) for pin in new_signals["pins"].values())
print(f"CHECK lef_signal_pins PASS {len(new_signals['pins'])} signal pins equal to {args.reference}, "
      f"{shapes} shapes, size {new['size'][0]} x {new['size'][1]} um")
