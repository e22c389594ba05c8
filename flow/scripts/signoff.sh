#!/usr/bin/env bash
# Rebuild every level to GDS, sign each off and run the project's own checks.
# Every step runs even after a failure, and the summary at the end lists each verdict.
set -uo pipefail

logs=build/signoff_run
rm -rf "$logs"
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=PASS
  if ! "$@" > "$logs/$name.log" 2>&1; then
    status=FAIL
  fi
  local verdict=
  if [ -f "$logs/$name.verdict" ]; then
    verdict=$(tail -n 1 "$logs/$name.verdict")
  fi
  printf '%-4s  %-22s %4d min  %s  %s\n' "$status" "$name" $(((SECONDS - start) / 60)) "$logs/$name.log" "$verdict" | tee -a "$summary"
  [ "$status" = PASS ] || failed=1
}

# signoff exits 0 on OPEN and PARTIAL as well, but only SIGNOFF PASS signs a level off.
signoff_pass() {
  signoff run "$1" | tee "$logs/$2.verdict" || return 1
  [ "$(tail -n 1 "$logs/$2.verdict")" = "SIGNOFF PASS" ]
}

missing() {
  echo "$1 is missing"
  return 1
}

# Base revision to GDS
step build-fft_lane make fft_lane.final
step build-fft_top make "${TOP_FINAL_TARGET:-fft_top.final}"

# ECO revisions
# Each ECO target patches the base routed database of its level. A missing B0 configuration fails
# here, because the release needs both revisions.
for target in ${ECO_TARGETS:-}; do
  step "build-$target" make "$target"
done

# Sign-off of every level and revision
for config in signoff/fft_lane.toml signoff/fft_top.toml ${ECO_CONFIGS:-}; do
  name=signoff-$(basename "$config" .toml)
  if [ -f "$config" ]; then
    step "$name" signoff_pass "$config" "$name"
  else
    step "$name" missing "$config"
  fi
done

# Own checks on the final databases
step check-x make check-x
step check-fault-path make check-fault-path FAULT_PATH_STAGE=final
step check-vt make check-vt VT_STAGE=final
step check-scan-shift make check-scan-shift SCAN_SHIFT_NETLIST=build/fft_lane/final.v
step check-flat-timing make check-flat-timing
step check-floorplan-final make check-floorplan-final
step check-lane-crossing make check-lane-crossing

if [ "$failed" -ne 0 ]; then
  echo "make signoff: FAIL, see $summary"
  exit 1
fi
echo "make signoff: PASS"
