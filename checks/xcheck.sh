#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

kind=$1
netlist=${2:-}
out=build/checks/xcheck
models="checks/models/fakeram_256x64.v checks/models/ICGx1_ASAP7_75t_L.v"
mkdir -p $out

# Gather the sources; Icarus cannot parse the RTL's implication properties, so a copy drops each of them up to
# its semicolon, also where it runs over several lines
if [[ $kind == rtl ]]; then
    mkdir -p $out/rtl
    sources=""
    for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
        perl -0pe 's|^([ \t]*)assert property[^;]*;|$1// concurrent assertion left to the bench|mg' $file > $out/rtl/$(basename $file)
        sources="$sources $out/rtl/$(basename $file)"
    done
    name=rtl
    echo "xcheck: RTL of design.json, $(cat $out/rtl/*.sv | grep -c 'concurrent assertion left') concurrent assertions left out"
else
    [[ -f $netlist ]] || { echo "FAIL xcheck: netlist $netlist is missing"; exit 1; }
    sources="$netlist build/checks/models/cells.v"
    name=$(basename $netlist .v)
    echo "xcheck: netlist $netlist with cells from the kit's Liberty"
fi

# Compile and run
echo "xcheck: compiling $name"
iverilog -g2012 -o $out/$name.vvp -s xcheck_tb tb/xcheck_tb.sv $sources $models > $out/$name.compile.log 2>&1 || {
    grep -v "sorry: constant selects" $out/$name.compile.log | tail -20
    echo "FAIL xcheck: $name does not compile"
    exit 1
}
echo "xcheck: simulating $name"
status=0
timeout 600 vvp -n $out/$name.vvp > $out/$name.log 2>&1 || status=$?
grep "xcheck\| is " $out/$name.log || true

# Pass only on the bench's verdict with a clean exit
if [[ $status -ne 0 ]] || ! grep -q "^XCHECK PASS" $out/$name.log || grep -q "XCHECK FAIL" $out/$name.log; then
    echo "FAIL xcheck: $name (exit $status), see $out/$name.log"
    exit 1
fi
echo "xcheck: pass, $name"
