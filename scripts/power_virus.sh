#!/usr/bin/env bash
# Switching activity of a netlist in the bench's power-virus run: power_virus.sh NETLIST OUTPUT BENCH...
#
# The bench runs on the netlist and every change at its ports is recorded. The record is then
# replayed into the netlist alone, which Verilator can trace, over the window that the run's
# figures give. Verilator stops with an internal error (V3Localize) when the bench itself is built
# for tracing, because its clock processes are forked. OUTPUT receives virus.vcd and window.txt.
set -u -o pipefail

netlist=${1:-}
out=${2:-}
shift 2 || true
bench=("$@")
here=$(cd "$(dirname "$0")/.." && pwd)
liberty=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
threads=${THREADS:-4}
run=${POWER_RUN:-+test=virus}
period=${POWER_PERIOD_NS:-}
from_figure=${POWER_FROM_FIGURE:-virus_start_ns}
to_figure=${POWER_TO_FIGURE:-virus_end_ns}
start=$SECONDS

fail() {
  echo "power virus FAIL: $*"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist at $netlist"
[ ${#bench[@]} -gt 0 ] || fail "no bench files given"
for file in "${bench[@]}"; do
  [ -s "$file" ] || fail "no bench file at $file"
done
[ -n "$period" ] || fail "POWER_PERIOD_NS gives no clock period"
mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
rm -f "$out"/virus.vcd "$out"/window.txt "$out"/ports.txt

# cell models from the kit's Liberty
# read_liberty skips clock gates and cells without pins, whose models are in tests/scan.
masters=$(grep -oE '^ +[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) ' "$netlist" | sort -u | grep -vE '^ +(ICG|TAPCELL)' | tr -d ' ' | tr '\n' ' ')
libraries=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for vt in LVT RVT SLVT; do
    for file in "$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
      libraries+="read_liberty -ignore_miss_func $file; "
    done
  done
done
yosys -q -l "$out/cells.log" -p "$libraries select $masters; write_verilog -noattr -selected $out/cells.v" > /dev/null 2>&1 ||
  fail "yosys stopped, see $out/cells.log"
models=("$here/tests/scan/cell_models.v" "$out/cells.v" "$here/tb/models/fakeram7_256x256.v" "$netlist")

# bench run on the netlist, recorded at the ports
rm -rf "$out/record"
verilator --binary --timing -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint \
  -Wno-style -Wno-MULTIDRIVEN -I"$here/tests/power" --top-module vesoul_rf_power_record -Mdir "$out/record" -o record \
  "$here/tests/power/power_record.sv" "${bench[@]}" "${models[@]}" > "$out/record_build.log" 2>&1 ||
  fail "verilator stopped, see $out/record_build.log"
# shellcheck disable=SC2086
timeout 600 "$out/record/record" $run +period_ns="$period" +power_ports="$out/ports.txt" > "$out/record.log" 2>&1
status=$?
grep -E '^(FIGURE|SUMMARY|BENCH)' "$out/record.log"
[ $status -eq 0 ] && grep -q '^BENCH PASS$' "$out/record.log" && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$out/record.log" ||
  fail "the bench run did not pass on the netlist, see $out/record.log"
from_ns=$(awk -v name="$from_figure" '$1 == "FIGURE" && $2 == name {print $3}' "$out/record.log")
to_ns=$(awk -v name="$to_figure" '$1 == "FIGURE" && $2 == name {print $3}' "$out/record.log")
[ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the run printed no $from_figure and $to_figure"
echo "window $from_ns to $to_ns ns"

# replay with a trace of the window
rm -rf "$out/replay"
verilator --binary --timing --trace-vcd --trace-underscore -j "$threads" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -I"$here/tests/power" --top-module vesoul_rf_power_replay -Mdir "$out/replay" -o replay \
  "$here/tests/power/power_replay.sv" "${models[@]}" > "$out/replay_build.log" 2>&1 ||
  fail "verilator stopped, see $out/replay_build.log"
timeout 1200 "$out/replay/replay" +power_ports="$out/ports.txt" +power_trace="$out/virus.vcd" \
  +power_from_ns="$from_ns" +power_to_ns="$to_ns" > "$out/replay.log" 2>&1
status=$?
grep '^power replay' "$out/replay.log"
[ $status -eq 0 ] && grep -q '^POWER REPLAY PASS$' "$out/replay.log" || fail "the replay failed, see $out/replay.log"
[ -s "$out/virus.vcd" ] || fail "no trace at $out/virus.vcd"

echo "$from_ns $to_ns" > "$out/window.txt"
echo "trace $(du -h "$out/virus.vcd" | cut -f1), $((SECONDS - start)) s"
echo "power virus PASS"
