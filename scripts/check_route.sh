#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_route.sh  Router markers and slack of the routed block
# ----------------------------------------------------------------------------
# Usage: check_route.sh ROUTE.rpt FINISH.rpt PENDING
# Fails on a router marker or on negative setup or hold slack, unless the
# pending list holds the matching sign-off row (srstrack:routing or
# srstrack:slack). A missing report or figure fails too.

set -u

route=$1
finish=$2
pending=$3
status=0

# Sets value to the figure, or fails the check when the report lacks it.
# It runs in this shell, never in a command substitution, so that the
# failure reaches status.
figure() {
  value=$(awk -v key="$2" '$1 == key { print $2 }' "$1")
  if [ -z "$value" ]; then
    echo "FAIL: no figure $2 in $1"
    status=1
    return 1
  fi
}

listed() {
  grep -q "^srstrack:$1[[:space:]]" "$pending" 2>/dev/null
}

for report in "$route" "$finish"; do
  if [ ! -s "$report" ]; then
    echo "FAIL: $report is missing"
    exit 1
  fi
done

# router markers
for key in router_markers_signal router_markers_supply; do
  figure "$route" "$key" || continue
  count=$value
  if [ "$count" != 0 ]; then
    if listed routing; then
      echo "open: $key $count (listed in $pending)"
    else
      echo "FAIL: $key $count"
      status=1
    fi
  fi
done

# slack of the final layout
for key in setup_wns_ss_ps setup_wns_ff_ps hold_wns_ss_ps hold_wns_ff_ps; do
  figure "$finish" "$key" || continue
  slack=$value
  if awk -v s="$slack" 'BEGIN { exit !(s < 0) }'; then
    if listed slack; then
      echo "open: $key $slack ps (listed in $pending)"
    else
      echo "FAIL: $key $slack ps"
      status=1
    fi
  else
    echo "$key $slack ps"
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PASS: routing and slack"
fi
exit $status
