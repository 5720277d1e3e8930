#!/bin/bash
# Routes the changed nets in rounds (route.py), each followed by the router's
# corner check on the spliced database (corners.py), whose markers on changed
# nets become blockages of the next round. Fails when markers remain after
# the last round. Run by make from the project's root, with BUILD_DIR set.
set -euo pipefail
rounds=${FIX_ROUNDS:-4}
work=$BUILD_DIR/eco
rm -f "$work/blockages.txt" "$work"/corners_*.rpt "$work/corners.txt"
for round in $(seq 1 "$rounds"); do
  openroad -python -no_splash -exit eco/mcast_floor/route.py 2>&1 | tee "$BUILD_DIR/logs/fix_route_$round.log"
  FIX_ROUND=$round openroad -python -no_splash -exit eco/mcast_floor/corners.py 2>&1 | tee "$BUILD_DIR/logs/fix_corners_$round.log"
  left=$(cat "$work/corners.txt")
  if [ "$left" = 0 ]; then
    echo "rounds: no corner marker on a changed net after round $round"
    exit 0
  fi
done
echo "rounds: $left corner markers on changed nets after $rounds rounds" >&2
exit 1
