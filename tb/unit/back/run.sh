#!/bin/bash
# unit runs of ftb_back under build/back/sim (or BACK_SIM_DIR), each checked against the recursion
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${BACK_SIM_DIR:-build/back/sim}
mkdir -p $out

for entries in 12 16 20; do
  iverilog -g2012 -gsupported-assertions -P ftb_back_tb.RF_ENTRIES=$entries \
    -o $out/back_$entries.vvp -s ftb_back_tb -c tb/unit/back/files.f 2>&1 | grep -v "sorry: constant selects" || true
done

run() {
  local name=$1 image=$2
  shift 2
  mkdir -p $out/$name
  (cd $out/$name && vvp -n ../$image "$@" > log.txt 2>&1)
  local overruns
  overruns=$(awk '/FIGURE overruns/ {print $3}' $out/$name/log.txt)
  local close
  close=$(awk '/FIGURE close_notices/ {print $3}' $out/$name/log.txt)
  if [[ $name == cut* && ${close:-0} -eq 0 ]]; then
    echo "FAIL $name: no notices closer than 8 cycles"
    status=1
  elif python3 tb/unit/back/check_back.py $out/$name/powers.txt $out/$name/words.txt "$overruns" > $out/$name/check.txt; then
    echo "PASS $name: $(grep -h 'FIGURE' $out/$name/log.txt | tr '\n' ' ')"
  else
    echo "FAIL $name"
    cat $out/$name/check.txt
    status=1
  fi
}

status=0
run p8 back_16.vvp +samples=192 +power_latency=8 +seed=2 +drain=17000
run p6 back_16.vvp +samples=192 +power_latency=6 +seed=3 +drain=17000
run gaps back_16.vvp +samples=192 +power_latency=7 +gaps=10 +seed=4 +drain=17000
run rf12 back_12.vvp +samples=192 +seed=5 +drain=17000
run rf20 back_20.vvp +samples=192 +seed=6 +drain=17000
run stretch back_16.vvp +samples=256 +ready_low=3000 +seed=7 +drain=17000
run cut8 back_16.vvp +samples=256 +power_latency=8 +cut=10 +ready=100 +seed=8 +drain=17000
run cut6 back_16.vvp +samples=256 +power_latency=6 +cut=10 +gaps=5 +ready=100 +seed=9 +drain=17000
exit $status
