#!/bin/bash
name=$1
top=$2
shift 2
out=build/checks/$name
mkdir -p "$out"

if ! iverilog -g2012 -gsupported-assertions -s "$top" -o "$out/bench.vvp" "$@" > "$out/build.log" 2>&1; then
  grep -v -e 'constant selects' -e 'sorry: ifnone' "$out/build.log" | tail -20
  echo "FAIL $name: the bench does not build"
  exit 1
fi

timeout "${BENCH_SECONDS:-900}" vvp -n "$out/bench.vvp" $BENCH_ARGS > "$out/run.log" 2>&1
scripts/verdict.sh "$name" "$out/run.log" $?
