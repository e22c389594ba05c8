#!/usr/bin/env bash
# Four-state Icarus run of fft_top after reset. Arguments replace the RTL file of the same name.
set -euo pipefail

cd "$(dirname "$0")/.."
work=${X_CHECK_WORK:-build/checks/x_after_reset}
mkdir -p "$work"

# Sources from the design description
design=${X_CHECK_DESIGN:-designs/fft_top.json}
mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"]))
' "$design")
if [ "${#sources[@]}" -eq 0 ]; then
  echo "X CHECK FAIL: no RTL files in $design"
  exit 1
fi

for replacement in "$@"; do
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  if [ "$found" -eq 0 ]; then
    echo "X CHECK FAIL: $replacement replaces no RTL file"
    exit 1
  fi
  echo "replaced by $replacement"
done

# Compile and run
if ! iverilog -g2012 -o "$work/x_after_reset.vvp" -s x_after_reset_tb \
    "${sources[@]}" rtl/macros/*.v tests/x_after_reset_tb.sv > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "X CHECK FAIL: Icarus could not compile the RTL"
  exit 1
fi
vvp -n "$work/x_after_reset.vvp" 2>&1 | grep -v '\$finish called' | tee "$work/run.log"

# A run that stops early or reports an RTL error never reaches the pass line
verdict=$(grep '^X CHECK PASS$\|^X CHECK FAIL' "$work/run.log" | tail -n 1 || true)
if [ "$verdict" != "X CHECK PASS" ] || grep -q '^ERROR\|^FATAL' "$work/run.log"; then
  echo "x_after_reset: FAIL"
  exit 1
fi
echo "x_after_reset: PASS"
