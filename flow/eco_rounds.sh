#!/usr/bin/env bash
# Timing ECO rounds on the routed database (called by mk/backend.mk for 6_eco.odb)
#
# Each round extracts the database, repairs it (flow/eco.tcl), routes the changed nets with the
# other nets held (flow/eco_route.py) and fills it (flow/eco_finish.tcl). The ECO's route also
# reroutes the nets beside the changed cells, and in run route-4 one such net, a 132 um port net,
# came out of it with 350 ps of slew at SS against 320, unseen until sign-off. So every round's
# result is extracted and checked again by the next round, until a round finds nothing to repair.
set -euo pipefail
: "${FLOW_BUILD:?}" "${THREADS:?}" "${ECO_ROUNDS:?}"
OPENROAD=${OPENROAD:-openroad}
logs=$FLOW_BUILD/logs
reports=$FLOW_BUILD/reports
mkdir -p "$logs" "$reports"
rm -f "$FLOW_BUILD/6_eco.odb" "$FLOW_BUILD/6_eco_input.odb"

stage() {
  /usr/bin/time -f "$2 %e s %M kB" -o "$logs/$2.time" \
    "$OPENROAD" -no_init -exit -threads "$THREADS" -log "$logs/$2.log" "$1" > /dev/null \
    || { tail -20 "$logs/$2.log"; exit 1; }
}

# Router violations that the last ECO route left. A round's route can leave markers that its
# mending does not clear (run route-9's second round: 5, then 10 after the mend), and a later
# round that finds nothing to repair routes nothing, so the result would carry them unseen. The
# count of the route that made the result is written to reports/6_eco_left.txt and printed. It
# does not stop the flow: the router's markers in an ECO route also judge the held nets' copies
# (special wires), which are not the wires that sign-off reads, so sign-off's routing and DRC
# checks of the final database and GDS decide.
left=0
check_left() {
  echo "$left" > "$reports/6_eco_left.txt"
  if [ "$left" -gt 0 ]; then
    echo "eco: WARNING, the last ECO route left $left router violations (reports/6_eco_drc.rpt); sign-off's routing check decides"
  else
    echo "eco: the last ECO route left no router violation"
  fi
}

for round in $(seq 1 "$ECO_ROUNDS"); do
  export ECO_INPUT=6_recover.odb
  if [ "$round" -gt 1 ]; then
    mv -f "$FLOW_BUILD/6_eco.odb" "$FLOW_BUILD/6_eco_input.odb"
    ECO_INPUT=6_eco_input.odb
  fi
  stage flow/eco_extract.tcl "6_eco_extract_$round"
  stage flow/eco.tcl "6_eco_$round"
  grep -h -E '^(routed|eco):' "$logs/6_eco_$round.log" | sed "s/^/eco round $round: /"

  # No cell or net changed, so the input is the result. A margin repair that changes nothing still
  # writes its lists, with no name in them (run route-8 ran three idle rounds on such a list).
  if ! grep -q '[^[:space:]]' "$reports/6_eco_cells.txt" "$reports/6_eco_nets.txt"; then
    cp "$FLOW_BUILD/$ECO_INPUT" "$FLOW_BUILD/6_eco.odb"
    echo "eco round $round: no cell changed, done"
    check_left
    exit 0
  fi
  cp "$reports/6_eco_nets.txt" "$reports/6_eco_nets_$round.txt"
  cp "$reports/6_eco_cells.txt" "$reports/6_eco_cells_$round.txt"

  rm -f "$FLOW_BUILD/6_eco_routed.odb"
  /usr/bin/time -f "6_eco_route_$round %e s %M kB" -o "$logs/6_eco_route_$round.time" \
    "$OPENROAD" -python -exit flow/eco_route.py > "$logs/6_eco_route_$round.log" 2>&1 \
    || { tail -20 "$logs/6_eco_route_$round.log"; exit 1; }
  grep -h "^eco route:" "$logs/6_eco_route_$round.log" | sed "s/^/round $round: /"
  left=$(sed -n 's/^eco route: \([0-9][0-9]*\) violations left$/\1/p' "$logs/6_eco_route_$round.log")
  [ -n "$left" ] || { echo "eco: no count of violations left in 6_eco_route_$round.log"; exit 1; }
  cp "$reports/6_eco_drc.rpt" "$reports/6_eco_drc_round_$round.rpt"
  cp "$reports/6_eco_near_nets.txt" "$reports/6_eco_near_nets_$round.txt"
  stage flow/eco_finish.tcl "6_eco_finish_$round"
done
echo "eco: $ECO_ROUNDS rounds used; the last round's result was not extracted and checked again"
check_left
