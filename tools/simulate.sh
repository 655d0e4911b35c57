#!/bin/bash
# Simulator command line

set -u
top=""
timeout_s=1800
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    # A netlist run keeps the kit models' paths for the delays of its SDF. Their checks
    # stay off, because neither check has timing of its own.
    --sdf) options+=(-notimingchecks -sdf "max:$2"); shift 2 ;;
    --include) options+=(-I "$2"); shift 2 ;;
    --define) options+=(-D "$2"); shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    --) shift; break ;;
    -*) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ -z "$top" ] || [ $# -eq 0 ]; then
  echo "usage: simulate.sh --top NAME [--sdf SCOPE=FILE] [--include DIR] [--define NAME] [--timeout S] [--] FILE..." >&2
  exit 2
fi

# Run in four states on 4 threads
poppy --version
timeout "$timeout_s" poppy sim --threads 4 "${options[@]}" --top "$top" "$@"
status=$?
if [ $status -eq 124 ]; then
  echo "simulate.sh: timed out after $timeout_s s"
fi
exit $status
