#!/usr/bin/env bash
# =============================================================================
# run_models.sh
# Check the Murphi protocol and pipeline models
# =============================================================================
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_BUILD:-$model_dir/../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
failures=0

mkdir -p "$work_dir" || exit 1
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found (apt-get install rumur)"
    exit 1
  fi
done

# Build and run one model. Prints the verifier's result and its state count.
check() {
  local name=$1 source=$2
  local log=$work_dir/$name.log
  rumur --threads "$threads" --output "$work_dir/$name.c" "$source" >"$log" 2>&1 || return 2
  cc -std=c11 -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread >>"$log" 2>&1 || return 2
  local start=$SECONDS
  timeout "$limit" "$work_dir/$name" >>"$log" 2>&1
  local status=$?
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | xargs)
  echo "  $name: exit $status, $((SECONDS - start)) s, ${states:-no state count}"
  [ "$status" -eq 124 ] && return 3
  return "$status"
}

# Passing runs
for model in tsb_protocol tsb_pipeline; do
  check "$model" "$model_dir/$model.m"
  status=$?
  if [ "$status" -eq 0 ] && grep -q "No error found" "$work_dir/$model.log"; then
    echo "PASS $model"
  else
    echo "FAIL $model (see $work_dir/$model.log)"
    failures=$((failures + 1))
  fi
done

# Known faults
# Each switch puts back one fault that the models found or that the
# specification rules out, and the run must stop on the named check.
faults=(
  "tsb_protocol SENDER_KEEPS_CREDITS  credits conserved"
  "tsb_protocol SENDER_KEEPS_REQUESTS return for an invalid descriptor"
  "tsb_protocol REPLAY_READS_TABLE    return for an invalid descriptor"
  "tsb_protocol REPLAY_READS_CURRENT  return with a wrong generation bit"
  "tsb_protocol ZERO_MASK_RETURNS     return after its barrier completed"
  "tsb_protocol STRICT_WRITE_ORDER    earlier return overwrote a later one"
  "tsb_protocol ENTRIES=1             staging queue overflow"
  "tsb_pipeline TAIL_WITHOUT_BYPASS   two residues share one staging entry"
  "tsb_pipeline TAIL_ADDS_REPLAY_FLAG staging write onto a waiting residue"
  "tsb_pipeline URGENT_IGNORED        not granted within 16 cycles"
)
for fault in "${faults[@]}"; do
  read -r model switch expected <<<"$fault"
  variant=$work_dir/${model}_${switch%%=*}.m
  if [[ $switch == *=* ]]; then
    sed "s/^\(  ${switch%%=*} *: \)[0-9]*;/\1${switch#*=};/" "$model_dir/$model.m" >"$variant"
  else
    sed "s/^\(  $switch *: \)false;/\1true;/" "$model_dir/$model.m" >"$variant"
  fi
  if cmp -s "$variant" "$model_dir/$model.m"; then
    echo "FAIL $model $switch: switch not found"
    failures=$((failures + 1))
    continue
  fi
  check "${model}_${switch%%=*}" "$variant"
  status=$?
  if [ "$status" -eq 1 ] && grep -q "$expected" "$work_dir/${model}_${switch%%=*}.log"; then
    echo "PASS $model $switch caught: $expected"
  else
    echo "FAIL $model $switch not caught as '$expected'"
    failures=$((failures + 1))
  fi
done

echo "model: $failures failed"
[ "$failures" -eq 0 ]
