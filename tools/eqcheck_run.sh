#!/usr/bin/env bash
# Equivalence run on given netlists
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: $0 OUT SYNTH_NETLIST STAGES PLACED_NETLIST RTL_FILES.. [--broken CELL=OTHER]" >&2
    exit 2
fi
out=$1
synth=$2
stages=$3
placed=$4
shift 4
rtl=()
broken=
while [ $# -gt 0 ]; do
    case $1 in
        --broken) broken=$2; shift 2 ;;
        *) rtl+=("$1"); shift ;;
    esac
done

GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
THREADS=${THREADS:-4}
LIBS=${LIBS:?LIBS must list the Liberty files, macros last}
tools=$(cd "$(dirname "$0")" && pwd)

for file in "$synth" "$placed" "$stages/ladder.txt" "${rtl[@]}" $LIBS; do
    [ -e "$file" ] || { echo "eqcheck: missing $file"; exit 1; }
done

# Prepare the real folder
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real path of the
# folder with its inputs one folder below.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out"/*.json "$out"/*.log "$out"/*.out "$out"/*.yaml
mkdir -p "$out/in"

# Copy the netlists without the scan outputs
python3 "$tools/eqcheck_netlist.py" "$synth" "$out/in/synth.v" --top rfc --remove scan_out
python3 "$tools/eqcheck_netlist.py" "$placed" "$out/in/placed.v" --top rfc --remove scan_out ${broken:+--change "$broken"}

# Fill in the jobs
libraries=$(printf "'%s', " $LIBS)
for job in layout rtl; do
    sed -e "s|@LIBS@|${libraries%, }|" -e "s|@THREADS@|$THREADS|" "$tools/eqcheck_$job.yaml" > "$out/$job.yaml"
done

# Run one job and judge its report
# The time-out only guards against a hang, because each job has its own budget.
run_job() {
    local job=$1
    shift
    echo "eqcheck: $job job started"
    local status=0
    (cd "$out" && timeout 900 "$EQCHECK" --config "$job.yaml" > "$job.out" 2>&1) || status=$?
    grep -E "Verdict|diagnosis|Found difference" "$out/$job.out" \
        | sed -e 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] /eqcheck: /' | cut -c1-600 || true
    python3 "$tools/eqcheck_report.py" "$out/$job.json" --job "$job" --status "$status" "$@"
}

# Compare the placed netlist with the synthesized one, register by register
if [ -n "$broken" ]; then
    run_job layout --expect-difference
    exit
fi
run_job layout --open-list "$tools/eqcheck_open.txt"

# Write the reference
echo "eqcheck: reference from ${#rtl[@]} RTL files"
if ! "$GATESYN" ref --top rfc $(printf -- "--lib %s " $LIBS) --remove-port scan_out \
        --findings "$out/in/findings.txt" -o "$out/in/ref.v" "${rtl[@]}" > "$out/ref.log" 2>&1; then
    tail -20 "$out/ref.log"
    exit 1
fi
echo "eqcheck: the reference holds $(grep -c '^x ' "$out/in/findings.txt") values that the RTL leaves open (x in findings.txt)"
cp -r "$stages" "$out/in/stages"

# Compare the placed netlist with the RTL
run_job rtl --open-list "$tools/eqcheck_open.txt"
echo "eqcheck: every job passed"
