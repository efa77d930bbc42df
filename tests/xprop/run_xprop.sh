#!/usr/bin/env bash
# usage: run_xprop.sh [--rtl DIR | --netlist FILE] [--out DIR] [--timeout SECONDS]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

rtl=$root/rtl
netlist=
out=
limit=600

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# tools
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found on PATH"
done

# sources
bench=$here/ccl_xprop_tb.sv
[ -f "$bench" ] || fail "missing $bench"
if [ -n "$netlist" ]; then
  kind=netlist
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  [ -d "$cells" ] || fail "missing cell models in $cells"
  # the ORFS dff.v reimplements flops without X and is left out
  library=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v 2>/dev/null)
  [ -n "$library" ] || fail "no cell models in $cells"
  macros=$(ls "$rtl"/macros/*.v 2>/dev/null)
  [ -n "$macros" ] || fail "no macro models in $rtl/macros"
  sources="$netlist $macros"
else
  kind=rtl
  [ -f "$rtl/ccl_pkg.sv" ] || fail "missing $rtl/ccl_pkg.sv"
  [ -f "$rtl/ccl_top.sv" ] || fail "missing $rtl/ccl_top.sv"
  library=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [ -f "$library" ] || fail "missing clock gate model $library"
  macros=$(ls "$rtl"/macros/*.v 2>/dev/null)
  [ -n "$macros" ] || fail "no macro models in $rtl/macros"
  sources="$rtl/ccl_pkg.sv $(ls "$rtl"/*.sv | grep -v '/ccl_pkg\.sv$') $macros"
fi

[ -n "$out" ] || out=$root/build/xprop/$kind
mkdir -p "$out" || fail "cannot create $out"
start=$SECONDS

# The kit ships Verilog for the RVT cells only. The LVT and SLVT cells that
# synthesis also uses are modelled by renamed RVT modules, written to the
# build folder at run time without the shared primitives.
if [ "$kind" = netlist ]; then
  models=$out/models
  mkdir -p "$models" || fail "cannot create $models"
  for file in $library; do
    for threshold in L SL; do
      name=$(basename "$file")
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$file" \
        > "$models/${threshold}_$name" || fail "cannot write $models/${threshold}_$name"
    done
  done
  library="$library $(ls "$models"/*.v)"
fi

# compile
# The RTL carries no timescale and the cell models do, so a default is given.
# Assertions are skipped because Icarus 13 cannot run the concurrent ones.
options=$out/xprop.cf
echo "+timescale+1ps/1ps" > "$options"
for file in $library; do
  echo "-l $file" >> "$options"
done

timeout "$limit" iverilog -g2012 -gno-assertions -c "$options" -s ccl_xprop_tb -o "$out/xprop.vvp" \
  $sources "$bench" > "$out/compile.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  fail "$kind compile timed out after $limit s"
elif [ $status -ne 0 ]; then
  grep -v "^$cells" "$out/compile.log" | grep -E "error|sorry|assert" | grep -v "constant selects" | head -20
  fail "$kind compile error (exit $status), log in $out/compile.log"
fi

# simulate
(cd "$out" && timeout "$limit" vvp -n xprop.vvp > sim.log 2>&1)
status=$?
grep "^xprop:" "$out/sim.log"
elapsed=$((SECONDS - start))
if [ $status -eq 124 ]; then
  fail "$kind simulation timed out after $limit s"
elif [ $status -ne 0 ]; then
  fail "$kind simulation exit $status, log in $out/sim.log"
elif ! grep -q "^XPROP_RESULT PASS$" "$out/sim.log"; then
  fail "$kind, unknown or missing outputs after reset ($elapsed s), log in $out/sim.log"
fi

echo "XPROP PASS: $kind, control outputs known after reset ($elapsed s)"
