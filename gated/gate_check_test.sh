#!/bin/bash
# Gate structure check on a good netlist and on broken copies of it
set -u

good=${1:-build/medaka_pgc_gated/final/medaka_pgc.v}
work=${2:-build/medaka_pgc_gated/gate_check_test}
check="python3 $(dirname "$0")/gate_check.py"
mkdir -p "$work"
status=0

# Good netlist
$check "$good" --out "$work/good.tsv" > "$work/good.log"
result=$?
tail -1 "$work/good.log"
if [ $result -ne 0 ] || ! tail -1 "$work/good.log" | grep -q "^CHECK gate_structure PASS"; then
  echo "error: the check does not pass on $good"
  exit 1
fi

# Macro under test, its gate, and a macro with another enable flop
macro=$(awk -F'\t' 'NR == 2 {print $1}' "$work/good.tsv")
gate=$(awk -F'\t' 'NR == 2 {print $2}' "$work/good.tsv")
other=$(awk -F'\t' 'NR == 2 {flop = $4} NR > 2 && $4 != flop {print $1; exit}' "$work/good.tsv")
echo "macro $macro, gate $gate, other enable from $other"

# Broken copies
python3 - "$good" "$work" "$macro" "$gate" "$other" <<'EOF'
import re
import sys

good, work, macro, gate, other = sys.argv[1:]
text = open(good).read()


def block(name):
    match = re.search(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\(.*?\);\s*$", text, re.M | re.S)
    return match.start(), match.end()


def pin(name, pin_name):
    start, end = block(name)
    return re.search(r"\." + pin_name + r"\(([^()]*)\)", text[start:end]).group(1)


def rewire(name, pin_name, net):
    start, end = block(name)
    old = f".{pin_name}({pin(name, pin_name)})"
    return text[:start] + text[start:end].replace(old, f".{pin_name}({net})", 1) + text[end:]


def write(case, content):
    with open(f"{work}/{case}.v", "w") as netlist:
        netlist.write(content)


# One gate bypassed
write("bypass", rewire(macro, "clk", pin(gate, "CLK")))

# A flop on the gated net
flop = re.search(r"^\s*(?:SDF|DFF)\S*\s+\\?(\S+)\s*\(", text, re.M).group(1)
write("register", rewire(flop, "CLK", pin(gate, "GCLK")))

# ENA from the enable flop of another macro
write("enable", rewire(gate, "ENA", pin(other, "ce_in")))

# ENA and ce_in both from the enable flop of another macro
both = rewire(gate, "ENA", pin(other, "ce_in"))
start, end = re.search(r"^\s*\S+\s+\\?" + re.escape(macro) + r"\s+\(.*?\);\s*$", both, re.M | re.S).span()
old_ce = re.search(r"\.ce_in\(([^()]*)\)", both[start:end]).group(0)
write("owner", both[:start] + both[start:end].replace(old_ce, f".ce_in({pin(other, 'ce_in')})", 1) + both[end:])

# A line that does not parse
start, _ = block(macro)
write("unparsed", text[:start] + " (* keep *)\n" + text[start:])
EOF
[ $? -eq 0 ] || { echo "error: broken copies not written"; exit 1; }

for case in bypass register enable owner unparsed; do
  $check "$work/$case.v" > "$work/$case.log"
  result=$?
  tail -1 "$work/$case.log"
  if [ $result -eq 0 ] || ! tail -1 "$work/$case.log" | grep -q "^CHECK gate_structure FAIL"; then
    echo "error: the check passes on $case"
    status=1
  elif [ $case != unparsed ] && ! grep "^fail:" "$work/$case.log" | grep -qF "$macro"; then
    echo "error: the check fails on $case without naming $macro"
    status=1
  fi
done

exit $status
