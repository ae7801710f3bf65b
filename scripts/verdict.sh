#!/bin/bash
name=$1
log=$2
status=$3

grep -E '^(PASS|FAIL|NOTE) ' "$log"
if grep -q '^FAIL ' "$log"; then
  exit 1
fi

# a run that stops early, crashes or reports nothing is a failure
if [ "$status" -ne 0 ]; then
  tail -5 "$log"
  echo "FAIL $name: the run ended with status $status"
  exit 1
fi
if ! grep -q '^PASS ' "$log"; then
  echo "FAIL $name: no result reported"
  exit 1
fi
