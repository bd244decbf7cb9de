#!/bin/sh
# Placed slack against the open items

level=$1
log=$2
pending=${3:-signoff/pending}

# Find the stage's timing line
line=$(grep "^$level: placed at .* WNS " "$log" | tail -1)
if [ -z "$line" ]; then
  echo "slack: $level: no placed timing line in $log"
  exit 1
fi
wns=$(echo "$line" | sed -n 's/.* WNS \(-\{0,1\}[0-9][0-9.]*\) ps.*/\1/p')
if [ -z "$wns" ]; then
  echo "slack: $level: unparsed line: $line"
  exit 1
fi

# Accept negative slack only where the open items list it
if awk "BEGIN { exit !($wns < 0) }"; then
  if grep -q "^$level:slack[: ]" "$pending" 2>/dev/null; then
    echo "slack: $level: WNS $wns ps, listed in $pending"
  else
    echo "slack: $level: WNS $wns ps is negative and $pending has no $level:slack row"
    exit 1
  fi
else
  echo "slack: $level: WNS $wns ps"
fi
