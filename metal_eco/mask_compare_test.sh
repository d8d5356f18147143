#!/bin/bash
# Mask comparison on altered copies of release 2.2's final GDS
set -u
cd "$(dirname "$0")/.."
python_exe=${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}
release=build/medaka_pgc_spares/final/medaka_pgc.gds
scratch=build/metal_masks_scratch
mkdir -p "$scratch"
if [ ! -f "$release" ]; then
    echo "mask_compare_test FAIL no $release"
    exit 1
fi

# Copy of the release with one rectangle added on LAYER/DATATYPE at a spot
# of the core where that layer has nothing within 10 nm
add_shape() {
    "$python_exe" - "$@" <<'EOF'
import sys
import klayout.db as db

source, target, layer, datatype, width, height = sys.argv[1:7]
layout = db.Layout()
layout.read(source)
top = layout.cell("medaka_pgc")
index = layout.layer(int(layer), int(datatype))
size = db.DBox(0, 0, float(width), float(height)).to_itype(layout.dbu)
die = top.bbox()
for step in range(2000):
    box = size.moved(die.left + die.width() // 4 + step * 144, die.center().y)
    if db.Region(top.begin_shapes_rec_touching(index, box.enlarged(40, 40))).is_empty():
        break
else:
    sys.exit(f"no free spot on {layer}/{datatype}")
top.shapes(index).insert(box)
layout.write(target)
print(f"{target}: {layer}/{datatype} rectangle at {box.to_dtype(layout.dbu)} um")
EOF
}

failures=0

# Expect VERDICT and, in the line of masks to re-cut, exactly MASKS
run_case() {
    local name=$1 expected=$2 masks=$3 gds=$4
    local report=$scratch/$name.rpt
    local start=$SECONDS
    "$python_exe" metal_eco/mask_compare.py --before "$release" --after "$gds" --out "$report" > /dev/null
    local status=$?
    local got=FAIL
    [ "$status" -eq 0 ] && got=PASS
    local listed
    listed=$(sed -n 's/^masks to re-cut: //p' "$report" 2>/dev/null)
    local result=ok
    if [ "$got" != "$expected" ] || [ "$(tail -n 1 "$report" 2>/dev/null | cut -d' ' -f3)" != "$got" ]; then
        result=wrong
    elif [ -n "$masks" ] && [ "$listed" != "$masks" ]; then
        result=wrong
    fi
    [ "$result" = ok ] || failures=$((failures + 1))
    echo "case $name: expected $expected, got $got, masks to re-cut: ${listed:-?}," \
         "$((SECONDS - start)) s, $result"
}

add_shape "$release" "$scratch/v0_added.gds" 18 0 0.018 0.018 || exit 1
add_shape "$release" "$scratch/m2_added.gds" 20 0 0.2 0.018 || exit 1

run_case v0_added FAIL "V0 (18/0)" "$scratch/v0_added.gds"
run_case m2_added PASS "M2 (20/0)" "$scratch/m2_added.gds"

if [ "$failures" -ne 0 ]; then
    echo "mask_compare_test FAIL $failures cases"
    exit 1
fi
echo "mask_compare_test PASS 2 cases"
