#!/bin/bash
# Gate structure check of release 3.0 on its final netlist and broken copies
set -u

good=${1:-build/medaka_pgc_wide/final/medaka_pgc.v}
work=${2:-build/owncheck_wide/gate_check_test}
check="python3 $(dirname "$0")/gate_check.py"
mkdir -p "$work"
status=0

$check "$good" --out "$work/good.tsv" > "$work/good.log"
result=$?
tail -1 "$work/good.log"
if [ $result -ne 0 ] || ! tail -1 "$work/good.log" | grep -q "^CHECK gate_structure PASS"; then
  echo "error: the check does not pass on $good"
  exit 1
fi

# Broken copies
# bypass: bank 0 clocked from its gate's own clock
# missing: bank 7 taken out, nine macros left
# master: bank 3 a 256x64 macro, still ten macros
python3 - "$good" "$work" <<'PYTHON'
import csv
import re
import sys

good, work = sys.argv[1:]
text = open(good).read()
with open(f"{work}/good.tsv") as table:
    gates = {row["macro"]: row["gate"] for row in csv.DictReader(table, delimiter="\t")}


def block(name):
    pattern = r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\(.*?\);[ \t]*\n"
    return re.search(pattern, text, re.M | re.S).span()


def pin(name, pin_name):
    start, end = block(name)
    return re.search(r"\." + pin_name + r"\(([^()]*)\)", text[start:end]).group(1)


def write(case, content):
    with open(f"{work}/{case}.v", "w") as netlist:
        netlist.write(content)


bank = "u_envelope_reader.gen_bank[{}].u_bank.u_macro"
gate = gates[bank.format(0)]
start, end = block(bank.format(0))
old = f".clk({pin(bank.format(0), 'clk')})"
write("bypass", text[:start] + text[start:end].replace(old, f".clk({pin(gate, 'CLK')})", 1) + text[end:])

start, end = block(bank.format(7))
write("missing", text[:start] + text[end:])

start, end = block(bank.format(3))
write("master", text[:start] + text[start:end].replace("fakeram_256x128", "fakeram_256x64", 1) + text[end:])
PYTHON
[ $? -eq 0 ] || { echo "error: broken copies not written"; exit 1; }

# Each broken copy must fail, for its own reason
for case in bypass missing master; do
  case $case in
    bypass) reason="gen_bank[0].u_bank.u_macro: clk comes from" ;;
    missing) reason="9 macros, expected 10" ;;
    master) reason="1 instances of fakeram_256x64, expected 0" ;;
  esac
  $check "$work/$case.v" > "$work/$case.log"
  result=$?
  grep "^fail:" "$work/$case.log" | head -3
  tail -1 "$work/$case.log"
  if [ $result -eq 0 ] || ! tail -1 "$work/$case.log" | grep -q "^CHECK gate_structure FAIL"; then
    echo "error: the check passes on $case"
    status=1
  elif ! grep "^fail:" "$work/$case.log" | grep -qF "$reason"; then
    echo "error: the check fails on $case without \"$reason\""
    status=1
  fi
done

exit $status
