#!/bin/sh
# Verdict of a check run from its log: usage verdict.sh NAME LOG STATUS
# Prints the log's PASS and FAIL lines. Fails on a non-zero status, on any
# FAIL line, and on a log without a PASS line.
name=$1
log=$2
status=$3

if [ ! -s "$log" ]; then
  echo "FAIL: $name: no log $log"
  exit 1
fi
grep -E "^(PASS|FAIL):" "$log"
if [ "$status" -ne 0 ] && ! grep -q "^FAIL:" "$log"; then
  tail -n 5 "$log"
  echo "FAIL: $name: the run stopped with status $status"
  exit 1
fi
if grep -q "^FAIL:" "$log" || [ "$status" -ne 0 ]; then
  exit 1
fi
if ! grep -q "^PASS:" "$log"; then
  echo "FAIL: $name: the log holds no result"
  exit 1
fi
