#!/usr/bin/env bash
# ============================================================================
# run_models.sh  Build and check the protocol models
# ============================================================================

set -u -o pipefail

model_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
repo_dir=$(cd "$model_dir/../.." && pwd)
build_dir=${MODEL_BUILD_DIR:-$repo_dir/build/model}
threads=2
time_limit=300
cc=${CC:-cc}

fail() {
  echo "run_models: $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

command -v rumur > /dev/null || fail "rumur not found (Debian package rumur)"
command -v "$cc" > /dev/null || fail "C compiler '$cc' not found"
command -v timeout > /dev/null || fail "timeout not found"
mkdir -p "$build_dir" || fail "cannot create $build_dir"
echo "rumur: $(rumur --version 2>&1 | head -n 1)"
echo "compiler: $("$cc" --version 2>&1 | head -n 1)"

# Checks named on the command line run alone, all of them otherwise.
selected=("$@")
passed=0
summary=()

# ----------------------------------------------------------------------------
# One check
# ----------------------------------------------------------------------------

# check NAME SOURCE EXPECTED [SED_EDIT ...]
# EXPECTED is "pass", or the error line that the verifier must report. Each
# edit must change the copied model, so a stale pattern cannot turn a fault
# run into a copy of the real model.
check() {
  local name=$1 source=$2 expected=$3
  shift 3
  local dir=$build_dir/$name
  local edit

  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    return 0
  fi

  rm -rf "$dir"
  mkdir -p "$dir" || fail "$name: cannot create $dir"
  cp "$model_dir/$source" "$dir/model.m" || fail "$name: cannot copy $source"
  for edit in "$@"; do
    cp "$dir/model.m" "$dir/before.m"
    sed -i -e "$edit" "$dir/model.m" || fail "$name: bad edit '$edit'"
    cmp -s "$dir/model.m" "$dir/before.m" && fail "$name: edit '$edit' changed nothing"
  done
  rm -f "$dir/before.m"

  rumur --threads "$threads" --output "$dir/verifier.c" "$dir/model.m" \
    > "$dir/generate.log" 2>&1 || fail "$name: rumur failed, see $dir/generate.log"
  "$cc" -O2 -mcx16 -o "$dir/verifier" "$dir/verifier.c" -lpthread \
    > "$dir/compile.log" 2>&1 || fail "$name: compile failed, see $dir/compile.log"

  local start end status seconds
  start=$(date +%s.%N)
  timeout "$time_limit" "$dir/verifier" > "$dir/check.log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(awk -v s="$start" -v e="$end" 'BEGIN { printf "%.1f", e - s }')
  [ "$status" -eq 124 ] && fail "$name: ran past $time_limit s, see $dir/check.log"

  # verifier output
  local space states rules verdict errors message=""
  space=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$dir/check.log" | tail -n 1)
  [ -n "$space" ] || fail "$name: no state count in $dir/check.log (exit $status)"
  states=$(echo "$space" | awk '{ print $1 }')
  rules=$(echo "$space" | awk '{ print $3 }')
  if grep -qE '^[[:space:]]+No error found\.$' "$dir/check.log"; then
    verdict=pass
  else
    errors=$(grep -E '^[[:space:]]+[0-9]+ error\(s\) found\.$' "$dir/check.log" | awk '{ print $1 }')
    [ -n "$errors" ] || fail "$name: no status in $dir/check.log (exit $status)"
    verdict=fail
    message=$(awk '/error trace for the error:/ { getline; getline; print; exit }' "$dir/check.log" \
      | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: /assertion "/' -e '/^assertion "/s/$/" failed/')
  fi

  if [ "$expected" = pass ]; then
    [ "$verdict" = pass ] && [ "$status" -eq 0 ] \
      || fail "$name: expected no error, got exit $status, see $dir/check.log"
    grep -q 'not hit' "$dir/check.log" && fail "$name: a cover was not hit, see $dir/check.log"
  else
    [ "$verdict" = fail ] && [ "$status" -eq 1 ] \
      || fail "$name: expected '$expected', got exit $status and no error, see $dir/check.log"
    [ "$errors" = 1 ] || fail "$name: $errors errors reported, expected one"
    case "$message" in
      *"$expected"*) ;;
      *) fail "$name: expected '$expected', got '$message'" ;;
    esac
  fi

  local outcome=${message:-no error}
  passed=$((passed + 1))
  summary+=("$(printf '%-34s %10s %12s %8s s  %s' "$name" "$states" "$rules" "$seconds" "$outcome")")
  echo "$name: ${outcome}, as expected, $states states, $seconds s"
}

# ----------------------------------------------------------------------------
# Flow-control model
# ----------------------------------------------------------------------------

# Each fault run changes one rule of the model and must end on the named
# error, which shows that the check can fail.

check flow_control flow_control.m pass

check flow_control_depth_4 flow_control.m 'assertion "queue overflow" failed' \
  's/^  QUEUE_DEPTH    : 6;$/  QUEUE_DEPTH    : 4;/'

check flow_control_level_2 flow_control.m 'invariant "one lost cycle per queue never stalls" failed' \
  's/^  NFULL_LEVEL    : 3;$/  NFULL_LEVEL    : 2;/'

check flow_control_level_before_edge flow_control.m 'invariant "queue occupancy within nearly-full level plus two" failed' \
  's/^    next_nfull\[r\] := next_count >= NFULL_LEVEL;$/    next_nfull[r] := queue[r].count >= NFULL_LEVEL;/'

check flow_control_pop_lost_on_push flow_control.m 'invariant "queue holds one entry more than its lost cycles" failed' \
  's/^    if bit_set(grant, r) then$/    if bit_set(grant, r) \& !port[r].valid then/'

check flow_control_port_keeps_refused flow_control.m 'invariant "marked request held exactly once" failed' \
  '/^      clear_request(port\[r\]);$/d'

check flow_control_push_overtakes flow_control.m 'assertion "request delivered out of order or twice" failed' \
  's/^      queue\[r\]\.marked\[count\] := port\[r\]\.marked;$/      if count > 0 then queue[r].marked[count] := queue[r].marked[0]; endif; queue[r].marked[0] := port[r].marked;/'

check flow_control_no_group_stall flow_control.m 'invariant "group accepted together" failed' \
  's/^  stall\[1\] := nfull\[0\] | nfull\[1\];$/  stall[1] := nfull[1];/'

# The first plan's queue of four with nearly-full at two, taken from the
# occupancy after the edge, peaks at four entries. The single-loss check and
# the drain check are left out, as the first fails by design and the second
# adds nothing to the bound.
check flow_control_first_plan flow_control.m pass \
  's/^  QUEUE_DEPTH    : 6;$/  QUEUE_DEPTH    : 4;/' \
  's/^  NFULL_LEVEL    : 3;$/  NFULL_LEVEL    : 2;/' \
  '/^invariant "one lost cycle per queue never stalls"$/,/^$/d' \
  '/^liveness "queues drain"$/,$d'

# ----------------------------------------------------------------------------
# Arbitration model
# ----------------------------------------------------------------------------

check arbitration arbitration.m pass

# The old rule needs only two requestors to starve one, and its saturating
# count makes the three-requestor space too large to search.
check arbitration_old_rule arbitration.m 'invariant "head waits at most requestors minus one cycles plus shuffle reads" failed' \
  's/^  OLD_WAIT_RULE  : false;$/  OLD_WAIT_RULE  : true;/' \
  's/^  NUM_REQUESTORS : 3;$/  NUM_REQUESTORS : 2;/' \
  's/^  ALL_MASK       : 7;$/  ALL_MASK       : 3;/' \
  's/^  ALL_REGISTERS  : 26;$/  ALL_REGISTERS  : 8;/'

check arbitration_count_on_shuffle arbitration.m 'invariant "wait count never passes requestors minus one" failed' \
  's/^      elsif OLD_WAIT_RULE \& queue\[r\]\.wait < WAIT_MAX then$/      elsif queue[r].wait < WAIT_MAX then/'

check arbitration_write_through arbitration.m 'assertion "read returned a wrong value of X" failed' \
  's/^    read_data := array_x;$/    read_data := writer_port.valid ? writer_port.data : array_x;/'

check arbitration_push_lost_on_pop arbitration.m 'invariant "marked request held exactly once" failed' \
  's/^    if bit_set(push, r) then$/    if bit_set(push, r) \& !granted[r] then/'

check arbitration_push_overtakes arbitration.m 'assertion "request delivered out of order or twice" failed' \
  's/^      queue\[r\]\.marked\[count\] := mark = r;$/      if count > 0 then queue[r].marked[count] := queue[r].marked[0]; endif; queue[r].marked[0] := mark = r;/'

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

[ "$passed" -gt 0 ] || fail "no check matched: ${selected[*]}"

echo
printf '%-34s %10s %12s %10s  %s\n' check states rules time outcome
printf '%s\n' "${summary[@]}"
echo "$passed passed, 0 failed"
