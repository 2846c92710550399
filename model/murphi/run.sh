#!/usr/bin/env bash
# usage: run.sh [check|faults]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-8}
limit=300
mode=${1:-check}

for tool in rumur gcc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out"
status=0

# run one model with FAULT set to the named fault (none for the model as written)
# and compare its verdict with the expected one (pass or error)
run() {
  local model=$1 fault=$2 expect=$3 suffix=${4:-}
  shift 3
  [ $# -gt 0 ] && shift
  local name=$model number=0
  if [ "$fault" != none ]; then
    name=$model.$fault$suffix
    number=$(sed -n "s/^  $fault: \([0-9]*\);/\1/p" "$here/$model.m")
    if [ -z "$number" ]; then
      echo "FAIL $name: no fault $fault in $model.m"
      status=1
      return
    fi
  fi

  sed "s/^  FAULT: 0;/  FAULT: $number;/" "$here/$model.m" > "$out/$name.m"
  if ! rumur --threads "$threads" --colour off "$@" --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 ||
     ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "FAIL $name: does not build, see $out/$name.rumur.log and $out/$name.gcc.log"
    status=1
    return
  fi

  local start=$SECONDS
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1 < /dev/null
  local code=$? seconds=$((SECONDS - start))
  local states verdict
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
  if [ $code -eq 124 ]; then
    verdict=timeout
  elif grep -q "No error found" "$out/$name.log" && [ $code -eq 0 ]; then
    verdict=pass
  elif grep -q "error(s) found" "$out/$name.log"; then
    verdict=error
  else
    verdict=crash
  fi

  local what
  what=$(grep -m1 -E "failed|violated|deadlock" "$out/$name.log" | sed 's/^[[:space:]]*//')
  if [ "$verdict" = "$expect" ]; then
    echo "ok   $name: $verdict, ${states:-?} states, ${seconds} s ${what:+($what)}"
  else
    echo "FAIL $name: $verdict, expected $expect, ${states:-?} states, ${seconds} s ${what:+($what)}"
    status=1
  fi
}

case $mode in
  check)
    run dsv_messages none pass
    run dsv_slice_pipeline none pass
    ;;
  faults)
    for fault in L1_NO_RESET INTERLEAVE ONE_PLANE BEAT_ORDER COMMAND_LATE INVALIDATE_EARLY RESERVE_CREDIT; do
      run dsv_messages $fault error
    done
    # the same deadlock seen by the liveness property alone
    run dsv_messages RESERVE_CREDIT error .liveness --deadlock-detection off
    for fault in NO_RELOOKUP NO_JOIN_HOLD LOOKUP_FIRST EARLY_DONE ANY_VICTIM LATE_POP; do
      run dsv_slice_pipeline $fault error
    done
    run dsv_slice_pipeline LOOKUP_FIRST error .liveness --deadlock-detection off
    # either victim rule alone is enough: these two must still pass
    for fault in QUEUE_ONLY PENDING_ONLY; do
      run dsv_slice_pipeline $fault pass
    done
    ;;
  *)
    echo "usage: run.sh [check|faults]"
    exit 2
    ;;
esac
exit $status
