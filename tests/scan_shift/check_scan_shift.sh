#!/usr/bin/env bash
# Scan shift simulation of the stitched fft_lane. An optional argument names another netlist to shift through.
set -euo pipefail

cd "$(dirname "$0")/../.."
work=build/checks/scan_shift
summary=build/fft_lane/reports/scan_summary.txt
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

if [ ! -f "$summary" ]; then
  echo "SCAN SHIFT FAIL: $summary is missing"
  exit 1
fi

# Stitched netlist
netlist=${1:-}
if [ -z "$netlist" ]; then
  if [ ! -f build/fft_lane/scan.odb ]; then
    echo "SCAN SHIFT FAIL: build/fft_lane/scan.odb is missing"
    exit 1
  fi
  netlist=$work/fft_lane_scan.v
  echo "read_db build/fft_lane/scan.odb
write_verilog $netlist" > "$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
fi

# The kit's models exist for RVT only, and every Vt flavour behaves the same.
sed -E 's/_ASAP7_75t_(L|SL)([ (])/_ASAP7_75t_R\2/g' "$netlist" > "$work/fft_lane_rvt.v"

# Lengths and polarity of the chains
plusargs=()
while read -r chain flops inversion; do
  [ "$chain" = "chain" ] && continue
  case "$inversion" in
    odd) inverted=1 ;;
    even) inverted=0 ;;
    *) echo "SCAN SHIFT FAIL: unreadable line in $summary: $chain $flops $inversion"; exit 1 ;;
  esac
  plusargs+=("+length$chain=$flops" "+inverted$chain=$inverted")
done < "$summary"

# Compile and run
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$models/empty.v" rtl/macros/*.v \
    "$work/fft_lane_rvt.v" tests/scan_shift/scan_shift_tb.sv > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  echo "SCAN SHIFT FAIL: Icarus could not compile the netlist"
  exit 1
fi
vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" 2>&1 | grep -v '\$finish called' | tee "$work/run.log"

verdict=$(grep '^SCAN SHIFT PASS$\|^SCAN SHIFT FAIL' "$work/run.log" | tail -n 1 || true)
if [ "$verdict" != "SCAN SHIFT PASS" ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
