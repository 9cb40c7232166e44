#!/usr/bin/env bash
# Simulation of a bench in four states

set -euo pipefail
simulator=${SIMULATOR:-poppy}
threads=${THREADS:-4}

usage() {
  echo "usage: simulate.sh --work DIR --top NAME [--no-specify] [--define NAME[=VALUE]] [--include DIR]" >&2
  echo "       [--plusarg TEXT] [--seed N] [--timeout SECONDS]" >&2
  echo "       [--activity FILE --activity-scope PATH --activity-start PS [--activity-end PS]]" >&2
  echo "       FILE..." >&2
  exit 2
}

# options of the project's scripts, mapped to the simulator's own
work=""
top=""
seed=1
limit=3600
activity_end=""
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
    --activity-end) activity_end=$2; shift 2 ;;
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
run=(timeout --kill-after=30 "$limit" "$simulator" sim "${files[@]}" --top "$top" --seed "$seed"
  --threads "$threads" --build-threads "$threads" --cache "$work/cache" "${flags[@]}" "${plusargs[@]}")
if [ -z "$activity_end" ]; then
  exec "${run[@]}"
fi

# Poppy's -timeout stops the run after the events of that time (in ps, as
# the start), with status 1 and no bench summary, and writes the activity up
# to there. Its status file tells that stop from an error or an earlier end.
status_file=$work/activity_end.status
rm -f "$status_file"
code=0
"${run[@]}" -timeout "$activity_end" --status "$status_file" --status-ended || code=$?
ended=$(tr '\n' ' ' < "$status_file" 2> /dev/null || true)
if [ "$ended" = "stopped 0 timeout $activity_end " ]; then
  echo "simulate: stopped at the activity end, $activity_end ps"
  exit 0
fi
echo "simulate: the run did not stop at the activity end $activity_end ps with no error (status $code, ${ended:-no status})" >&2
exit $(( code == 0 ? 1 : code ))
