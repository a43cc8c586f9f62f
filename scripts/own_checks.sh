#!/usr/bin/env bash
# Targets that signoff does not measure, on a build folder: own_checks.sh BUILD [NETLIST...]
set -u

build=${1:-build/daly_dmc}
shift

# With ECO set to the functional ECO's folder, the routed database is the
# ECO's, and its stages are counted too.
eco=${ECO:-}
routed=$build/6_final
if [ -n "$eco" ]; then
    routed=$eco/7_final
fi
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
judge floorplan env PLACED_ODB="$(realpath -m "$routed.odb")" $openroad scripts/check_floorplan.tcl

# clock arrival at each port group's registers, on the routed database
judge port-skew env PROJECT_DIR="$PWD" BUILD_DIR="$(realpath -m "$build")" KIT_DIR="$(realpath -m "${KIT_DIR:-build/kit}")" \
    DONT_USE="" LAYOUT_ODB="$(realpath -m "$routed.odb")" LAYOUT_SPEF="$(realpath -m "$routed.spef")" \
    $openroad scripts/port_skew.tcl

# every stage's netlist or database, the routed netlists and the GDS
stages=(1_synth.v 2_floorplan.odb 3_grid.odb 4_1_global_place.odb 4_place.odb 4_scan.odb 5_cts.odb)
files=("${stages[@]/#/$build/}")
files+=($(ls "$build"/6_*.odb 2>/dev/null | grep -v 6_final.odb))
files+=("$build/6_final.odb" "$build/6_final.def" "$build/6_final.v" "$build/6_final.gds")
if [ -n "$eco" ]; then
    files+=("$eco/1_synth.v" "$eco/7_1_patch.odb" "$eco/7_2_route.odb" "$eco/7_3_eco.odb" "$eco/7_4_eco.odb" "$eco/7_5_eco.odb" "$routed.odb" "$routed.def" "$routed.v" "$routed.gds")
fi
files+=("$@")
judge slvt python3 scripts/count_slvt.py "${files[@]}"

# scan shift through every chain and the four-state reset check, on the
# routed netlist, and the ECO's RTL against its netlist
if [ -n "$eco" ]; then
    sim=(BUILD="$build" SIM="$eco/sim" SCAN_ODB="$routed.odb" SCAN_CHAINS="$eco/scan_chains.txt" XCHECK_RTL="$(ls "$eco"/src/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')")
else
    sim=(BUILD="$build")
fi
if [ -n "$eco" ]; then
    judge patch-bad-input make --no-print-directory BUILD="$build" PATCH="$eco" patch-bad-input
fi
judge scan-sim make --no-print-directory "${sim[@]}" scan-sim
judge xcheck make --no-print-directory "${sim[@]}" xcheck

echo "own_checks: $failed failed"
[ "$failed" -eq 0 ]
