#!/bin/bash
# Equivalence of a netlist with the RTL, by eqcheck

set -u -o pipefail

# Work in the real folder, with every input one folder below it
# eqcheck refuses a path through a symbolic link and an input in its own working folder.
mkdir -p "$EQUIV_DIR"
work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "equiv: $EQUIV_TOP, $EQUIV_NETLIST against the RTL in $work"

# Write the reference without the scan outputs
# The RTL ties scan_out to 0 and the netlist drives it from the chains, so both leave it out.
lib_options=()
for lib in $EQUIV_LIBS; do lib_options+=(--lib "$lib"); done
box_options=()
for box in ${EQUIV_BLACKBOXES:-}; do box_options+=(--blackbox "$box"); done
port_options=()
for port in ${EQUIV_REMOVE_PORTS:-}; do port_options+=(--remove-port "$port"); done
gatesyn ref --top "$EQUIV_TOP" "${lib_options[@]}" "${box_options[@]}" "${port_options[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $EQUIV_SOURCES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }
grep -v "^wire\|^file\|^module\|^memory\|^box" "$work/in/findings.txt" | sed 's/^/equiv: reference finding: /'

# Let an x of the RTL take any value where the reference holds one
# A case without a default leaves x in the reference, which synthesis is free to fill.
golden_x=free
if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv: the reference holds x, so the job takes golden_x: dont_care"
fi

# Copy the netlist without the same ports
# The layout tool writes one port a line in the module header, so a removed port's line goes,
# the line before it takes its closing bracket, and its declaration becomes a wire.
awk -v ports="${EQUIV_REMOVE_PORTS:-}" '
BEGIN { count = split(ports, list, " "); for (i = 1; i <= count; i++) drop[list[i]] = 1; header = 1 }
header {
  name = $0
  gsub(/^[ \t]*(module [^ (]+ *\()?|[,);]+[ \t]*$/, "", name)
  closing = ($0 ~ /\);[ \t]*$/)
  if ((name in drop) && $0 !~ /module/) {
    if (closing) { sub(/,[ \t]*$/, ");", held); header = 0 }
    if (held != "") print held
    held = ""
    next
  }
  if (held != "") print held
  held = $0
  if (closing) { print held; held = ""; header = 0 }
  next
}
{
  for (port in drop) {
    if ($0 ~ "^ *output +(\\[[0-9]+:[0-9]+\\] +)?" port ";") sub(/output/, "wire")
  }
  print
}' "$EQUIV_NETLIST" > "$work/in/net.v"
for port in ${EQUIV_REMOVE_PORTS:-}; do
  if grep -q "^ *output .*\b$port;" "$work/in/net.v"; then
    echo "equiv: could not take $port off the netlist"
    exit 4
  fi
done

# Copy the synthesis stages, which guide the search
cp -r "$EQUIV_STAGES" "$work/in/stages" || exit 4

# Write the job
quoted() { local out=""; for item in "$@"; do out="$out${out:+, }'$item'"; done; echo "[$out]"; }
as_map() { local out=""; for pair in "$@"; do out="$out${out:+, }${pair%%=*}: ${pair#*=}"; done; echo "$out"; }
constants=$(as_map ${EQUIV_CONSTANTS:-})
resets=$(as_map ${EQUIV_RESETS:-})
clocks=($EQUIV_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
  [ -n "$constants" ] && echo "constants: {$constants}"
  [ -n "$resets" ] && echo "reset: {$resets}" && echo "reset_cycles: ${EQUIV_RESET_CYCLES:-16}"
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Run the check
cd "$work"
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep "Verdict\|Found difference\|registers without partner\|registers have no partner" run.log | sed "s/^\(\[[^]]*\] \)*//; s/^/equiv: /"

# Take a pass only where the report confirms it
# Only exit 0 is a proof, and exit 2 is no answer within the budget, which can hide a real fault.
# The report must also say EQUIVALENT and count every compare point as compared.
python3 - report.json <<'END' || { [ $status -eq 0 ] && status=1; }
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
compared = comparison["compare_points_compared"]
comparable = comparison["compare_points_comparable"]
for assumption in report.get("assumes", []):
    print(f"equiv: assumes {assumption}")
print(f"equiv: {compared} of {comparable} compare points compared, verdict {report['verdict']}")
if report["verdict"] != "EQUIVALENT" or compared != comparable or compared == 0:
    sys.exit(1)
END
echo "equiv: $EQUIV_TOP exit $status after $seconds s"
exit $status
