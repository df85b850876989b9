#!/usr/bin/env bash
# the design's files for an Icarus simulation, one a line, with the kit's SRAM models and the
# clock-gate model; each file of SIM_OVERRIDE stands in for the design file of its name
set -u
name="$1"
python="${PYTHON_EXE:-python3}"
sram_dir="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

fail() {
  echo "FAIL $name: $*"
  exit 1
}

command -v "$python" > /dev/null || fail "tool $python not found"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
test -f design.json || fail "design.json not found (run from the project root)"

files=$("$python" -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
for override in ${SIM_OVERRIDE:-}; do
  test -f "$override" || fail "override $override not found"
  file=$(basename "$override")
  echo "$files" | grep -q "/$file\$" || fail "override $override replaces no design file"
  files=$(echo "$files" | sed "s|^.*/$file\$|$override|")
  echo "$name: $override stands in for $file" >&2
done

for file in $files; do
  test -f "$file" || fail "design file $file not found"
  echo "$file"
done
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist; do
  test -f "$sram_dir/$macro.v" || fail "kit model $sram_dir/$macro.v not found"
  echo "$sram_dir/$macro.v"
done
test -f scripts/xsim/sg13g2_slgcp_1.v || fail "scripts/xsim/sg13g2_slgcp_1.v not found"
echo scripts/xsim/sg13g2_slgcp_1.v
