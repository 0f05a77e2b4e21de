#!/usr/bin/env bash
#==============================================================================
# scan_in.sh : prove a routed netlist independent of scan_in
#==============================================================================
# tools/scan_in.sh LEVEL NETLIST WORK_DIR

set -uo pipefail
level=$1
netlist=$2
work=$3

broken() {
  echo "SCAN-IN BROKEN $level: $1"
  exit 1
}

[ -f "$netlist" ] || broken "no netlist $netlist"

setting() {
  tclsh <<TCL
source flow/settings/platform.tcl
source flow/settings/$level.tcl
puts [$1]
TCL
}
top=$(setting 'set design_top') || broken "settings of $level unreadable"
scan_enable=$(setting 'set scan_enable_port')
scan_in=$(setting 'set scan_in_port')
scan_out=$(setting 'set scan_out_port')
clocks=$(setting 'join $clock_ports ", "')
control=$(setting 'expr {[llength $clock_ports] > 1 ? "off" : "on"}')
block=$(setting 'expr {[info exists tile_master] ? $tile_master : ""}')
libs=$(setting 'corner_libs SS')

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$work")
lib_list=
for lib in $libs; do
  [ -f "$lib" ] || broken "no library $lib"
  lib_list+="'$(realpath "$lib")', "
done

# job DIR EDIT_OPTIONS.. writes the two copies and the job into DIR and
# runs it, leaving its exit code in DIR/exit.
job() {
  local dir=$1
  shift
  rm -rf "$dir" && mkdir -p "$dir/in"
  local edit=(--scan-in "$scan_in" --scan-en "$scan_enable" --scan-out "$scan_out" ${block:+--block "$block"} "$@")
  python3 scripts/scan_in_proof.py tied "$netlist" "$dir/in/tied.v" "${edit[@]}" > "$dir/copies.log" 2>&1 \
    && python3 scripts/scan_in_proof.py free "$netlist" "$dir/in/free.v" "${edit[@]}" >> "$dir/copies.log" 2>&1 \
    || { tail -3 "$dir/copies.log"; broken "netlist copies failed, see $dir/copies.log"; }
  sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|$clocks|" -e "s|@CONTROL@|$control|" \
      -e "s|@SCAN_ENABLE@|$scan_enable|" -e "s|@THREADS@|${THREADS:-1}|" -e "s|@WALL@|${SCAN_IN_WALL_S:-600}|" \
      tools/scan_in.yaml.in > "$dir/job.yaml"
  ( cd "$dir" && timeout $(( ${SCAN_IN_WALL_S:-600} + 60 )) eqcheck --config job.yaml > eqcheck.log 2>&1; echo $? > exit )
}

# summary DIR reads the job's report into one line of figures.
summary() {
  python3 - "$1/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
if report['verdict'] != 'EQUIVALENT':
    differences = [item['golden'] for item in report['comparison']['differences']]
    print(', '.join(differences) or report['why'])
    sys.exit()
counted, registers = report['counted'], report['registers']
text = '%d registers, %d outputs' % (registers['paired'], counted['outputs_compared'])
if counted['box_pins_compared']:
    text += ', %d macro input pins' % counted['box_pins_compared']
if registers['unpaired'][0]:
    text += ' (%d unread registers left out)' % registers['unpaired'][0]
print(text)
PY
}

SECONDS=0
job "$work/proof"
status=$(cat "$work/proof/exit")
case $status in
  0) [ -f "$work/proof/report.json" ] || broken "no report, see $work/proof/eqcheck.log"
     line="$(summary "$work/proof") independent of $scan_in with $scan_enable low"
     if [ -n "$block" ]; then
       count=$(grep -c "/$scan_enable: .* replaced by the port" "$work/proof/copies.log")
       [ "$count" -gt 0 ] || broken "no $block $scan_enable pin found"
       cuts=$(grep -m1 -oE '^cut points: [0-9]+' "$work/proof/copies.log" | grep -oE '[0-9]+$')
       line+=", $cuts $block $scan_in pins cut, $count $block $scan_enable pins equal to $scan_enable, $block chains by the $block proof"
     fi
     echo "SCAN-IN PASS $level: $line ($SECONDS s)" ;;
  1) echo "SCAN-IN FAIL $level: $(summary "$work/proof") depends on $scan_in with $scan_enable low ($SECONDS s)"
     exit 1 ;;
  124) broken "time-out after $SECONDS s, see $work/proof/eqcheck.log" ;;
  *) grep -m1 'Verdict' "$work/proof/eqcheck.log"
     broken "no answer (exit $status) after $SECONDS s, see $work/proof/eqcheck.log" ;;
esac

# Scan outputs carry no defined value in func, so their result is a note.
job "$work/scan_out" --keep-scan-out
case $(cat "$work/scan_out/exit") in
  0) echo "SCAN-IN NOTE $level: $scan_out is independent of $scan_in as well" ;;
  1) echo "SCAN-IN NOTE $level: $scan_out depends on $scan_in, which func allows" ;;
  *) echo "SCAN-IN NOTE $level: $scan_out undecided, see $work/scan_out/eqcheck.log" ;;
esac
