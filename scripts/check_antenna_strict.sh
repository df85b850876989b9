#!/usr/bin/env bash
set -u
build="${ANTENNA_BUILD:-build/checks/antenna_strict}"
gds="${ANTENNA_GDS:-${FLOW_BUILD:-build/flow}/6_final.gds}"
top="${ANTENNA_TOP:-cleobury_rla}"
time_limit="${ANTENNA_TIMEOUT:-90m}"
threads="${ANTENNA_THREADS:-2}"
python="${PYTHON_EXE:-python3}"
klayout="${KLAYOUT:-klayout}"

fail() {
  echo "FAIL antenna_strict: $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
D="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
[ -f "$D/antenna.drc" ] || fail "$D/antenna.drc not found"
[ -f "$gds" ] || fail "$gds not found"
command -v "$klayout" > /dev/null || fail "$klayout not found"
command -v timeout > /dev/null || fail "timeout not found"
mkdir -p "$build" || fail "cannot make $build"

# the deck writes its report relative to the layout's folder, so every path is made absolute
build=$(cd "$build" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# strict deck: a diode or a driver's diffusion counts for a gate only from the layer that joins it
# upwards, since the kit's deck lets a diode that only a higher metal reaches cover the lower layers
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$D'|" "$D/antenna.drc" > "$build/strict.drc" || fail "sed on $D/antenna.drc failed"

# the kit's deck must still carry every line that the sed rewrites
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' "script_dir = '$D'"; do
  count=$(grep -cF -- "$edit" "$build/strict.drc")
  [ "$count" -eq 1 ] || fail "strict deck has $count lines with \"$edit\", expected 1; the kit's antenna.drc has changed"
done

# run
report="$build/antenna.lyrdb"
rm -f "$report" "$build/klayout.log"
echo "antenna_strict: $gds, top cell $top, $threads threads, time limit $time_limit"
start=$(date +%s)
timeout --kill-after=60 "$time_limit" "$klayout" -b -r "$build/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" -rd threads="$threads" > "$build/klayout.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
took="$seconds s"
[ "$seconds" -lt 120 ] || took="$(( (seconds + 30) / 60 )) min"
echo "antenna_strict: klayout ended with status $status after $took, log $build/klayout.log"
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "klayout ran past $time_limit"
fi
if [ $status -ne 0 ]; then
  tail -5 "$build/klayout.log"
  fail "klayout ended with status $status"
fi
grep -q "Executing rule Ant.i" "$build/klayout.log" || fail "klayout log ends before rule Ant.i"

"$python" "$(dirname "$0")/antenna_strict_report.py" "$report" "$gds" "$top" "$took" | tee "$build/antenna_strict.txt"
exit "${PIPESTATUS[0]}"
