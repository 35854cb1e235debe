#!/bin/bash
# Prove the flow's last netlist equal to the RTL with eqcheck
# Arguments: work folder, netlist, synthesis stages folder, top, sources

set -euo pipefail
work=$1
netlist=$2
stages=$3
top=$4
shift 4

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
libs=$(tclsh <<'TCL'
source flow/settings.tcl
puts [join [concat $cell_libs $memory_libs] " "]
TCL
)

# Reference from the RTL, without the scan outputs that only the netlist drives,
# its array bits named as synthesis names them
echo "equivalence: writing the reference"
lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" --names slang --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/findings.txt" "$@"

# Netlist copy with the scan outputs turned into plain wires
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module ")
head_end = text.index(");", start)
names = [name.strip() for name in text[text.index("(", start) + 1:head_end].split(",")]
if "scan_out" not in names:
    sys.exit("scan_out is no port of the netlist")
names.remove("scan_out")
head = text[:text.index("(", start) + 1] + ",\n    ".join(names)
body, count = re.subn(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", text[head_end:], count=1, flags=re.M)
if count != 1:
    sys.exit("no output declaration of scan_out")
open(sys.argv[2], "w").write(head + body)
PY
cp -r "$stages" "$work/in/stages"

# Unknown values in the RTL (reads past an end, x constants) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the RTL holds unknown values ($(grep -cE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt") findings), so an x of the reference may take any value"
fi

# Job from the template
quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$quoted|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|${EQUIV_BUDGET:-1500}|" \
  -e "s|@THREADS@|${THREADS:-4}|" tools/equiv.yaml > "$work/job.yaml"

echo "equivalence: proving $netlist against the RTL"
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL; see $work/eqcheck.log" >&2 ;;
  *) echo "equivalence: FAIL, no answer (exit $status); see $work/eqcheck.log" >&2 ;;
esac
exit $status
