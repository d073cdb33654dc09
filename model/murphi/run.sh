#!/usr/bin/env bash
set -u -o pipefail

mode=${1:-check}
case $mode in
  check|planted|all) ;;
  *) echo "usage: $0 [check|planted|all]  (check: the models pass, planted: every planted copy fails)" >&2; exit 2 ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/murphi
limit=300
threads=8

for tool in rumur cc timeout sed grep cmp; do
  if ! command -v $tool > /dev/null; then
    echo "run.sh: $tool not found (the verifier comes from the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$build"

failures=0

# build and run one model; expect is "pass" or an extended regular expression that the log must match
verify() {
  local name=$1 source=$2 expect=$3
  local log=$build/$name.log

  if ! rumur --quiet --threads $threads --deadlock-detection stuck --output "$build/$name.c" "$source"; then
    echo "$name: rumur failed"
    failures=$((failures + 1))
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "$name: compile failed"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout $limit "$build/$name" > "$log" 2>&1
  local rc=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | cut -d' ' -f1)

  # the verifier can exit 0 after errors when --max-errors is above one, so its log is read as well
  local verdict
  if [ $rc -eq 124 ]; then
    verdict="FAIL time-out after $limit s"
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$log"; then
      verdict="pass"
    else
      verdict="FAIL $(grep -m1 -E 'failed|violated|deadlock|not hit' "$log" | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ $rc -ne 0 ] && grep -q 'error(s) found' "$log" && grep -qE "$expect" "$log"; then
      verdict="caught: $(grep -m1 -oE "$expect" "$log")"
    else
      verdict="FAIL not caught (rc $rc)"
    fi
  fi
  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  printf '%-20s %10s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
}

# copy of a model with one substitution; its cover statements go, because an unreached cover stops
# the verifier before the liveness proof
variant() {
  local name=$1 source=$2 script=$3 expect=$4
  sed -e '/^ *cover "/d' "$source" > "$build/$name.base.m"
  sed -e '/^ *cover "/d' -e "$script" "$source" > "$build/$name.m"
  if cmp -s "$build/$name.base.m" "$build/$name.m"; then
    echo "$name: substitution did not apply"
    failures=$((failures + 1))
    return
  fi
  verify "$name" "$build/$name.m" "$expect"
}

if [ "$mode" != planted ]; then
  verify message "$here/message.m" pass
  verify cycle "$here/cycle.m" pass
fi

if [ "$mode" != check ]; then
  # deliberate faults
  variant planted-lookahead "$here/cycle.m" \
    '/^function in_lookahead/,/^end;/s/for i: 0..LOOKAHEAD-1 do/for i: 0..LOOKAHEAD-2 do/' \
    'window port owns no column in flight or awaiting output|layer read of a column that the window port owns'
  variant planted-output "$here/message.m" \
    '/^function first_touch_waits/,/^end;/s/return .*;/return in_flight[c];/' \
    "next sector writes a column before the output has read it|output reads a later sector's write"

  # the specification's wording where the models take a corrected rule
  variant literal-bank "$here/cycle.m" \
    '/^function r0_holds_bank/,/^end;/s/return .*;/return active;/' \
    'liveness property "R0 or the output port makes progress" violated'
  variant literal-close "$here/cycle.m" \
    's/^  if closes_window | final_write then/  if closes_window then/' \
    'extrinsic of a column that another sector owns|refresh of a column that another sector owns'
  variant literal-tag "$here/message.m" \
    '/^function extrinsic_tag/,/^end;/s/return .*;/return sector;/' \
    "extrinsic beat carries another sector's tag"
  variant literal-slots "$here/message.m" \
    '/^function slot_free/,/^end;/s/return .*;/return c < COLUMNS - OVERLAP | !window_open;/' \
    'first-pass writer and window port on one prior slot|prior slot that another sector has taken'
fi

if [ $failures -ne 0 ]; then
  echo "murphi: $failures failed"
  exit 1
fi
echo "murphi: $mode runs as expected"
