#!/bin/sh
# Routed layout against the open items
# Usage: route_gate.sh LEVEL ECO_LOG [PENDING]
# Reads the timing lines and the router's violation count that the ECO stage prints, and fails
# on negative setup or hold slack, or on router violations, unless the open items list them.

level=$1
log=$2
pending=${3:-signoff/pending}
status=0

if [ ! -r "$log" ]; then
  echo "route: $level: no log $log"
  exit 1
fi

# Find the ECO stage's timing lines, SS and FF
lines=$(grep "^$level: .*[Ee][Cc][Oo] at .*WNS " "$log" | grep -v "before ECO")
if [ -z "$lines" ]; then
  echo "route: $level: no timing line of the ECO stage in $log"
  exit 1
fi
echo "$lines" | grep -q "SS" || { echo "route: $level: no SS timing in $log"; exit 1; }
echo "$lines" | grep -q "FF" || { echo "route: $level: no FF timing in $log"; exit 1; }

# Take the worst setup and hold slack over the lines
setup=$(echo "$lines" | sed -n 's/^[^,]*, WNS \(-\{0,1\}[0-9][0-9.]*\) ps.*/\1/p' | sort -g | head -1)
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
