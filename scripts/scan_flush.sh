#!/bin/bash
database=$1
out=build/checks/scan_flush
mkdir -p "$out"

# netlist and chain lengths from the database
SCAN_DB=$database SCAN_OUT=$out openroad -no_init -no_splash -exit -threads 4 scripts/scan_chains.tcl > "$out/chains.log" 2>&1
status=$?
scripts/verdict.sh scan_flush "$out/chains.log" $status || exit 1

# The kit has simulation models for RVT cells only, so their cell names are changed to LVT. The
# netlist's SLVT cells are renamed to LVT too, because every flavour of a cell has the same function.
lvt=_ASAP7_75t_L
rvt=_ASAP7_75t_R
slvt=_ASAP7_75t_SL
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$models/empty.v" > "$out/cells.v"
sed -i "s/$rvt\b/$lvt/g" "$out/cells.v"
sed -i "s/$slvt\b/$lvt/g" "$out/netlist.v"

# flush through every chain
BENCH_ARGS="$(cat "$out/chains.args")" scripts/icarus_bench.sh scan_flush scan_flush_tb "$out/netlist.v" "$out/cells.v" \
  tb/models/*.sv tests/scan_flush_tb.sv
