#!/usr/bin/env bash
# The recipe of eco_8_vt.odb (eco/eco.mk) under five outcomes of the final repair and third route,
# with tests/eco/fake_orfs in place of the flow: the database that goes on, the note in eco_8_vt.txt
# and make's exit status. Run from the repository's root; prints PASS or FAIL for each outcome.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
results=$work/results/asap7/yawl_dlog/base
fails=0

check() {
  local scenario=$1 changes=$2 want_status=$3 want_odb=$4 want_note=$5
  rm -rf "$results"
  mkdir -p "$results"
  echo eco_6 > "$results/eco_6_vt.odb"
  echo repaired > "$results/eco_7_repair.odb"
  echo "changes $changes" > "$results/eco_7_repair.txt"
  SCENARIO=$scenario make --no-print-directory -o "$results/eco_7_repair.odb" ECO_WORK="$work" \
    ECO_ORFS="$PWD/tests/eco/fake_orfs" "$results/eco_8_vt.odb" > "$work/$scenario.log" 2>&1
  local status=$?
  local odb note
  odb=$(cat "$results/eco_8_vt.odb" 2>/dev/null || echo none)
  note=$(cat "$results/eco_8_vt.txt" 2>/dev/null || echo none)
  if [ $((status != 0)) -eq "$want_status" ] && [ "$odb" = "$want_odb" ] && grep -q -- "$want_note" <<< "$note"; then
    echo "PASS $scenario: status $status, database $odb, note: $(head -1 <<< "$note")"
  else
    echo "FAIL $scenario: status $status, database $odb, note: $note"
    echo "     wanted failure $want_status, database $want_odb, note with '$want_note'; make's output:"
    sed 's/^/     /' "$work/$scenario.log" | tail -15
    fails=$((fails + 1))
  fi
}

check unchanged 0 0 eco_6 "changed no cell"
check routed 148 0 third_route "cells routed"
check route_markers 148 0 eco_6 "MISS: eco route: 12 markers after 8 rounds"
check checker_markers 148 0 eco_6 "MISS: the checker's route left 2 markers"
check route_crash 148 1 none none
exit $((fails > 0))
