#!/bin/bash
# Bank block check of release 3.0 on its final layout and broken copies
set -u

reference=${1:-build/medaka_pgc_gated/final/medaka_pgc.def}
good=${2:-build/medaka_pgc_wide/final/medaka_pgc.def}
work=${3:-build/owncheck_wide/bank_block_test}
check="python3 $(dirname "$0")/bank_block.py $reference"
mkdir -p "$work"
status=0

$check "$good" > "$work/good.log"
result=$?
tail -1 "$work/good.log"
if [ $result -ne 0 ] || ! tail -1 "$work/good.log" | grep -q "^CHECK bank_block PASS"; then
  echo "error: the check does not pass on $good"
  exit 1
fi

# Broken copies
# missing: bank 7 taken out
# channel: the bank in column 0's top row swapped with column 2's
# turn: bank 0 turned the other way
# high: bank 0 moved up by 4 um
python3 - "$good" "$work" <<'PYTHON'
import re
import sys

good, work = sys.argv[1:]
text = open(good).read()
pattern = r"^(\s*- u_envelope_reader\.gen_bank\\\[{}\\\]\.u_bank\.u_macro \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)"
banks = {number: re.search(pattern.format(number), text, re.M) for number in range(8)}


def write(case, content):
    with open(f"{work}/{case}.def", "w") as layout:
        layout.write(content)


def replaced(edits):
    content = text
    for found, x, y, turn in sorted(edits, key=lambda edit: -edit[0].start()):
        line = f"{found.group(1)}{x} {y}{found.group(4)}{turn}"
        content = content[:found.start()] + line + content[found.end():]
    return content


start, end = banks[7].span()
write("missing", text[:start] + re.sub(r"^.*\n", "", text[start:], count=1))

columns = sorted({int(found.group(2)) for found in banks.values()})
top = max(int(found.group(3)) for found in banks.values())
first = next(found for found in banks.values() if int(found.group(2)) == columns[0] and int(found.group(3)) == top)
third = next(found for found in banks.values() if int(found.group(2)) == columns[2] and int(found.group(3)) == top)
write("channel", replaced([(first, third.group(2), third.group(3), first.group(5)),
                           (third, first.group(2), first.group(3), third.group(5))]))

bank = banks[0]
write("turn", replaced([(bank, bank.group(2), bank.group(3), "N" if bank.group(5) == "FN" else "FN")]))
write("high", replaced([(bank, bank.group(2), int(bank.group(3)) + 4000, bank.group(5))]))
PYTHON
[ $? -eq 0 ] || { echo "error: broken copies not written"; exit 1; }

# Each broken copy must fail, for its own reason
for case in missing channel turn high; do
  case $case in
    missing) reason="not 0 to 7" ;;
    channel) reason="in the other channel" ;;
    turn) reason="gen_bank[0].u_bank.u_macro is turned" ;;
    high) reason="above 193.2 um" ;;
  esac
  $check "$work/$case.def" > "$work/$case.log"
  result=$?
  grep "^fail:" "$work/$case.log" | head -3
  tail -1 "$work/$case.log"
  if [ $result -eq 0 ] || ! tail -1 "$work/$case.log" | grep -q "^CHECK bank_block FAIL"; then
    echo "error: the check passes on $case"
    status=1
  elif ! grep "^fail:" "$work/$case.log" | grep -qF "$reason"; then
    echo "error: the check fails on $case without \"$reason\""
    status=1
  fi
done

exit $status
