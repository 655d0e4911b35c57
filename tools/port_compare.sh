#!/bin/bash
# Port comparison of two RTL trees in Poppy

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
reference=26c9ad8
against=""
candidate_copy=""
free_reads=()
patch_file=""
only=""
out=""
timeout_s=600
threads=2

usage() {
  echo "usage: port_compare.sh [--ref COMMIT] [--against COMMIT | --candidate DIR] [--patch FILE]" >&2
  echo "                       [--free-read UNIT:ADDRESS] [--only RUN,...] [--timeout S] [--threads N] --out DIR" >&2
  echo "Without --against or --candidate the candidate is the checkout's own rtl/ and design.json." >&2
  echo "--candidate takes a patched copy with its own rtl/, tb/ and design.json, whose paths start" >&2
  echo "from the checkout; each tree then runs its own bench, the reference the one of its commit." >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --ref) reference=$2; shift 2 ;;
    --against) against=$2; shift 2 ;;
    --candidate) candidate_copy=$(realpath -s "$2"); shift 2 ;;
    --free-read) free_reads+=(--free-read "$2"); shift 2 ;;
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --only) only=$2; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$out" ] || usage
mkdir -p "$out"
out=$(realpath "$out")
cd "$root"

# Kit models: primitives and SRAM cores ahead of the cells and SRAM wrappers
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "port compare: FAIL, no kit model $model"; exit 1; }
done

poppy --version || { echo "port compare: FAIL, the simulator does not start"; exit 1; }

# Export both trees
rm -rf "$out/reference" "$out/candidate"
mkdir -p "$out/reference/tree" "$out/candidate/tree"
reference_id=$(git rev-parse --short "$reference^{commit}") || { echo "port compare: FAIL, no commit $reference"; exit 1; }
echo "port compare: reference $reference_id into $out/reference/tree"
if [ -n "$candidate_copy" ]; then
  git archive "$reference_id" rtl tb design.json | tar -x -C "$out/reference/tree" || exit 1
else
  git archive "$reference_id" rtl design.json | tar -x -C "$out/reference/tree" || exit 1
fi
if [ -n "$candidate_copy" ]; then
  [ -f "$candidate_copy/design.json" ] || { echo "port compare: FAIL, no design.json in $candidate_copy"; exit 1; }
  copy_prefix=$(realpath -s --relative-to="$root" "$candidate_copy")
  candidate_name="the copy in $copy_prefix"
  cp -r "$candidate_copy/rtl" "$candidate_copy/tb" "$out/candidate/tree/" || exit 1
  sed "s|\"$copy_prefix/|\"|g" "$candidate_copy/design.json" > "$out/candidate/tree/design.json" || exit 1
  if grep -qF "\"$copy_prefix/" "$out/candidate/tree/design.json"; then
    echo "port compare: FAIL, the copy's design.json keeps paths under $copy_prefix"; exit 1
  fi
elif [ -n "$against" ]; then
  against_id=$(git rev-parse --short "$against^{commit}") || { echo "port compare: FAIL, no commit $against"; exit 1; }
  candidate_name="commit $against_id"
  git archive "$against_id" rtl design.json | tar -x -C "$out/candidate/tree" || exit 1
else
  candidate_name="the working tree"
  cp -r rtl design.json "$out/candidate/tree/" || exit 1
  git diff HEAD -- rtl design.json > "$out/candidate/worktree.diff"
  git status --short -- rtl design.json | sed 's/^/  /'
fi
echo "port compare: candidate $candidate_name into $out/candidate/tree"
if [ -n "$patch_file" ]; then
  echo "port compare: patch $patch_file on the candidate"
  patch -p1 -s -d "$out/candidate/tree" < "$patch_file" || { echo "port compare: FAIL, the patch does not apply"; exit 1; }
  candidate_name="$candidate_name with $(basename "$patch_file")"
fi

# Write each tree's file list: models, its own RTL, then the locked bench or, for a patched
# copy, each tree's own bench, and the port records
for tree in reference candidate; do
  {
    printf '%s\n' "${models[@]}"
    python3 scripts/port_compare.py sources "$out/$tree/tree/design.json" || exit 1
    if [ -n "$candidate_copy" ]; then
      python3 scripts/port_compare.py bench "$out/$tree/tree/design.json" || exit 1
    else
      python3 scripts/port_compare.py bench design.json | sed "s|^|$root/|" || exit 1
    fi
    echo "$root/tests/port_compare/port_trace.sv"
  } > "$out/$tree/sources.f" || { echo "port compare: FAIL, no file list for the $tree"; exit 1; }
done

# Compare the port lists of the top and the partition
echo "port compare: port lists"
python3 scripts/port_compare.py ports --reference "$out/reference/tree" --candidate "$out/candidate/tree" \
  > "$out/ports.log" 2>&1
ports_status=$?
cat "$out/ports.log"

# Take the sign-off bench's runs, or those that --only names. A run that Verilator starts from
# random register values starts from the same random values here, drawn from its Verilator seed,
# and runs a second time from unknown values in four states, named NAME-x. A patched copy's
# runs are compared where the reference has the same run, and the others are listed.
runs_design=design.json
[ -n "$candidate_copy" ] && runs_design="$out/candidate/tree/design.json"
python3 scripts/port_compare.py runs "$runs_design" > "$out/runs.list" || exit 1
python3 scripts/port_compare.py runs "$out/reference/tree/design.json" > "$out/reference/runs.list" || exit 1
: > "$out/unmatched.txt"
if [ -n "$candidate_copy" ] && [ -z "$only" ]; then
  while IFS= read -r line; do
    grep -qxF "$line" "$out/reference/runs.list" \
      || printf 'new\t%s\n' "$line" >> "$out/unmatched.txt"
  done < "$out/runs.list"
  while IFS= read -r line; do
    grep -qxF "$line" "$out/runs.list" || printf 'dropped\t%s\n' "$line" >> "$out/unmatched.txt"
  done < "$out/reference/runs.list"
  grep -vxF -f <(cut -f2- "$out/unmatched.txt") "$out/runs.list" > "$out/runs.both" || true
  mv "$out/runs.both" "$out/runs.list"
fi
: > "$out/runs.txt"
while IFS=$'\t' read -r run seed plusargs; do
  if [[ " $plusargs " == *" +verilator+rand+reset+2 "* ]]; then
    random_seed=$(grep -oE '\+verilator\+seed\+[0-9]+' <<< "$plusargs" | grep -oE '[0-9]+$' || echo "$seed")
    printf '%s\t%s\t%s\t%s\n' "$run" "$seed" "$random_seed" "$plusargs" >> "$out/runs.txt"
    printf '%s\t%s\t%s\t%s\n' "$run-x" "$seed" x "$plusargs" >> "$out/runs.txt"
  else
    printf '%s\t%s\t%s\t%s\n' "$run" "$seed" x "$plusargs" >> "$out/runs.txt"
  fi
done < "$out/runs.list"
if [ -n "$only" ]; then
  for name in ${only//,/ }; do
    grep -q "^$name	" "$out/runs.txt" || { echo "port compare: FAIL, no run named $name"; exit 1; }
  done
fi

# Run one tree on one run and leave its status: $1 tree, $2 run, $3 seed, $4 start, then plusargs
simulate() {
  local tree=$1 run=$2 seed=$3 start_state=$4 folder="$out/$1/$2" start status options=()
  shift 4
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ "$start_state" != x ]; then
    options=(--two-state="random:$start_state" --two-state-module rxa_top)
  fi
  start=$(date +%s%N)
  timeout "$timeout_s" poppy sim --threads "$threads" -f "$out/$tree/sources.f" --top rxa_tb --seed "$seed" \
    "${options[@]}" "$@" "+port_trace_dir=$folder" > "$folder/sim.log" 2>&1
  status=$?
  echo "$status $(( ($(date +%s%N) - start) / 1000000 ))" > "$folder/status"
}

# Verdict of one simulation, and its time
verdict() {
  local folder=$1 status milliseconds seconds
  read -r status milliseconds < "$folder/status"
  seconds=$(printf '%d.%d s' $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
  if [ "$status" -eq 124 ]; then
    echo "timed out after $timeout_s s"
  elif [ "$status" -ne 0 ]; then
    echo "simulator exit $status with $(grep -cE 'ERROR|error:' "$folder/sim.log") error lines," \
      "$(grep -m1 -E '^BENCH ' "$folder/sim.log" || echo 'no bench verdict'), $seconds"
  elif [ "$(tail -n 1 "$folder/sim.log")" != "BENCH PASS" ]; then
    echo "no BENCH PASS at the end, $seconds"
  else
    echo "BENCH PASS, $seconds"
  fi
}

summary="$out/summary.txt"
printf 'reference %s, candidate %s\n' "$reference_id" "$candidate_name" > "$summary"
failed=0
if [ $ports_status -eq 0 ]; then
  echo "port lists    PASS" >> "$summary"
else
  echo "port lists    FAIL" >> "$summary"
  failed=1
fi
while IFS=$'\t' read -r run seed start_state plusargs; do
  if [ -n "$only" ] && [[ ",$only," != *",$run,"* ]]; then
    continue
  fi
  if [ "$start_state" = x ]; then
    echo "port compare: $run ($plusargs), from unknown values"
  else
    echo "port compare: $run ($plusargs), from random values of seed $start_state"
  fi

  # Run both trees side by side
  simulate reference "$run" "$seed" "$start_state" $plusargs &
  simulate candidate "$run" "$seed" "$start_state" $plusargs &
  wait

  run_failed=0
  results=()
  for tree in reference candidate; do
    result=$(verdict "$out/$tree/$run")
    results+=("$result")
    echo "  $tree: $result"
    if [[ "$result" != BENCH\ PASS* ]]; then
      run_failed=1
      grep -E 'ERROR|error:' "$out/$tree/$run/sim.log" | sed -E 's/^ *[0-9.]+ us //' | sort | uniq -c | sort -rn \
        | head -3 | sed 's/^/    /'
    fi
  done

  python3 scripts/port_compare.py compare --reference "$out/reference/$run" --candidate "$out/candidate/$run" \
    "${free_reads[@]}" > "$out/$run.compare.log" 2>&1
  compare_status=$?
  sed 's/^/  /' "$out/$run.compare.log"
  [ $compare_status -eq 0 ] || run_failed=1

  cycles=-
  if [ -s "$out/reference/$run/rxa_tb.dut.trace" ]; then
    cycles="$(( $(wc -l < "$out/reference/$run/rxa_tb.dut.trace") - 1 )) cycles"
  fi
  if [ $run_failed -eq 0 ]; then
    verdict_word=PASS
  else
    verdict_word=FAIL
    failed=1
  fi
  echo "port compare: $run $verdict_word"
  printf '%-13s %s  %-13s reference %s; candidate %s\n' "$run" "$verdict_word" "$cycles" "${results[0]}" \
    "${results[1]}" >> "$summary"
done < "$out/runs.txt"

# A run of one tree alone has nothing to be compared with: a new run of the copy is listed, and
# a run of the reference that the copy lacks fails
while IFS=$'\t' read -r kind run seed plusargs; do
  if [ "$kind" = new ]; then
    echo "port compare: $run ($plusargs) is new in the candidate, with no run of the reference to compare"
    printf '%-13s NEW   not compared, the reference has no such run (%s)\n' "$run" "$plusargs" >> "$summary"
  else
    echo "port compare: $run ($plusargs) of the reference is missing from the candidate"
    printf '%-13s FAIL  the candidate has no such run (%s)\n' "$run" "$plusargs" >> "$summary"
    failed=1
  fi
done < "$out/unmatched.txt"

echo "port compare: summary in $summary"
cat "$summary"
if [ $failed -eq 0 ]; then
  echo "PORT COMPARE PASS"
else
  echo "PORT COMPARE FAIL"
fi
exit $failed
