#!/usr/bin/env bash
# Workload activity of the gate-level netlist
set -uo pipefail
cd "$(dirname "$0")/.."

NETLIST=${1:?give the gate-level netlist of iqc}
WORK=${2:?give the work folder}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
JOBS=${JOBS:-2}

fail() {
    echo "workload_activity: $1"
    echo "workload_activity: FAIL"
    exit 1
}

[ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)
NETLIST=$(cd "$(dirname "$NETLIST")" && pwd)/$(basename "$NETLIST")

# Build cell models of every flavour from the typical Liberty
script=""
for flavour in LVT RVT SLVT; do
    for library in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
        OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib; do
        [ -f "$LIBERTY/asap7sc7p5t_$library" ] || fail "missing Liberty $LIBERTY/asap7sc7p5t_$library"
        script="$script read_liberty -ignore_miss_func $LIBERTY/asap7sc7p5t_$library;"
    done
done
echo "workload_activity: cell models (log $WORK/cells.log)"
yosys -q -p "$script write_verilog -noattr $WORK/cells.v" > "$WORK/cells.log" 2>&1 || fail "yosys could not build the cell models"

# Compile the testbench around the netlist. The clock gates come from the
# scan check's models, because Yosys leaves the ICG cells out of its import.
echo "workload_activity: compiling $NETLIST (log $WORK/compile.log)"
rm -rf "$WORK/obj"
timeout 3600 verilator --binary --timing --trace -j "$JOBS" --output-split 20000 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    --top-module iqc_tb -Itb -Mdir "$WORK/obj" \
    rtl/iqc_pkg.sv tb/iqc_bench_pkg.sv tb/iqc_tb.sv "$WORK/cells.v" scripts/scan_shift.v sram/*.sv \
    "$NETLIST" scripts/workload_dump.sv > "$WORK/compile.log" 2>&1 || fail "verilator ended with an error, see $WORK/compile.log"

# Run the workload case and keep its dump only when the bench passes
echo "workload_activity: simulating (log $WORK/simulate.log)"
rm -f "$WORK/workload.vcd" "$WORK/workload.tmp.vcd"
timeout 1800 "$WORK/obj/Viqc_tb" +test=workload +vcd="$WORK/workload.tmp.vcd" > "$WORK/simulate.log" 2>&1
grep -q "^BENCH PASS" "$WORK/simulate.log" || fail "the workload did not pass on $NETLIST, see $WORK/simulate.log"
[ -s "$WORK/workload.tmp.vcd" ] || fail "the simulation wrote no dump"
mv "$WORK/workload.tmp.vcd" "$WORK/workload.vcd"
echo "workload_activity: $WORK/workload.vcd, $(grep -c '\$var' "$WORK/workload.vcd") signals"
echo "workload_activity: PASS"
