#!/usr/bin/env bash
# a copy of the hand-off views with one fault: tm2_pin moves ramp_marker onto TopMetal2,
# missing_port adds a constraint on a port that the block lacks
set -eu
views=$1
out=$2
fault=$3

rm -rf "$out"
mkdir -p "$out"
for view in "$views"/cleobury_rla*; do
  ln -s "$(realpath "$view")" "$out/$(basename "$view")"
done

case $fault in
  tm2_pin)
    rm "$out/cleobury_rla.lef"
    awk '/^  PIN ramp_marker$/ { inside = 1 } inside && /LAYER/ { sub(/LAYER [A-Za-z0-9]+/, "LAYER TopMetal2") } /^  END ramp_marker$/ { inside = 0 } { print }' \
      "$views/cleobury_rla.lef" > "$out/cleobury_rla.lef"
    grep -A5 "PIN ramp_marker" "$out/cleobury_rla.lef" | grep -q TopMetal2
    ;;
  missing_port)
    rm "$out/cleobury_rla_func.sdc"
    cp "$views/cleobury_rla_func.sdc" "$out/cleobury_rla_func.sdc"
    echo "set_output_delay 4.2 -clock [get_clocks {core_clk}] -max [get_ports {ramp_marker_late}]" >> "$out/cleobury_rla_func.sdc"
    ;;
  *)
    echo "unknown fault $fault"
    exit 1
    ;;
esac
