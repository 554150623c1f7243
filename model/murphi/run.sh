#!/usr/bin/env bash
# builds and checks the two ordering models, then the variants that must find their counterexample
set -uo pipefail
cd "$(dirname "$0")"
out=${MODEL_BUILD:-../../build/model/murphi}
mkdir -p "$out"
limit=${MODEL_SECONDS:-300}

command -v rumur > /dev/null || { echo "model: rumur is missing (Debian package rumur)"; exit 1; }

failed=0
check() {
  local name=$1 source=$2 expect=$3
  rumur --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 || { echo "FAIL $name: rumur"; failed=1; return; }
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 || { echo "FAIL $name: compile"; failed=1; return; }
  local start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local states=$(grep -Eo '[0-9]+ states' "$out/$name.log" | tail -1)
  if [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $name: no error, $states in $seconds s"
  elif [ "$expect" = error ] && grep -q "error(s) found" "$out/$name.log"; then
    echo "PASS $name: counterexample found as it must, $(grep -m1 -E 'failed' "$out/$name.log" | sed 's/^\s*//')"
  else
    echo "FAIL $name: exit $status after $seconds s, expected $expect"
    failed=1
  fi
}

for model in order_messages order_pipeline; do
  check "$model" "$model.m" pass
done

# the old retire rule (DR-1) and a done flop without its wrap tag (DR-2)
sed 's/OLD_RETIRE: false;/OLD_RETIRE: true;/' order_messages.m > "$out/order_messages_old_retire.m"
check order_messages_old_retire "$out/order_messages_old_retire.m" error
sed 's/WRAP_TAG: true;/WRAP_TAG: false;/' order_messages.m > "$out/order_messages_no_tag.m"
check order_messages_no_tag "$out/order_messages_no_tag.m" error

[ $failed -eq 0 ] && echo "model: every check passed" || echo "model: FAIL"
exit $failed
