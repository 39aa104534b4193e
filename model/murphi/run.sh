#!/bin/bash
# Checks the rehoming models, and that each protocol rule, once dropped, gives a counterexample
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/rehome/murphi}
threads=${MODEL_THREADS:-4}
limit=300
status=0

mkdir -p "$work"

# build NAME SOURCE SED-EXPRESSIONS...: a variant of a model, as C and as a verifier
build() {
  local name=$1 source=$2
  shift 2
  sed "$@" "$source" > "$work/$name.m" || return 1
  rumur --quiet --deadlock-detection stuck --threads "$threads" --pack-state off \
    --output "$work/$name.c" "$work/$name.m" || return 1
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || return 1
}

# check NAME SOURCE pass|fail SED-EXPRESSIONS...
check() {
  local name=$1 source=$2 expect=$3
  shift 3
  local start=$SECONDS
  if ! build "$name" "$source" "$@"; then
    echo "FAIL $name: could not be built"
    status=1
    return
  fi
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  local code=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states' "$work/$name.log" | tail -1)
  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: did not finish within $limit s"
    status=1
  elif [ "$expect" = pass ] && [ "$code" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    echo "PASS $name: no error in $states ($took s)"
  elif [ "$expect" = fail ] && [ "$code" -ne 0 ] && grep -q 'error trace' "$work/$name.log"; then
    echo "PASS $name: counterexample found as expected: $(grep -A2 'error trace for' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//') ($took s)"
  else
    echo "FAIL $name: exit $code, see $work/$name.log"
    status=1
  fi
}

messages=$here/rehome_messages.m
allocation=$here/rehome_allocation.m
no_liveness='/^liveness/,$d'

# Messages: safety and deadlock at full size, progress with one link drop
check messages "$messages" pass -e "$no_liveness"
check messages_progress "$messages" pass -e 's/^  TOGGLES: 2;.*/  TOGGLES: 1;/'
for rule in RULE_REQ_LOW RULE_WHOLE RULE_DELIVER_WHOLE RULE_GRANT_AFTER RULE_RESEND RULE_ROUTER_RESEND; do
  check "messages_without_$rule" "$messages" fail -e "$no_liveness" -e "s/^  $rule: true;/  $rule: false;/"
done

# Moves between nodes: safety and stuck states at full size, progress without the reset,
# and progress with a link that goes down for good
nodes=$here/node_moves.m
no_reset='s/^  RESETS: 1;/  RESETS: 0;/'
drop='s/^  DROPS: 0;/  DROPS: 1;/'
check node_moves "$nodes" pass -e "$no_liveness"
check node_moves_progress "$nodes" pass -e "$no_reset"
check node_moves_drop "$nodes" pass -e "$no_reset" -e "$drop"
check node_moves_drop_without_RULE_SPARE_COPY "$nodes" fail -e "$no_reset" -e "$drop" -e 's/^  RULE_SPARE_COPY: true;/  RULE_SPARE_COPY: false;/'
check node_moves_without_RULE_DONE "$nodes" fail -e "$no_liveness" -e 's/^  RULE_DONE: true;/  RULE_DONE: false;/' -e "$no_reset" -e 's/^  CLEARS: 1;/  CLEARS: 0;/' -e 's/^  LATE_COPY: true;/  LATE_COPY: false;/'
for rule in RULE_CANCEL RULE_REPLACE RULE_ANSWER_ROOM RULE_HOLD_ROOM RULE_COPY_FIRST RULE_COPY_USED RULE_REFUSE_OFF RULE_CLEAR_ENDS RULE_ANSWER_WINS; do
  check "node_moves_without_$rule" "$nodes" fail -e "$no_liveness" -e "s/^  $rule: true;/  $rule: false;/"
done

# Allocation pipeline in a destination slice
check allocation "$allocation" pass -e 's/^$//'
check allocation_one_stage "$allocation" pass -e 's/^  ALLOC_STAGES: 2;/  ALLOC_STAGES: 1;/'
check allocation_mark_late_4 "$allocation" pass -e 's/^  MARK_DELAY: 0;/  MARK_DELAY: 4;/'
check allocation_mark_late_5 "$allocation" fail -e 's/^  MARK_DELAY: 0;/  MARK_DELAY: 5;/'
for rule in RULE_REQ_LOW RULE_LOAD_KEEPS_TAKEN RULE_FREE_AFTER_READ; do
  check "allocation_without_$rule" "$allocation" fail -e "s/^  $rule: true;/  $rule: false;/"
done

exit $status
