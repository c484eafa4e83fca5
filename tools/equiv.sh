#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh
# eqcheck of one level's netlist against its RTL
# ------------------------------------------------------------------------------

# Usage: tools/equiv.sh LEVEL NETLIST OUTDIR
# The variables EQUIV_SOURCES, EQUIV_LIBS, EQUIV_REF_OPTIONS and EQUIV_BUDGET
# come from tools/equiv.mk, and EQUIV_JOBS may narrow the jobs (rtl layout).
# The exit code is that of the first job that does not pass, or 0.

set -u -o pipefail

level=$1
netlist=$(realpath "$2")
tools=$(realpath "$(dirname "$0")")

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real output folder with the inputs in in/ below it.
mkdir -p "$3"
out=$(realpath "$3")
synth=$(realpath "build/$level")

# The layout job pairs the netlist with the register record of the synthesis
# run, so a netlist from an earlier synthesis cannot be checked. The content
# stamp of the floorplan stage holds the sum of the netlist that the layout
# was built from.
sum=$(sha256sum < "$synth/synth.v" | cut -d ' ' -f 1)
if ! grep -q "^$sum  build/$level/synth.v\$" "$synth/stamps/1_floorplan.odb" 2> /dev/null; then
    echo "equiv: $level: the layout of $2 was not built from build/$level/synth.v, rebuild the layout first"
    exit 4
fi

rm -rf "$out/in" "$out"/*.json "$out"/*.log "$out"/*.out "$out"/*.yaml "$out/status.txt"
mkdir -p "$out/in"

# ------------------------------------------------------------------------------
# Reference and netlist copies
# ------------------------------------------------------------------------------

lib_options=()
for lib in $EQUIV_LIBS; do
    lib_options+=(--lib "$lib")
done

# Scan outputs are tied low in the RTL and rewired by the scan stitch, so they
# leave both sides. scan_en and test_mode are held low by the jobs.
gatesyn ref --top "$level" "${lib_options[@]}" $EQUIV_REF_OPTIONS \
    --remove-port scan_out --findings "$out/in/ref.findings" \
    -o "$out/in/ref.v" -y rtl $EQUIV_SOURCES > "$out/ref.log" 2>&1 || {
    cat "$out/ref.log"
    echo "equiv: $level: reference not written"
    exit 4
}

# Fill and tap cells have no pins and leave the copy.
python3 "$tools/equiv_netlist.py" --top "$level" --remove-port scan_out \
    --drop-cells 'FILLER\w*|TAPCELL\w*|DECAP\w*' "$netlist" "$out/in/net.v" || exit 4
python3 "$tools/equiv_netlist.py" --top "$level" --remove-port scan_out \
    "$synth/hints/copies/single.v" "$out/in/single.v" || exit 4

cp -r "$synth/stages" "$out/in/stages"
cp -r "$synth/hints/copies/alike" "$out/in/alike"

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

liberty=$(printf "'%s', " $EQUIV_LIBS)
liberty="[${liberty%, }]"

for job in ${EQUIV_JOBS:-rtl layout}; do
    sed -e "s|@TOP@|$level|g" -e "s|@LIBERTY@|$liberty|" -e "s|@BUDGET@|$EQUIV_BUDGET|" \
        "$tools/equiv/$level.$job.yaml" > "$out/$job.yaml"
    start=$(date +%s)
    (cd "$out" && eqcheck --config "$job.yaml" > "$job.out" 2>&1)
    status=$?
    seconds=$(( $(date +%s) - start ))
    echo "equiv: $level: job $job: exit $status after $seconds s"
    grep -E 'Verdict|diagnosis|Found difference' "$out/$job.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] /  /' ||
        tail -n 20 "$out/$job.out"
    echo "$job $status $seconds" >> "$out/status.txt"
    if [ "$status" -ne 0 ]; then
        exit "$status"
    fi
done
