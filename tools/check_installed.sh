#!/bin/bash
# Installed tool check

missing=""
for tool in make python3 tclsh verilator yosys openroad sta signoff gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null || missing="$missing $tool"
done

if [ -n "$missing" ]; then
  echo "missing tools:$missing"
  exit 1
fi
echo "installed tools: all found"
