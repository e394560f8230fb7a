#!/usr/bin/env bash
# Rebuilds both levels to GDS, the ECO and releases 2.0 to 4.0 included, runs the
# sign-off command on each and the project's own checks, and ends with the
# count of steps passed and failed.
set -u
cd "$(dirname "$0")/.."
logs=build/signoff_all
mkdir -p "$logs"
threads=${THREADS:-8}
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
    fi
    grep -E "^(SIGNOFF|PASS|FAIL|OPEN|ERROR|N/A) " "$logs/$name.log" | sed 's/^/      /'
}

# The release bars apply unless RELEASE is set empty.
release=${RELEASE---release}

# Partition, then the top that places it. The routed timing of each level
# also writes each corner's SPEF, which flat timing reads.
step sector-build make THREADS="$threads" sector-gds sector-views sector-final-timing
step sector-signoff signoff run signoff/mor_sector.toml -j "$threads" $release
step top-build make THREADS="$threads" top-gds top-final-timing top-views
step top-signoff signoff run signoff/mor_top.toml -j "$threads" $release

# what the sign-off command does not check
step scan-shift make CHECK_STAGE=final scan-sim
step four-state make CHECK_STAGE=final four-state
step flat-timing make CHECK_STAGE=final flat-timing
step targets make CHECK_STAGE=final targets-check

# The ECO of the rank rule on the routed partition, then the top that takes
# its views, each signed off with its own configuration, and the same own
# checks on the ECO databases.
step eco-sector-build make THREADS="$threads" eco-sector eco-sector-views eco-sector-timing eco-sector-record
step eco-sector-signoff signoff run signoff/mor_sector_eco.toml -j "$threads" $release
step eco-top-build make THREADS="$threads" eco-top eco-top-timing eco-top-views
step eco-top-signoff signoff run signoff/mor_top_eco.toml -j "$threads" $release
step eco-scan-shift make eco-scan-sim
step eco-four-state make eco-four-state
step eco-flat-timing make eco-flat-timing
step eco-targets make eco-targets-check

# Release 2.0: spares at both levels and rule 7 in the partition's base
# layers, on the rank ECO's databases, each level signed off with its own
# configuration, the same own checks, and the spare reach before and after,
# by the plan's rule and measured at the pins with the review's figures.
step rev2-sector-build make THREADS="$threads" rev2-sector rev2-sector-views rev2-sector-timing
step rev2-sector-signoff signoff run signoff/mor_sector_rev2.toml -j "$threads" $release
step rev2-top-build make THREADS="$threads" rev2-top rev2-top-timing rev2-top-views
step rev2-top-signoff signoff run signoff/mor_top_rev2.toml -j "$threads" $release
step rev2-scan-shift make rev2-scan-sim
step rev2-four-state make rev2-four-state
step rev2-flat-timing make rev2-flat-timing
step rev2-targets make rev2-targets-check
step spare-reach make spare-reach
step spare-reach-before make spare-reach-before
step spare-survey make spare-survey

# Release 2.1: the zero-entry rule in the top's metal on release 2.0, with
# release 2.0's partition, signed off with its own configuration, the same
# own checks, each changed net's load against the choice's estimate, and
# the mask list against release 2.0, which must show metal and vias only.
step rev21-top-build make THREADS="$threads" rev21-synth rev21-top rev21-top-timing rev21-top-views
step rev21-top-signoff signoff run signoff/mor_top_rev21.toml -j "$threads" $release
step rev21-scan-shift make rev21-scan-sim
step rev21-four-state make rev21-four-state
step rev21-flat-timing make rev21-flat-timing
step rev21-targets make rev21-targets-check
step rev21-taps make rev21-taps
step rev21-mask-list make rev21-mask-list
# Release 3.0: both levels laid out again from release 3.0's RTL, with
# clock gates for power and spares by reach, each signed off with its own
# configuration, the same own checks, and the spare reach on both levels.
step rev3-sector-build make THREADS="$threads" rev3-sector rev3-sector-views rev3-sector-timing
step rev3-sector-signoff signoff run signoff/mor_sector_rev3.toml -j "$threads" $release
step rev3-top-build make THREADS="$threads" rev3-top rev3-top-timing rev3-top-views
step rev3-top-signoff signoff run signoff/mor_top_rev3.toml -j "$threads" $release
step rev3-scan-shift make rev3-scan-sim
step rev3-four-state make rev3-four-state
step rev3-flat-timing make rev3-flat-timing
step rev3-targets make rev3-targets-check
step rev3-targets-netlist-bad make rev3-targets-netlist-bad
step rev3-spare-reach make rev3-spare-reach
# Release 4.0: the top laid out again in a smaller outline around release
# 3.0's partition, signed off with its own configuration, with the same own
# checks and the spare reach.
step rev4-top-build make THREADS="$threads" rev4-top rev4-top-timing rev4-top-views
step rev4-top-signoff signoff run signoff/mor_top_rev4.toml -j "$threads" $release
step rev4-scan-shift make rev4-scan-sim
step rev4-four-state make rev4-four-state
step rev4-flat-timing make rev4-flat-timing
step rev4-targets make rev4-targets-check
step rev4-spare-reach make rev4-spare-reach

# SRAM timing margins of the release 4.0 top for integration, and the
# margin script's bad cases
step rev4-sram-margins make sram-margins
step sram-margins-bad make sram-margins-bad

for name in "${failures[@]}"; do
    echo "failed: $name (log in $logs/$name.log)"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
