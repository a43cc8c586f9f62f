#!/usr/bin/env bash
# Targets that signoff does not measure, on a build folder: own_checks.sh BUILD [NETLIST...]
set -u

build=${1:-build/daly_dmc}
shift
openroad="openroad -no_init -no_splash -exit"
failed=0

# A miss listed in signoff/pending under the check's name stays open and
# does not fail the run.
judge() {
    local name=$1
    shift
    echo "own_checks: $name: $*"
    if "$@"; then
        echo "own_checks: PASS $name"
    elif grep -q "^$name[[:space:]]" signoff/pending; then
        echo "own_checks: OPEN $name, listed in signoff/pending"
    else
        echo "own_checks: FAIL $name"
        failed=$((failed + 1))
    fi
}

judge utilization env FLOORPLAN_ODB="$(realpath -m "$build/2_floorplan.odb")" $openroad scripts/check_utilization.tcl
judge floorplan env PLACED_ODB="$(realpath -m "$build/6_final.odb")" $openroad scripts/check_floorplan.tcl

# clock arrival at each port group's registers, on the routed database
judge port-skew env PROJECT_DIR="$PWD" BUILD_DIR="$(realpath -m "$build")" KIT_DIR="$(realpath -m "${KIT_DIR:-build/kit}")" \
    DONT_USE="" LAYOUT_ODB="$(realpath -m "$build/6_final.odb")" LAYOUT_SPEF="$(realpath -m "$build/6_final.spef")" \
    $openroad scripts/port_skew.tcl

# every stage's netlist or database, the routed netlists and the GDS
stages=(1_synth.v 2_floorplan.odb 3_grid.odb 4_1_global_place.odb 4_place.odb 4_scan.odb 5_cts.odb)
files=("${stages[@]/#/$build/}")
files+=($(ls "$build"/6_*.odb 2>/dev/null | grep -v 6_final.odb))
files+=("$build/6_final.odb" "$build/6_final.def" "$build/6_final.v" "$build/6_final.gds" "$@")
judge slvt python3 scripts/count_slvt.py "${files[@]}"

# scan shift through every chain and the four-state reset check, on the
# routed netlist
judge scan-sim make --no-print-directory BUILD="$build" scan-sim
judge xcheck make --no-print-directory BUILD="$build" xcheck

echo "own_checks: $failed failed"
[ "$failed" -eq 0 ]
