#!/bin/sh
# Routed layout against the open items
# Usage: route_gate.sh LEVEL TIMING_LOG ECO_LOG [PENDING]
# Reads the routed timing lines of each mode and corner and the router's violation count that
# the ECO stage prints, and fails on negative setup or hold slack, or on router violations,
# unless the open items list them.

level=$1
timing=$2
log=$3
pending=${4:-signoff/pending}
status=0

for file in "$timing" "$log"; do
  if [ ! -r "$file" ]; then
    echo "route: $level: no log $file"
    exit 1
  fi
done

# Find the routed timing lines, each mode at SS and FF
lines=$(grep "^$level: routed, .* at .*WNS " "$timing")
if [ -z "$lines" ]; then
  echo "route: $level: no routed timing line in $timing"
  exit 1
fi
for run in "func at SS" "func at FF" "shift at SS" "shift at FF"; do
  echo "$lines" | grep -q "routed, $run," || { echo "route: $level: no timing of $run in $timing"; exit 1; }
done

# Take the worst setup and hold slack over the lines
setup=$(echo "$lines" | sed -n 's/.*, WNS \(-\{0,1\}[0-9][0-9.]*\) ps, TNS.*/\1/p' | sort -g | head -1)
hold=$(echo "$lines" | sed 's/.*hold//' | grep -o -- '-\{0,1\}[0-9][0-9.]*' | sort -g | head -1)
if [ -z "$setup" ] || [ -z "$hold" ]; then
  echo "route: $level: unparsed timing lines:"
  echo "$lines"
  exit 1
fi

# Find the router's last violation count
count=$(grep "^$level: .*\(leaves\|left\) [0-9]* \(routing \)\{0,1\}violations" "$log" | tail -1 \
  | sed -n 's/.* \(leaves\|left\) \([0-9]*\) .*/\2/p')
if [ -z "$count" ]; then
  echo "route: $level: no violation count of the router in $log"
  exit 1
fi

# Accept a miss only where the open items list it
listed() {
  grep -q "^$level:$1[: ]" "$pending" 2>/dev/null
}
report() {
  # $1 figure name, $2 value, $3 unit, $4 miss (1 or 0), $5 open item key
  if [ "$4" -eq 1 ]; then
    if listed "$5"; then
      echo "route: $level: $1 $2 $3, listed in $pending"
    else
      echo "route: $level: $1 $2 $3 and $pending has no $level:$5 row"
      status=1
    fi
  else
    echo "route: $level: $1 $2 $3"
  fi
}
report "setup WNS" "$setup" ps "$(awk "BEGIN { print ($setup < 0) }")" slack
report "hold WNS" "$hold" ps "$(awk "BEGIN { print ($hold < 0) }")" slack
report "router violations" "$count" "" "$(test "$count" -gt 0 && echo 1 || echo 0)" routing
exit $status
