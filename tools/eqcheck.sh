#!/usr/bin/env bash
#==============================================================================
# eqcheck.sh : prove a layout netlist equal to the RTL
#==============================================================================
# tools/eqcheck.sh LEVEL NETLIST STAGES_DIR WORK_DIR RTL_FILES..

set -euo pipefail
level=$1
netlist=$2
stages=$3
work=$4
shift 4

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

setting() {
  tclsh <<TCL
source flow/settings/platform.tcl
source flow/settings/$level.tcl
puts [$1]
TCL
}
top=$(setting 'set design_top')
scan_enable=$(setting 'set scan_enable_port')
scan_out=$(setting 'set scan_out_port')
clocks=$(setting 'join $clock_ports ", "')
libs=$(setting 'corner_libs SS')

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port "$scan_out" \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"

# Netlist with the scan outputs turned into inner wires
python3 - "$netlist" "$work/in/net.v" "$scan_out" <<'PY'
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
head, body = text.split(';', 1)
names = [name.strip() for name in head[head.index('(') + 1:head.rindex(')')].split(',')]
names = [name for name in names if name != port]
head = head[:head.index('(') + 1] + ',\n    '.join(names) + ')'
body, count = re.subn(r'^(\s*)output(\s.*\b%s;)' % re.escape(port), r'\1wire\2', body, flags=re.M)
if count != 1:
    sys.exit('no output %s in %s' % (port, source))
open(target, 'w').write(head + ';' + body)
PY

cp -r "$stages" "$work/in/stages"

lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@SCAN_ENABLE@|$scan_enable|" -e "s|@THREADS@|${THREADS:-1}|" -e "s|@WALL@|${EQ_WALL_S:-1800}|" \
    tools/eqcheck.yaml.in > "$work/job.yaml"

cd "$work"
rm -f report.json checker.log
eqcheck --config job.yaml
