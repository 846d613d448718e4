#!/usr/bin/env bash
# Scan shift simulation of the placed netlist: scan_shift.sh [DATABASE] [OUTPUT]
#
# SCAN_NETLIST=FILE simulates that netlist in place of the one written from the database, which
# still gives the traced chains. The failing case was made that way, from a copy of vesoul_rf.v
# whose first flop of chain 5 had .SI(scan_in[5]) edited to .SI(1'b0):
#   SCAN_NETLIST=build/scan/bad/vesoul_rf_cut.v scripts/scan_shift.sh build/flow/4_place.odb build/scan/bad
# The count of flops outside the chains was seen to fail on the database of make
# check-spares-negative, in which a spare flop drives a scan flop's D pin ("flops outside the
# chains that are not spares: 1, e.g. spare_0_0_dff"):
#   scripts/scan_shift.sh build/spares_negative/planted.odb build/scan/planted
set -u -o pipefail

database=${1:-build/flow/4_place.odb}
out=${2:-build/scan}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=${PLATFORM_DIR:-$flow_home/platforms/asap7}/lib/NLDM
threads=${THREADS:-4}
here=$(cd "$(dirname "$0")/.." && pwd)
start=$SECONDS

fail() {
  echo "scan shift FAIL: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot create $out"
out=$(cd "$out" && pwd)
[ -f "$database" ] || fail "no database at $database"
rm -f "$out"/vesoul_rf.v "$out"/chains.txt "$out"/netlist_checks.txt "$out"/cells.v "$out"/simulation.log

# netlist and traced chains
SCAN_DB=$(realpath "$database") SCAN_OUT=$out openroad -no_init -exit -threads "$threads" \
  -log "$out/netlist.log" "$here/scripts/scan_shift.tcl" > /dev/null 2>&1 ||
  fail "openroad stopped, see $out/netlist.log"
[ -s "$out/chains.txt" ] || fail "no traced chains in $out/chains.txt"
netlist=${SCAN_NETLIST:-$out/vesoul_rf.v}
[ -s "$netlist" ] || fail "no netlist at $netlist"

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

# build
# The C++ is compiled without optimization, which halves the build and leaves the shift itself
# well under a second.
rm -rf "$out/obj"
verilator --binary --timing -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
  "$here/tests/scan/scan_shift_tb.sv" "$here/tests/scan/cell_models.v" "$out/cells.v" \
  "$here/tb/models/fakeram7_256x256.v" "$netlist" > "$out/build.log" 2>&1 ||
  fail "verilator stopped, see $out/build.log"
build_seconds=$((SECONDS - start))

# shift
timeout 600 "$out/obj/scan_shift" +chains="$out/chains.txt" 2>&1 | tee "$out/simulation.log"
status=$?
grep -q '^scan shift PASS' "$out/simulation.log" || status=1

# netlist checks
traced=$(awk '{sum += $2} END {print sum + 0}' "$out/chains.txt")
flops=$(awk '$1 == "scan_flops" {print $2}' "$out/netlist_checks.txt")
echo "traced chains hold $traced of $flops scan flops"
[ "$traced" = "$flops" ] || status=1
spares=$(awk '$1 == "spare_flops" {print $2}' "$out/netlist_checks.txt")
echo "spare flops outside the chains: ${spares:-not counted}"
[ -n "$spares" ] || status=1
plain=$(awk '$1 == "plain_flop" {print $2}' "$out/netlist_checks.txt")
if [ -n "$plain" ]; then
  echo "flops outside the chains that are not spares: $(echo "$plain" | wc -l), e.g. $(echo "$plain" | head -1)"
  status=1
fi
shadowed=$(awk '$1 == "shadowed_port" {print $2}' "$out/netlist_checks.txt" | tr '\n' ' ')
if [ -n "$shadowed" ]; then
  echo "ports with a second driver in the written netlist: $shadowed"
  status=1
fi

echo "build ${build_seconds} s, total $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
  echo "scan shift FAIL"
  exit 1
fi
echo "scan shift PASS"
