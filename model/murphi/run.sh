#!/bin/bash
# usage: model/murphi/run.sh [build directory]
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-${MODEL_BUILD:-$here/../../build/model/murphi}}
threads=4
jobs=8
limit=300
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# name, model, expected result, constant settings, extra generator options
variants=(
  "messages       order_messages pass"
  "messages_dr1   order_messages fail OLD_RETIRE=true"
  "messages_dr2   order_messages fail WRAP_TAG=false"
  "messages_dr3   order_messages fail POINTER_SPACE=4 PAIRWISE_OLDEST=true --symmetry-reduction=off"
  "messages_six   order_messages pass POINTER_SPACE=4 --no-liveness"
  "pipeline       order_pipeline pass"
  "pipeline_dr1   order_pipeline fail OLD_RETIRE=true"
  "pipeline_dr2   order_pipeline fail WRAP_TAG=false"
  "pipeline_dr3   order_pipeline fail POINTER_SPACE=4 PAIRWISE_OLDEST=true"
  "pipeline_six   order_pipeline pass POINTER_SPACE=4 --no-liveness"
  "pipeline_pairs order_pipeline pass PAIRWISE_OLDEST=true --no-liveness"
)

generate() {
  local name=$1 model=$2
  shift 3
  local source=$build/$name.m
  local options=()
  cp "$here/$model.m" "$source" || return 1
  for setting in "$@"; do
    case $setting in
      --no-liveness)
        sed -i '/^liveness/,$d' "$source"
        ;;
      --*)
        options+=("$setting")
        ;;
      *)
        local key=${setting%%=*}
        local value=${setting#*=}
        grep -q "^  $key: " "$source" || { echo "$name: no constant $key"; return 1; }
        sed -i "s/^  $key: .*/  $key: $value;/" "$source"
        ;;
    esac
  done
  rumur --quiet --deadlock-detection=stuck --threads=$threads "${options[@]}" \
    "$source" --output "$build/$name.c" || return 1
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1
}

# compile in parallel, the generated C takes minutes
pids=()
for entry in "${variants[@]}"; do
  read -r name model expect settings <<< "$entry"
  generate $name $model $expect $settings &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    sleep 1
  done
done
status=0
for index in "${!pids[@]}"; do
  if ! wait ${pids[$index]}; then
    read -r name _ <<< "${variants[$index]}"
    echo "FAIL: $name did not build"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

printf "%-14s %-8s %-8s %12s %8s  %s\n" variant expected result states seconds finding
for entry in "${variants[@]}"; do
  read -r name model expect settings <<< "$entry"
  log=$build/$name.log
  start=$(date +%s)
  timeout $limit "$build/$name" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$log" | tail -1)
  finding=$(grep -m1 -A2 "error trace for the error" "$log" | tail -1 | sed 's/^[[:space:]]*//; s/.*: //')
  if [ $code -eq 124 ]; then
    result=timeout
  elif [ $code -eq 0 ] && grep -q "No error found" "$log"; then
    result=pass
  elif [ $code -ne 0 ] && grep -q "error(s) found" "$log"; then
    result=fail
  else
    result=broken
  fi
  printf "%-14s %-8s %-8s %12s %8s  %s\n" $name $expect $result "${states:--}" $seconds "$finding"
  [ "$result" = "$expect" ] || status=1
done

if [ $status -eq 0 ]; then
  echo "MODEL PASS"
else
  echo "MODEL FAIL"
fi
exit $status
