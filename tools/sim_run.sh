#!/bin/sh
# Four-state simulation for the project's own checks
# Usage: sim_run.sh TOP SEED SOURCES LIBRARIES [THREADS [PLUSARGS...]]
# SOURCES and LIBRARIES list one file a line. Library files supply only the
# modules that the sources leave undefined (cell and macro models), and
# timing blocks in them are ignored.
set -e
top=$1
seed=$2
sources=$3
libraries=$4
threads=${5:-4}
[ $# -ge 5 ] && shift 5 || shift $#

args=$(mktemp)
trap 'rm -f "$args"' EXIT
sed -e '/^$/d' -e 's/^/-v /' "$libraries" > "$args"
sed -e '/^$/d' "$sources" >> "$args"
poppy sim -f "$args" -nospecify --top "$top" --seed "$seed" --threads "$threads" "$@"
