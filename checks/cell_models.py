#!/usr/bin/env python3
"""Write run-time copies of the kit's cell models for every threshold flavour."""
import pathlib
import re
import sys

# The kit ships models of its RVT cells only. LVT and SLVT cells have the
# same function, so each flavour gets a copy with its suffix.
source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
if not files:
    sys.exit(f"no cell models in {source}")

listing = []
for path in files:
    text = path.read_text()
    for flavour in ("R", "L", "SL"):
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        if flavour != "R":
            renamed = re.sub(r"^primitive\b.*?^endprimitive\b", "", renamed, flags=re.S | re.M)
        out = target / f"{flavour}_{path.name.replace('_RVT_', '_')}"
        out.write_text(renamed)
        listing.append(str(out))

(target / "cells.lst").write_text("".join(f"{name}\n" for name in listing))
