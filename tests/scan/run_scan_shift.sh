#!/usr/bin/env bash
# usage: run_scan_shift.sh (--odb FILE | --netlist FILE) --chains FILE [--out DIR] [--timeout SECONDS]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=${CCL_ROOT:-$(cd "$here/../.." && pwd)}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$flow_home/platforms/asap7/lib/NLDM

odb=
netlist=
chains=
out=$root/build/scan_shift
limit=1800

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --odb) odb=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# tools and inputs
for tool in iverilog vvp yosys timeout; do
  command -v $tool >/dev/null || fail "$tool not found on PATH"
done
[ -n "$chains" ] && [ -f "$chains" ] || fail "missing chain list '$chains'"
bench=$here/scan_shift_tb.sv
[ -f "$bench" ] || fail "missing $bench"
macros=$(ls "$root"/rtl/macros/*.v 2>/dev/null)
[ -n "$macros" ] || fail "no macro models in $root/rtl/macros"
mkdir -p "$out" || fail "cannot create $out"
start=$SECONDS

# netlist from the stitched database
if [ -n "$odb" ]; then
  [ -f "$odb" ] || fail "missing database $odb"
  command -v openroad >/dev/null || fail "openroad not found on PATH"
  netlist=$out/stitched.v
  echo "read_db $odb; write_verilog $netlist" > "$out/write_netlist.tcl"
  timeout "$limit" openroad -exit -no_splash -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "cannot write a netlist from $odb, log in $out/write_netlist.log"
fi
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "missing netlist '$netlist'"

# Tap, fill and decap cells have no pins and no model, so they are dropped.
sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$/d' "$netlist" > "$out/netlist.v" || fail "cannot copy $netlist"

# Cell models come from the kit's Liberty at run time. Yosys writes no model for
# the clock gates, so each one gets a latch and an AND gate here.
libraries=$(ls "$liberty"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_* 2>/dev/null)
[ -n "$libraries" ] || fail "no Liberty files in $liberty"
script=
for file in $libraries; do
  script="$script read_liberty -overwrite -ignore_miss_func $file;"
done
timeout "$limit" yosys -q -l "$out/models.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "cannot write cell models, log in $out/models.log"
gates=$(cat $(ls "$liberty"/asap7sc7p5t_SEQ_*VT_SS_*) | grep -oE 'cell *\( *"?ICG[A-Za-z0-9_]+' | grep -oE 'ICG[A-Za-z0-9_]+' | sort -u)
[ -n "$gates" ] || fail "no clock gate cells in $liberty"
for gate in $gates; do
  cat <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done > "$out/clock_gates.v"

# compile
timeout "$limit" iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" \
  "$bench" "$out/netlist.v" "$out/cells.v" "$out/clock_gates.v" $macros > "$out/compile.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  fail "compile timed out after $limit s"
elif [ $status -ne 0 ]; then
  grep -iE "error|unknown module" "$out/compile.log" | head -20
  fail "compile error (exit $status), log in $out/compile.log"
fi

# shift
chains=$(cd "$(dirname "$chains")" && pwd)/$(basename "$chains")
(cd "$out" && timeout "$limit" vvp -n scan_shift.vvp +chains="$chains" > sim.log 2>&1)
status=$?
grep "^scan_shift: chain .* length" "$out/sim.log"
grep "^scan_shift: [0-9]* flops" "$out/sim.log"
grep "^scan_shift: rst_n" "$out/sim.log"
elapsed=$((SECONDS - start))
if [ $status -eq 124 ]; then
  fail "simulation timed out after $limit s"
elif [ $status -ne 0 ]; then
  fail "simulation exit $status, log in $out/sim.log"
elif ! grep -q "^SCAN_SHIFT PASS$" "$out/sim.log"; then
  grep "^scan_shift: chain .* cycle" "$out/sim.log" | head -8
  grep "^SCAN_SHIFT" "$out/sim.log"
  fail "after $elapsed s, log in $out/sim.log"
fi

echo "SCAN_SHIFT PASS: every chain shifts with its listed length and inversion, and each reset sets its synchronizer flops at their listed positions ($elapsed s)"
