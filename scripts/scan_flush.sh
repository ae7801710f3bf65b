#!/bin/bash
database=$1
out=build/checks/scan_flush
mkdir -p "$out"

# netlist and chain lengths from the database
SCAN_DB=$database SCAN_OUT=$out openroad -no_init -no_splash -exit -threads 4 scripts/scan_chains.tcl > "$out/chains.log" 2>&1
scripts/verdict.sh scan_flush "$out/chains.log" $? || exit 1

# the kit's RVT cell models serve as LVT, and the netlist's SLVT cells take them too, because the
# flavours share their function and the kit has no model for them
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$models/empty.v" \
  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$out/cells.v"
sed -i 's/_ASAP7_75t_SL\b/_ASAP7_75t_L/g' "$out/netlist.v"

BENCH_ARGS="$(cat "$out/chains.args")" scripts/icarus_bench.sh scan_flush scan_flush_tb "$out/netlist.v" "$out/cells.v" \
  tb/models/*.sv tests/scan_flush_tb.sv
