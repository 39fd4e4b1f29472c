#!/bin/bash
# usage: equiv.sh WORK NETLIST STAGES
# environment: TOP SOURCES BLACKBOXES LIBS CLOCKS CONSTANTS THREADS
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
netlist=$2
stages=$3
template=$(dirname "$0")/equiv.yaml.in
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $LIBS; do libs+=(--lib "$(realpath "$lib")"); done
boxes=()
for module in $BLACKBOXES; do
  if [ "$module" != none ]; then boxes+=(--blackbox "$module"); fi
done

# reference without the scan outputs, which the RTL ties off
gatesyn ref --top "$TOP" "${libs[@]}" "${boxes[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $SOURCES

# the netlist with its scan outputs made inner wires
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
ports = [p.strip() for p in head[head.index("(") + 1:].rstrip(")").split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port in " + sys.argv[1])
ports.remove("scan_out")
head = head[:head.index("(") + 1] + ",\n    ".join(ports) + ")"
body, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + body)
PY

cp -r "$stages" "$work/in/stages"

# an x of the RTL may take any value where the findings name one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"
fi

# glitches and crossings between several clocks are left to the crossing checks
control_rule=on
if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then control_rule=off; fi

quote() { local item out=(); for item in "$@"; do out+=("'$item'"); done; local IFS=,; echo "${out[*]}"; }
constants=$(for port in $CONSTANTS; do printf "%s: 0, " "$port"; done | sed 's/, $//')
lib_paths=$(quote $(for lib in $LIBS; do realpath "$lib"; done))
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$lib_paths|" -e "s|@GOLDEN_X@|$golden_x|" \
  -e "s|@CLOCKS@|$(quote $CLOCKS)|" -e "s|@CONSTANTS@|$constants|" -e "s|@CONTROL_RULE@|$control_rule|" \
  -e "s|@IGNORED@|'TAPCELL_ASAP7_75t_L'|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|${BUDGET:-1200}|" \
  "$template" > "$work/job.yaml"
cat "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
