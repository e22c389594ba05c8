#!/usr/bin/env bash
# Rebuild every revision to GDS, sign every level off and run the project's own checks.
set -uo pipefail

logs=${SIGNOFF_LOGS:-build/signoff_run}
steps=${SIGNOFF_STEPS:-release-steps}
rm -rf "$logs"
mkdir -p "$logs"
summary=$logs/summary.txt

# One make runs every step, so that a stage that several steps need runs once, and with two jobs the
# lane's and the top's stages, the ECOs and the sign-off runs overlap where their inputs allow. With
# -k it goes on past a failure, and a step whose inputs failed is listed as not run.
start=$SECONDS
make -k -j "${SIGNOFF_JOBS:-2}" "$steps" RELEASE="$logs" > "$logs/make.log" 2>&1
make_status=$?

# Summary
names=$(make -s "${steps/steps/step-names}")
[ -n "$names" ] || echo "FAIL    no step names from make" > "$summary"
for name in $names; do
  if [ -f "$logs/$name.status" ]; then
    cat "$logs/$name.status"
  else
    printf '%-7s %-24s           its inputs failed to build, see %s\n' "NOT RUN" "$name" "$logs/make.log"
  fi
done >> "$summary"
cat "$summary"
failed=0
grep -qv '^PASS' "$summary" && failed=1
echo "make signoff ($steps): $(((SECONDS - start) / 60)) min, make exit $make_status" | tee -a "$summary"

if [ "$failed" -ne 0 ] || [ "$make_status" -ne 0 ]; then
  echo "make signoff: FAIL, see $summary"
  exit 1
fi
echo "make signoff: PASS"
