#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: prove.sh WORK NETLIST STAGES" >&2
  echo "environment: DESIGN_NAME, EQUIV_FILE_LIST, EQUIV_LIBS, EQUIV_REMOVE_PORTS, EQUIV_IGNORED_CELLS" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd -P)
netlist=$(realpath -e "$2")
stages=$(realpath -e "$3")
top=$DESIGN_NAME
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL_S:-1800}

# Work in the real folder, with the inputs one level below it
# The checker refuses paths through a symbolic link and inputs beside its job.
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"

# Write the reference from the RTL without the scan outputs
libraries=()
for library in $EQUIV_LIBS; do
  libraries+=(--lib "$(realpath -e "$library")")
done
removed=()
for port in $EQUIV_REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done
mapfile -t sources < <(grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' "$EQUIV_FILE_LIST")
echo "equivalence: writing the reference of $top"
gatesyn ref --top "$top" "${libraries[@]}" "${removed[@]}" --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist without the same ports, and the synthesis stages as hints
echo "equivalence: copying $netlist"
python3 "$here/drop_ports.py" "$netlist" "$work/in/net.v" $EQUIV_REMOVE_PORTS
cp -r "$stages" "$work/in/stages"

# Fill in the job
library_list=$(for library in $EQUIV_LIBS; do printf "'%s', " "$(realpath -e "$library")"; done)
ignored_list=$(for cell in ${EQUIV_IGNORED_CELLS:-}; do printf "'%s', " "$cell"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${library_list%, }|" -e "s|@IGNORED@|${ignored_list%, }|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" "$here/job.yaml" > "$work/job.yaml"

# Prove, and pass on exit 0 alone
echo "equivalence: proving $netlist against the RTL in $work"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h "Verdict:" run.log || tail -20 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL, exit $status (see $work/run.log)"
  exit 1
fi
echo "equivalence: PASS"
