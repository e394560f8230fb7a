#!/usr/bin/env bash
# Runs each CI step, keeps its log, and ends with the count of steps passed and failed.
set -u
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -25 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# reference model and its vectors
step model-test python3 -m unittest discover -s model
step vectors-current bash -c "python3 model/gen_cases.py --out $logs/cases && diff -r -x '*_bad' -x '*.sdc' $logs/cases tests/cases"

# function at both levels: sources, bench, coverage, mutants
step sector-function signoff run signoff/mor_sector.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_mor_sector"
step top-function signoff run signoff/mor_top.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_mor_top"

# the ECO's patched sources: model, the testbenches crossed on both RTLs,
# and the function of the ECO partition and top
step eco-model bash -c "make eco-sources && python3 -m unittest discover -s build/eco/src/model"
step eco-bench-cross make eco-bench-cross
step eco-sector-function signoff run signoff/mor_sector_eco.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_mor_sector_eco"
step eco-top-function signoff run signoff/mor_top_eco.toml --only lock,design,bench --out "$logs/signoff_mor_top_eco"

# release 1.1: the patched sources, both testbenches crossed on both RTLs,
# and the function of the release 1.1 partition
step eco2-model bash -c "make eco2-sources && python3 -m unittest discover -s build/eco2/src/model"
step eco2-bench-cross make eco2-bench-cross
step eco2-sector-function signoff run signoff/mor_sector_eco2.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_mor_sector_eco2"

# release 2.0 carries the release 1.1 partition, so its top's function is
# checked with the release 1.1 sources
step rev2-top-function signoff run signoff/mor_top_rev2.toml --only lock,design,bench --out "$logs/signoff_mor_top_rev2"

# release 2.1: the patched sources, the release 2.0 and 2.1 testbenches
# crossed on both RTLs, and the function of the release 2.1 top
step rev21-model bash -c "make rev21-sources && python3 -m unittest discover -s build/rev21/src/model"
step rev21-bench-cross make rev21-bench-cross
step rev21-top-function signoff run signoff/mor_top_rev21.toml --only lock,design,bench --out "$logs/signoff_mor_top_rev21"

# release 3.0: its RTL, and the function of both levels with release 2.1's
# testbench
step rev3-sources make rev3-sources
step rev3-sector-function signoff run signoff/mor_sector_rev3.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_mor_sector_rev3"
step rev3-top-function signoff run signoff/mor_top_rev3.toml --only lock,design,bench,coverage,mutants --out "$logs/signoff_mor_top_rev3"
step rev3-bad-cases make power-breakdown-bad clock-picture-bad

# release 4.0: its configuration against the lock and the design, and the
# congestion picture's bad case
step rev4-top-design signoff run signoff/mor_top_rev4.toml --only lock,design --out "$logs/signoff_mor_top_rev4"
step rev4-bad-cases make congestion-picture-bad targets-check-bad

# partition flow through placement, its constraints, floorplan and proof
step sector-place make sector-place sector-timing
step constraints make constraints-check constraints-check-bad
step floorplan make floorplan-check floorplan-check-bad
step mask-list make mask-list-check-bad
step sector-equivalence make sector-equiv

# early sign-off of both levels
step sector-early bash -c "make sector-place && signoff run signoff/mor_sector.toml --early build/mor_sector/flow/results/sky130hd/mor_sector/base/3_place.def"
step top-early bash -c "make top-synth sector-views && signoff run signoff/mor_top.toml --early build/mor_top/synth/mor_top.v"

# release 3.0 partition through placement
step rev3-sector-place make rev3-sector-place

# constraints of both release 3.0 levels
step rev3-constraints make rev3-constraints-check rev3-constraints-check-bad

# release 3.0 floorplan and scan targets
step rev3-floorplan make rev3-floorplan-check rev3-floorplan-check-bad

# placed release 3.0 partition against its RTL
step rev3-sector-equivalence make rev3-sector-equiv rev3-sector-equiv-bad

# early sign-off of the placed release 3.0 partition
step rev3-sector-early bash -c "make rev3-sector-place && signoff run signoff/mor_sector_rev3.toml --early build/mor_rev3/mor_sector/flow/results/sky130hd/mor_sector/base/3_place.def --out $logs/early_mor_sector_rev3"

# early sign-off of the placed release 4.0 top
step rev4-top-early bash -c "make rev4-top-place && signoff run signoff/mor_top_rev4.toml --early build/mor_top_rev4/flow/results/sky130hd/mor_top/base/3_place.def --out $logs/early_mor_top_rev4"

# the ECO's cones against the routed partition, and their bad case
step eco-cones make eco-sector-cones eco-sector-cones-bad

for name in "${failures[@]}"; do
    echo "failed: $name (log in $logs/$name.log)"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
