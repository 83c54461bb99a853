#!/bin/sh
# Equivalence of a netlist and the RTL: gatesyn writes the reference and eqcheck proves the netlist.
#
# EQUIV_DIR must already hold in/netlist.v and in/stages. eqcheck refuses paths through symbolic links and
# inputs in its own folder, so it runs in the real folder with its inputs one folder below.
set -eu

cd "$(realpath "$EQUIV_DIR")"
rm -rf eqcheck.work.* report.json eqcheck.log

# Reference, with the ports that only the netlist drives left out
lib_args=""
for lib in $EQUIV_LIBS; do
  lib_args="$lib_args --lib $lib"
done
port_args=""
for port in $EQUIV_REMOVED_PORTS; do
  port_args="$port_args --remove-port $port"
done
gatesyn ref --top "$EQUIV_TOP" $lib_args --ignore-assertions $port_args \
  --findings in/findings.txt -o in/ref.v $EQUIV_SOURCES > reference.log 2>&1

# Job
quote() {
  for word in "$@"; do
    printf "'%s'\n" "$word"
  done | paste -sd, - | sed 's/,/, /g'
}
constants=$(for pair in $EQUIV_CONSTANTS; do echo "$pair"; done | sed 's/=/: /' | paste -sd, - | sed 's/,/, /g')
sed -e "s|@TOP@|$EQUIV_TOP|" -e "s|@LIBS@|$(quote $EQUIV_LIBS)|" -e "s|@CLOCKS@|$(quote $EQUIV_CLOCKS)|" \
  -e "s|@CONSTANTS@|$constants|" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
  "$(dirname "$0")/eqcheck.yaml" > job.yaml

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run.
eqcheck --config job.yaml
