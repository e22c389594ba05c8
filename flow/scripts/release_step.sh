#!/usr/bin/env bash
# One step of make signoff: its log, its time and its verdict in the run's folder
set -uo pipefail

logs=$1
name=$2
shift 2
start=$SECONDS
status=PASS
"$@" > "$logs/$name.log" 2>&1 || status=FAIL

# signoff exits 0 on OPEN and PARTIAL as well, but only SIGNOFF PASS signs a level off.
verdict=
if [ "$1" = signoff ]; then
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$logs/$name.log" | tail -n 1)
  case "$verdict" in
    "SIGNOFF PASS "*) ;;
    *) status=FAIL ;;
  esac
fi
printf '%-7s %-24s %4d min  %s\n' "$status" "$name" $(((SECONDS - start) / 60)) "$verdict" > "$logs/$name.status"
[ "$status" = PASS ]
