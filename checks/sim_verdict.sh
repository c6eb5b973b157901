#!/bin/sh
# usage: sim_verdict.sh RUN LOG MISSES
run=$1
log=$2
misses=$3

if [ ! -r "$misses" ]; then
  echo "FAIL $run: no list of misses $misses"
  exit 1
fi
entry=$(awk -v run="$run" '$1 == run' "$misses")
case_id=$(printf '%s\n' "$entry" | awk '{print $2}')
pattern=$(printf '%s\n' "$entry" | sed -E 's/^[^ ]+ +[^ ]+ +//')

last=""
reason=""
if [ -r "$log" ]; then
  last=$(tail -n 1 "$log")
  reason=$(grep -m1 '^BENCH FAIL ' "$log" | sed 's/^BENCH FAIL //')
fi
if [ -z "$reason" ] && [ "$last" != "BENCH PASS" ]; then
  reason="no verdict in $log: $(grep -m1 -i 'error' "$log" 2>/dev/null)"
fi

if [ -z "$entry" ]; then
  if [ "$last" = "BENCH PASS" ]; then
    echo "PASS $run"
    exit 0
  fi
  echo "FAIL $run: $reason"
  exit 1
fi

# A listed run must fail, with the listed reason and not on the bench's own
# set-up.
if [ "$last" = "BENCH PASS" ]; then
  echo "FIXED $run ($case_id): passes, so take it off $misses"
  exit 1
fi
case "$reason" in
  "bench:"*|"no verdict"*)
    echo "FAIL $run ($case_id): $reason"
    exit 1
    ;;
esac
if printf '%s\n' "$reason" | grep -E -q -- "$pattern"; then
  echo "MISS $run ($case_id): $reason"
  exit 0
fi
echo "FAIL $run ($case_id): $reason, not the listed miss"
exit 1
