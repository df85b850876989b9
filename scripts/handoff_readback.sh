#!/usr/bin/env bash
# reads the hand-off views back as chip integration would; any warning of a reader fails
set -u
views=${READBACK_VIEWS:-build/handoff}
work=${READBACK_WORK:-build/handoff-check/readback}
limit=${READBACK_TIMEOUT:-1800}
status=0

rm -rf "$work"
mkdir -p "$work"
export READBACK_VIEWS="$views" READBACK_WORK="$work"

for view in cleobury_rla.gds cleobury_rla.lef cleobury_rla.v cleobury_rla_func.sdc cleobury_rla_shift.sdc \
  cleobury_rla_{slow,typ,fast}.lib cleobury_rla_{slow,typ,fast}.spef; do
  if [ ! -s "$views/$view" ]; then
    echo "FAIL readback: $views/$view is missing or empty"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# a session ends with its own line, so that a crash or time-out is never read as a pass
judge() {
  local name=$1 log=$2 code=$3 done_line=$4
  grep -h "^FAIL" "$log"
  if grep -Eiq "warning" "$log"; then
    grep -Ei "warning" "$log" | head -5
    echo "FAIL readback: $name gave $(grep -Eic warning "$log") warnings, see $log"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q "^$done_line" "$log"; then
    grep -q "^FAIL" "$log" || tail -3 "$log"
    echo "FAIL readback: $name ended with status $code, see $log"
    status=1
  else
    echo "PASS readback: $name"
  fi
}

# lef and liberty in openroad
timeout "$limit" openroad -no_init -no_splash -threads 1 -exit scripts/handoff_readback_lef.tcl > "$work/lef.log" 2>&1
code=$?
grep -h "^lef:\|^liberty" "$work/lef.log"
judge "LEF and Liberty" "$work/lef.log" $code "lef and liberty read back"

# netlist, parasitics and constraints in sta, a session for each corner and mode
for corner in slow typ fast; do
  for mode in func shift; do
    log="$work/sta_${corner}_${mode}.log"
    READBACK_CORNER=$corner READBACK_MODE=$mode timeout "$limit" sta -no_init -no_splash -exit scripts/handoff_readback_sta.tcl > "$log" 2>&1
    code=$?
    grep -h "^annotation" "$log"
    judge "netlist, $corner SPEF, $mode SDC" "$log" $code "readback $corner $mode done"
  done
done

# the netlist's ports against the LEF's signal pins
awk '/^  PIN / { pin = $2 } /USE SIGNAL/ { print pin }' "$views/cleobury_rla.lef" | sort > "$work/lef_pins.txt"
sort "$work/ports_slow_func.txt" > "$work/netlist_ports.txt" 2>/dev/null
if [ ! -s "$work/lef_pins.txt" ] || ! cmp -s "$work/lef_pins.txt" "$work/netlist_ports.txt"; then
  diff "$work/lef_pins.txt" "$work/netlist_ports.txt" | head -5
  echo "FAIL readback: the LEF's signal pins and the netlist's ports differ"
  status=1
else
  echo "PASS readback: $(wc -l < "$work/lef_pins.txt") LEF signal pins match the netlist's ports"
fi

if [ $status -ne 0 ]; then
  echo "FAIL readback: $views"
  exit 1
fi
echo "PASS readback: every view in $views"
