#!/usr/bin/env bash
# Scan shift simulation of fft_top with the four fft_lane netlists inside
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
top_netlist=
lane_netlist=
top_database=
lane_database=
top_summary=$repo/build/fft_top/reports/scan_summary.txt
lane_summary=$repo/build/fft_lane/reports/scan_summary.txt
work=$repo/build/checks/scan_shift
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL: $*"
  echo "scan_shift: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value"
  case "$1" in
    --top) top_netlist=$(realpath -m "$2") ;;
    --lane) lane_netlist=$(realpath -m "$2") ;;
    --top-db) top_database=$(realpath -m "$2") ;;
    --lane-db) lane_database=$(realpath -m "$2") ;;
    --top-summary) top_summary=$(realpath -m "$2") ;;
    --lane-summary) lane_summary=$(realpath -m "$2") ;;
    --work) work=$(realpath -m "$2") ;;
    *) fail "usage: $0 [--top NETLIST | --top-db ODB] [--lane NETLIST | --lane-db ODB] [--top-summary FILE] [--lane-summary FILE] [--work DIR]" ;;
  esac
  shift 2
done
mkdir -p "$work"

# Netlists
# A database named by --top-db or --lane-db is written out. Otherwise the routed netlist is taken
# when it exists, else the stitched database is written out.
written_netlist() {
  local level=$1
  local database=$2
  local netlist=$work/${level}_$(basename "$database" .odb).v
  [ -f "$database" ] || return 1
  echo "read_db $database
write_verilog $netlist" > "$work/write_$level.tcl"
  openroad -no_init -exit "$work/write_$level.tcl" > "$work/write_$level.log" 2>&1 || return 1
  echo "$netlist"
}
netlist_of() {
  local level=$1
  local netlist=$repo/build/$level/final.v
  if [ -f "$netlist" ]; then
    echo "$netlist"
    return
  fi
  written_netlist "$level" "$repo/build/$level/scan.odb"
}
[ -z "$top_netlist" ] || [ -z "$top_database" ] || fail "--top and --top-db exclude each other"
[ -z "$lane_netlist" ] || [ -z "$lane_database" ] || fail "--lane and --lane-db exclude each other"
if [ -n "$top_database" ]; then
  top_netlist=$(written_netlist fft_top "$top_database") || fail "could not write a netlist from $top_database"
elif [ -z "$top_netlist" ]; then
  top_netlist=$(netlist_of fft_top) || fail "no netlist of fft_top in build/fft_top"
fi
if [ -n "$lane_database" ]; then
  lane_netlist=$(written_netlist fft_lane "$lane_database") || fail "could not write a netlist from $lane_database"
elif [ -z "$lane_netlist" ]; then
  lane_netlist=$(netlist_of fft_lane) || fail "no netlist of fft_lane in build/fft_lane"
fi
for file in "$top_netlist" "$lane_netlist" "$top_summary" "$lane_summary"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "scan_shift: top $top_netlist"
echo "scan_shift: lane $lane_netlist"

# The kit's models exist for RVT only, and every Vt flavour behaves the same.
sed -E 's/_ASAP7_75t_(L|SL)([ (])/_ASAP7_75t_R\2/g' "$top_netlist" > "$work/fft_top_rvt.v"
sed -E 's/_ASAP7_75t_(L|SL)([ (])/_ASAP7_75t_R\2/g' "$lane_netlist" > "$work/fft_lane_rvt.v"

# Chain tables
# Lane chain c sits on top chain 4k + c of lane k, so the top's table must repeat the lane's.
declare -A lane_length top_length top_inversion
read_summary() {
  local file=$1
  local -n lengths=$2
  local chain flops inversion rest
  while read -r chain flops inversion rest; do
    [ "$chain" = "chain" ] && continue
    [[ "$chain" =~ ^[0-9]+$ && "$flops" =~ ^[0-9]+$ && -z "$rest" ]] || fail "unreadable line in $file: $chain $flops $inversion"
    [ -z "${lengths[$chain]:-}" ] || fail "chain $chain twice in $file"
    case "$inversion" in
      odd) [ $((flops % 2)) -eq 1 ] || fail "$file: chain $chain has $flops flops but says odd" ;;
      even) [ $((flops % 2)) -eq 0 ] || fail "$file: chain $chain has $flops flops but says even" ;;
      *) fail "unreadable line in $file: $chain $flops $inversion" ;;
    esac
    lengths[$chain]=$flops
  done < "$file"
}
read_summary "$lane_summary" lane_length
read_summary "$top_summary" top_length
[ "${#lane_length[@]}" -eq 4 ] || fail "$lane_summary lists ${#lane_length[@]} chains, not 4"
[ "${#top_length[@]}" -eq 24 ] || fail "$top_summary lists ${#top_length[@]} chains, not 24"
for lane in 0 1 2 3; do
  for chain in 0 1 2 3; do
    [ -n "${lane_length[$chain]:-}" ] || fail "$lane_summary has no chain $chain"
    [ "${top_length[$((4 * lane + chain))]:-}" = "${lane_length[$chain]}" ] ||
      fail "top chain $((4 * lane + chain)) does not match lane chain $chain"
  done
done

# Every scan flop is on a chain
top_flops=0
for chain in $(seq 16 23); do
  [ -n "${top_length[$chain]:-}" ] || fail "$top_summary has no chain $chain"
  top_flops=$((top_flops + top_length[$chain]))
done
lane_flops=$((lane_length[0] + lane_length[1] + lane_length[2] + lane_length[3]))
found=$(grep -cE '^ *SDFH[A-Za-z0-9_]* ' "$work/fft_top_rvt.v" || true)
[ "$found" -eq "$top_flops" ] || fail "fft_top has $found scan flops, its chains 16 to 23 hold $top_flops"
found=$(grep -cE '^ *SDFH[A-Za-z0-9_]* ' "$work/fft_lane_rvt.v" || true)
[ "$found" -eq "$lane_flops" ] || fail "fft_lane has $found scan flops, its chains hold $lane_flops"

# SDFH drives QN only, so a chain of odd length delivers the complement.
plusargs=()
for chain in $(seq 0 23); do
  plusargs+=("+length$chain=${top_length[$chain]}" "+inverted$chain=$((top_length[$chain] % 2))")
done

# Compile and run
start=$SECONDS
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$models/empty.v" "$repo"/rtl/macros/*.v \
    "$work/fft_lane_rvt.v" "$work/fft_top_rvt.v" "$repo/tests/scan_shift/scan_shift_tb.sv" > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  fail "Icarus could not compile the netlists"
fi
status=0
timeout 1200 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$work/run.log" || true
echo "scan_shift: $((SECONDS - start)) s to compile and shift"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"

verdict=$(grep '^SCAN SHIFT PASS$\|^SCAN SHIFT FAIL' "$work/run.log" | tail -n 1 || true)
if [ "$verdict" != "SCAN SHIFT PASS" ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
