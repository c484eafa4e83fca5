#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh
# eqcheck of one level's netlist against its RTL
# ------------------------------------------------------------------------------

# Usage: tools/equiv.sh LEVEL NETLIST OUTDIR
# The variables EQUIV_SOURCES, EQUIV_LIBS, EQUIV_REF_OPTIONS, EQUIV_BUDGET and
# EQUIV_THREADS come from tools/equiv.mk, and EQUIV_JOBS may narrow the jobs
# (copies rtl layout). A patched design sets EQUIV_BUILD (its synthesis
# folder), EQUIV_RTL_DIR, EQUIV_STAMP (the stage whose stamp holds the
# netlist's sum) and EQUIV_COPY_MAP. The exit code is that of the first job
# that does not pass, or 0.

set -u -o pipefail

level=$1
netlist=$(realpath "$2")
tools=$(realpath "$(dirname "$0")")

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real output folder with the inputs in in/ below it.
mkdir -p "$3"
out=$(realpath "$3")
build=${EQUIV_BUILD:-build/$level}
synth=$(realpath "$build")
rtl_dir=${EQUIV_RTL_DIR:-rtl}

# The layout job pairs the netlist with the register record of the synthesis
# run, so a netlist from an earlier synthesis cannot be checked. The content
# stamp of the first layout stage holds the sum of the netlist that the layout
# was built from.
stamp=${EQUIV_STAMP:-1_floorplan.odb}
sum=$(sha256sum < "$synth/synth.v" | cut -d ' ' -f 1)
if ! grep -q "^$sum  $build/synth.v\$" "$synth/stamps/$stamp" 2> /dev/null; then
    echo "equiv: $level: the layout of $2 was not built from $build/synth.v, rebuild the layout first"
    exit 4
fi

# The placement stage writes the map of its register copies. A map from
# another layout names cells that the netlist lacks, or misses copies that it
# holds, and is refused when the netlists are paired.
copy_map=${EQUIV_COPY_MAP:-$synth/clones.txt}
if [ ! -f "$copy_map" ]; then
    echo "equiv: $level: $copy_map is missing"
    exit 4
fi

rm -rf "$out/in" "$out"/*.json "$out"/*.log "$out"/*.out "$out"/*.yaml "$out/status.txt" "$out/differences.txt"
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
    -o "$out/in/ref.v" -y "$rtl_dir" $EQUIV_SOURCES > "$out/ref.log" 2>&1 || {
    cat "$out/ref.log"
    echo "equiv: $level: reference not written"
    exit 4
}

# Fill and tap cells have no pins and leave the copy.
python3 "$tools/equiv_netlist.py" --top "$level" --remove-port scan_out \
    --drop-cells 'FILLER\w*|TAPCELL\w*|DECAP\w*' "$netlist" "$out/in/final.v" || exit 4
python3 "$tools/equiv_netlist.py" --top "$level" --remove-port scan_out \
    "$synth/hints/copies/single.v" "$out/in/single.v" || exit 4

cp -r "$synth/stages" "$out/in/stages"

# ------------------------------------------------------------------------------
# Register copies
# ------------------------------------------------------------------------------

# The copies that the netlist holds are those of the synthesis that its
# layout was built from, which for an ECO is the release's (EQUIV_COPIES_BUILD).
copies_build=$(realpath "${EQUIV_COPIES_BUILD:-$build}")

# Synthesis copies registers with more than 32 readers and lists each copy
# with its source in the copy hints. They join the placement copies in one
# map of the same form.
awk '$1 == "word" {name = $4; sub(/^[AB]:@q:/, "", name); word[$2] = name}
     $1 == "map" && word[$2] != word[$4] {print word[$2], word[$4]}' \
    "$copies_build"/hints/copies/alike/*.lec > "$out/in/synthesis_copies.txt" || exit 4

# The copies job compares the clock, data and scan enable cones of every copy
# with its original's. All state is cut to free inputs, and a copy reads its
# original's state point. The scan input differs by the chain order, so the
# select job proves instead that with scan_en low every copy's and original's
# scan enable is low, which leaves the scan input unread (the script checks
# the flops' next state in Liberty). Together they keep every copy equal to its
# original from a state in which they agree, so the layout job takes the
# netlist with each copy merged into its original and pairs registers one to
# one.
copy_options=(--top "$level" --map "$copy_map" --map "$out/in/synthesis_copies.txt")
for lib in $EQUIV_LIBS; do
    copy_options+=(--liberty "$lib")
done
python3 scripts/register_copies.py "${copy_options[@]}" merge "$out/in/final.v" "$out/in/net.v" || exit 4

jobs="rtl layout"
if [ -s "$copy_map" ] || [ -s "$out/in/synthesis_copies.txt" ]; then
    for side in original copy; do
        python3 scripts/register_copies.py "${copy_options[@]}" cones --side $side --skip-pin SI \
            --table "$out/in/pairs.txt" "$out/in/final.v" "$out/in/cones_$side.v" || exit 4
    done
    python3 scripts/register_copies.py "${copy_options[@]}" select --scan-in SI --scan-enable SE \
        --table "$out/in/select.txt" "$out/in/final.v" "$out/in/select_enables.v" "$out/in/select_low.v" || exit 4
    jobs="copies select rtl layout"
fi
jobs=${EQUIV_JOBS:-$jobs}

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

liberty=$(printf "'%s', " $EQUIV_LIBS)
liberty="[${liberty%, }]"

for job in $jobs; do
    template="$tools/equiv/$level.$job.yaml"
    [ -f "$template" ] || template="$tools/equiv/$job.yaml"
    sed -e "s|@TOP@|$level|g" -e "s|@LIBERTY@|$liberty|" -e "s|@BUDGET@|$EQUIV_BUDGET|" \
        -e "s|@THREADS@|$EQUIV_THREADS|" "$template" > "$out/$job.yaml"
    start=$(date +%s)
    (cd "$out" && eqcheck --config "$job.yaml" > "$job.out" 2>&1)
    status=$?
    seconds=$(( $(date +%s) - start ))
    echo "equiv: $level: job $job: exit $status after $seconds s"
    grep -E 'Verdict|diagnosis|Found difference' "$out/$job.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] /  /' ||
        tail -n 20 "$out/$job.out"
    echo "$job $status $seconds" >> "$out/status.txt"

    # Compare points of the copies and select jobs name pairs by number.
    if [ "$job" = copies ] && [ "$status" -eq 1 ]; then
        grep -oE 'Found difference for PO: \w+' "$out/copies.out" | awk '{print $NF}' | sort -u |
            awk 'NR == FNR {differs[$1] = 1; next} $1 in differs' - "$out/in/pairs.txt" > "$out/differences.txt"
        awk '{print "  copy " $2 " differs from " $3 " at pin " $4}' "$out/differences.txt"
    fi
    if [ "$job" = select ] && [ "$status" -eq 1 ]; then
        grep -oE 'Found difference for PO: \w+' "$out/select.out" | awk '{print $NF}' | sort -u |
            awk 'NR == FNR {differs[$1] = 1; next} $1 in differs' - "$out/in/select.txt" > "$out/differences.txt"
        awk '{print "  " $5 " of the pair " $2 ", " $3 ": " $4 " can be high with scan_en low"}' "$out/differences.txt"
    fi
    if [ "$status" -ne 0 ]; then
        exit "$status"
    fi
done
