#!/usr/bin/env bash
# Simulation of a bench in four states

set -euo pipefail
simulator=${SIMULATOR:-poppy}
threads=${THREADS:-4}

usage() {
  echo "usage: simulate.sh --work DIR --top NAME [--no-specify] [--define NAME[=VALUE]] [--include DIR]" >&2
  echo "       [--plusarg TEXT] [--seed N] [--timeout SECONDS] [--activity FILE --activity-scope PATH --activity-start PS]" >&2
  echo "       FILE..." >&2
  exit 2
}

# options of the project's scripts, mapped to the simulator's own
work=""
top=""
seed=1
limit=3600
flags=()
plusargs=()
files=()
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --no-specify) flags+=(-nospecify); shift ;;
    --define) flags+=("-D$2"); shift 2 ;;
    --include) flags+=(-I "$2"); shift 2 ;;
    --plusarg) plusargs+=("+$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --activity) flags+=(--activity "$2"); shift 2 ;;
    --activity-scope) flags+=(--activity-scope "$2"); shift 2 ;;
    # pass the start in ps, the top bench's time precision, in which Poppy counts it
    --activity-start) flags+=(--activity-from "$2"); shift 2 ;;
    -*) usage ;;
    *) files+=("$1"); shift ;;
  esac
done
[ -n "$work" ] && [ -n "$top" ] && [ ${#files[@]} -gt 0 ] || usage

if ! command -v "$simulator" > /dev/null; then
  echo "simulate: $simulator is not installed" >&2
  exit 127
fi

mkdir -p "$work/cache"
echo "simulate: $($simulator --version) top $top seed $seed"

# timeout exits 124 when the run is cut off
exec timeout --kill-after=30 "$limit" "$simulator" sim "${files[@]}" --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" --cache "$work/cache" "${flags[@]}" "${plusargs[@]}"
