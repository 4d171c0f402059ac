#!/bin/sh
# Carrier partition's flow and equivalence checks in CI
set -eu
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}

# The release that make signoff builds, as its make prefix and build folder
RELEASE_PREFIX=${RELEASE_PREFIX:-}
RELEASE_BUILD=${RELEASE_BUILD:-$BUILD}
REPORTS=$RELEASE_BUILD/carrier/reports
started=$(date +%s)

# Layout through global placement and the scan chains
make --no-print-directory BUILD="$BUILD" "${RELEASE_PREFIX}carrier-scan-stitch"

# Report checks
# Every line of a report is a name and its values. A line of another form, a
# missing report or a missing name fails as a fault would.
expect() {
    report=$REPORTS/$1
    if [ ! -s "$report" ]; then
        echo "FAIL $1: missing or empty"
        exit 1
    fi
    if grep -vqE '^[A-Za-z_0-9]+ [^ ]' "$report"; then
        echo "FAIL $1: unparsed line: $(grep -vE '^[A-Za-z_0-9]+ [^ ]' "$report" | head -1)"
        exit 1
    fi
    found=$(awk -v name="$2" '$1 == name { print $2; exit }' "$report")
    if [ -z "$found" ]; then
        echo "FAIL $1: no $2"
        exit 1
    fi
    if [ "$found" != "$3" ]; then
        echo "FAIL $1: $2 is $found, expected $3"
        exit 1
    fi
    echo "pass $1: $2 $found"
}

expect floorplan.txt illegal_macros 0
expect power_grid.txt unconnected_VDD 0
expect power_grid.txt unconnected_VSS 0
expect scan_stitch_checks.txt unparsed_lines 0
expect scan_stitch_checks.txt unconstrained_endpoints 0
expect scan_stitch_checks.txt unconnected_supply_pins 0
expect scan_swap.txt plain_flops 0
expect scan_stitch.txt chains 2

# Equivalence of the stitched netlist with the RTL
make --no-print-directory BUILD="$BUILD" "${RELEASE_PREFIX}carrier-equivalence"

echo "ci_flow_carrier: passed in $(( $(date +%s) - started )) s"
