#!/usr/bin/env bash
# ==========================================================================
# run.sh: build and run the Murphi models with rumur
# ==========================================================================
#
# Usage: model/murphi/run.sh [config ...]   (default: every config)
#
# Each config is a model with some design options turned off. The design
# as adopted must pass, and each config without a fix must fail with a
# message matching the expected pattern, so that every check is seen to fire.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
time_limit=300
threads=4

# name | model | options turned off | expected result
configs=(
  "messages|rsj_messages.m||pass"
  "messages_plan|rsj_messages.m|FENCE_DRAIN_FIX PENDING_COUNT_FIX WALKER_ISSUE_FIX|walker takes a tag that is no longer outstanding"
  "messages_no_fence_drain|rsj_messages.m|FENCE_DRAIN_FIX|walker takes a tag that is no longer outstanding"
  "messages_no_pending_count|rsj_messages.m|PENDING_COUNT_FIX WALKER_ISSUE_FIX|deadlock|reads finish once a plane stays in service"
  "messages_walker_holds|rsj_messages.m|WALKER_ISSUE_FIX|deadlock|reads finish once a plane stays in service"
  "pipeline|rsj_pipeline.m||pass"
  "pipeline_plan|rsj_pipeline.m|FENCE_DRAIN_FIX PENDING_COUNT_FIX WALKER_ISSUE_FIX|walker takes a tag that is no longer outstanding"
  "pipeline_no_fence_drain|rsj_pipeline.m|FENCE_DRAIN_FIX|walker takes a tag that is no longer outstanding"
  "pipeline_no_pending_count|rsj_pipeline.m|PENDING_COUNT_FIX WALKER_ISSUE_FIX|deadlock|reads finish once a plane stays in service"
)

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 2
  fi
done

selected=("$@")
failures=0
passed=0
summary="$out/summary.txt"
mkdir -p "$out"
: > "$summary"

for config in "${configs[@]}"; do
  IFS='|' read -r name model disabled expected <<< "$config"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi

  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"

  # model variant
  cp "$here/$model" "$dir/model.m"
  for option in $disabled; do
    if ! grep -q "^  $option *: true;" "$dir/model.m"; then
      echo "$name: option $option not found in $model" | tee -a "$summary"
      failures=$((failures + 1))
      continue 2
    fi
    sed -i "s/^  $option\( *\): true;/  $option\1: false;/" "$dir/model.m"
  done

  # generate and compile
  if ! rumur --threads "$threads" --deadlock-detection stuck \
         --output "$dir/verifier.c" "$dir/model.m" > "$dir/rumur.log" 2>&1; then
    echo "$name: rumur failed, see $dir/rumur.log" | tee -a "$summary"
    failures=$((failures + 1))
    continue
  fi
  if ! cc -O2 -mcx16 -o "$dir/verifier" "$dir/verifier.c" -lpthread > "$dir/cc.log" 2>&1; then
    echo "$name: cc failed, see $dir/cc.log" | tee -a "$summary"
    failures=$((failures + 1))
    continue
  fi

  # check
  start=$(date +%s)
  timeout "$time_limit" "$dir/verifier" > "$dir/run.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$dir/run.log" | tail -1 | awk '{print $1}')
  states=${states:-unknown}

  if [ $status -eq 124 ]; then
    result="FAIL (time-out after ${time_limit} s)"
  elif [ $status -gt 1 ]; then
    result="FAIL (verifier exit $status)"
  elif [ "$expected" = "pass" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$dir/run.log"; then
      result="pass"
    else
      result="FAIL (error found)"
    fi
  elif [ $status -eq 1 ] && grep -q "error(s) found" "$dir/run.log"; then
    if grep -qE "$expected" "$dir/run.log"; then
      result="pass (counterexample as expected)"
    else
      result="FAIL (other counterexample than expected)"
    fi
  else
    result="FAIL (no counterexample, one was expected)"
  fi

  line=$(printf '%-28s %-10s %12s states %5d s  %s' "$name" "$model" "$states" "$seconds" "$result")
  echo "$line" | tee -a "$summary"
  case $result in
    pass*) passed=$((passed + 1)) ;;
    *)     failures=$((failures + 1)) ;;
  esac
done

echo "model: $passed passed, $failures failed" | tee -a "$summary"
[ $failures -eq 0 ]
