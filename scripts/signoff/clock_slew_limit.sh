#!/bin/sh
# Clock-path slew limits in the constraints

if test $# -eq 0; then
  echo "FAIL  clock-path slew: no constraint files given"
  exit 1
fi
echo "clock-path slew: reading $*"
found=$(grep -n -E 'set_max_transition.*-clock_path' "$@")
status=$?
if test $status -gt 1; then
  echo "FAIL  clock-path slew: cannot read the constraints"
  exit 1
fi
if test -n "$found"; then
  echo "$found"
  echo "FAIL  clock-path slew: the constraints limit clock-path slew, which no own script measures yet"
  exit 1
fi
echo "PASS  clock-path slew: no constraint limits clock-path slew ($# files), so no clock-pin slew is measured"
