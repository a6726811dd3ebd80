#!/bin/bash
# Routed-database ECO: repair, route and hold rounds, each in an OpenROAD
# session of its own, so that a crash of the router ends only its session.
#
#   flow/eco.tcl       repair on the first route's extraction -> 6_3_eco_edit1.odb
#   flow/eco_route.tcl route of round N, every signal net from the guides
#                      -> 6_3_eco_route<N>.odb
#   flow/eco_hold.tcl  extraction and functional hold at FF; writes either
#                      6_3_eco_edit<N+1>.odb for another round or 6_3_eco.odb
#
# usage: flow/eco.sh OPENROAD-COMMAND...   (SCE_BUILD names the build folder)
set -u -o pipefail
openroad=("$@")
build=$SCE_BUILD
[ ${#openroad[@]} -gt 0 ] || { echo "usage: flow/eco.sh OPENROAD-COMMAND..."; exit 2; }
rm -f "$build"/6_3_eco.odb "$build"/6_3_eco_edit*.odb "$build"/6_3_eco_route*.odb

"${openroad[@]}" flow/eco.tcl || { echo "ERROR: ECO repair failed"; exit 1; }
[ -f "$build/6_3_eco_edit1.odb" ] || { echo "ERROR: ECO repair wrote no 6_3_eco_edit1.odb"; exit 1; }

round=1
while :; do
  SCE_ECO_ROUND=$round "${openroad[@]}" flow/eco_route.tcl || { echo "ERROR: ECO route of round $round failed"; exit 1; }
  [ -f "$build/6_3_eco_route$round.odb" ] || { echo "ERROR: ECO route of round $round wrote no database"; exit 1; }
  SCE_ECO_ROUND=$round "${openroad[@]}" flow/eco_hold.tcl || { echo "ERROR: ECO hold check of round $round failed"; exit 1; }
  next=$((round + 1))
  if [ -f "$build/6_3_eco_edit$next.odb" ]; then
    round=$next
    continue
  fi
  [ -f "$build/6_3_eco.odb" ] || { echo "ERROR: ECO hold check of round $round wrote neither 6_3_eco_edit$next.odb nor 6_3_eco.odb"; exit 1; }
  break
done
echo "eco: done after $round rounds"
