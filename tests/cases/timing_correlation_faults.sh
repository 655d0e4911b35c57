#!/bin/sh
# Timing correlation on a broken flow report

out=${CORRELATION_FAULTS_DIR:?}
mkdir -p "$out"
missed=0
for level in "$@"; do
  flow=${CORRELATION_FLOW:?}/$level/reports/final_setup_ends.rpt
  facts=${CORRELATION_SIGNOFF:?}/$level/timing/func/${CORRELATION_CORNER:?}/sta.tsv

  # Drop the sign-off's worst end, and read every other one 0.06 ns better
  worst=$(awk -F '\t' '$1 == "slack" && $2 == "max" && $3 == "setup" && (end == "" || $5 + 0 < least) \
    { least = $5 + 0; end = $6 } END { print end }' "$facts")
  mkdir -p "$out/$level/reports"
  awk -v worst="$worst" '$2 != worst { printf "%.4f %s %s\n", $1 + 0.06, $2, $3 }' "$flow" \
    > "$out/$level/reports/final_setup_ends.rpt"

  echo "case $level: $worst dropped, every other end 0.06 ns better"
  python3 scripts/timing_correlation.py --level "$level" --flow "$out/$level/reports/final_setup_ends.rpt" \
    --signoff "$facts" --out "$out/$level.rst" > "$out/$level.log" 2>&1
  status=$?
  if test $status -ne 0 && grep -F -q "FAIL  $level: $worst: missing" "$out/$level.log" \
      && grep -E -q "^FAIL  $level: .*difference \+[0-9.]+ ns" "$out/$level.log"; then
    echo "  PASS  $level: $(grep -E -m1 '^FAIL  .* ends over' "$out/$level.log")"
  else
    echo "  FAIL  $level: exit $status without the missing end and the differences, see $out/$level.log"
    missed=$((missed + 1))
  fi
done
if test $missed -ne 0; then
  echo "timing-correlation faults: $missed cases not caught"
  exit 1
fi
echo "timing-correlation faults: every case caught"
