#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

flow_home=${FLOW_HOME:-/opt/orfs/flow}
stock_cells=$flow_home/platforms/asap7/verilog/stdcell
kit_dir=${KIT_DIR:-build/kit}
work=${SIM_CHECKS_DIR:-build/sim_checks}
time_limit=${SIM_CHECKS_TIMEOUT:-600}
partition_synth=${PARTITION_SYNTH:-build/partition/synth.v}
partition_netlist=${PARTITION_NETLIST:-build/partition/final.v}
cluster_synth=${CLUSTER_SYNTH:-build/cluster/synth.v}
cluster_netlist=${CLUSTER_NETLIST:-build/cluster/final.v}
handoff=${HANDOFF_DIR:-build/handoff}

usage() {
  echo "usage: $0 xcheck rtl|partition-synth|partition-final|cluster-synth|cluster-final|partition-handoff|cluster-handoff ..."
  echo "       $0 scan partition [NETLIST]"
  echo "       $0 scan cluster [NETLIST [PARTITION_NETLIST]]"
  echo "       $0 scan partition-handoff|cluster-handoff"
  echo "       $0 self-test"
  exit 2
}

# the kit has models of its RVT cells only; the LVT and SLVT names get copies of them outside the repository.
# use_models stock|kit: the stock platform's models, or those of the updated kit that the ECO netlists were made
# with. Each run keeps its copies and list under its own process number, so that runs side by side never share them.
use_models() {
  local kind=$1
  local folder=$work/cells_${kind}_$$
  local file
  local flavour
  local name
  stdcell=$stock_cells
  [ "$kind" = kit ] && stdcell=$kit_dir/verilog/stdcell
  models=$folder.f
  [ -s "$models" ] && return 0
  if [ ! -f "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" ] || [ ! -f "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
    model_error="cell models missing in $stdcell"
    return 1
  fi
  mkdir -p "$folder"
  : > "$models"
  for file in "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" $(ls "$stdcell"/asap7sc7p5t_*_RVT_*.v | grep -v INVBUF); do
    echo "-v $file" >> "$models"
    for flavour in L SL; do
      name=$(basename "$file")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$folder/${name/_RVT_/_${flavour}VT_}"
      echo "-v $folder/${name/_RVT_/_${flavour}VT_}" >> "$models"
    done
  done
}

# one single-thread run from X; the log is kept under the work folder
simulate() {
  local log=$1
  shift
  if ! command -v poppy > /dev/null; then
    echo "poppy is not on PATH" > "$log"
    return 1
  fi
  timeout "$time_limit" poppy sim --threads 1 --seed 1 -nospecify --timescale 1ns/1ps \
    tb/macros/fakeram7_256x32.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_128x64.v -f "$models" "$@" \
    > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    echo "time-out after $time_limit s" >> "$log"
  fi
  return $status
}

rtl_lists() {
  python3 -c 'import json; print("\n".join(json.load(open("designs/mre_cluster.json"))["files"]))' > "$work/rtl.f.$$" || return 1
  grep -v "/mre_partition\.sv$" "$work/rtl.f.$$" > "$work/top_rtl.f.$$"
  mv "$work/rtl.f.$$" "$work/rtl.f" && mv "$work/top_rtl.f.$$" "$work/top_rtl.f"
}

missing() {
  local file
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "$file is missing"
      return 0
    fi
  done
  return 1
}

# four-state reset check of one configuration: xcheck NAME [rtl file list, label]
xcheck() {
  local config=$1
  local list=${2:-$work/rtl.f}
  local label=${3:-$config}
  local netlists
  local sources
  local absent
  case $config in
    rtl) netlists=() ;;
    partition-synth) netlists=("$partition_synth") ;;
    partition-final) netlists=("$partition_netlist") ;;
    cluster-synth) netlists=("$cluster_synth" "$partition_synth") ;;
    cluster-final) netlists=("$cluster_netlist" "$partition_netlist") ;;
    partition-handoff) netlists=("$handoff/mre_partition.v") ;;
    cluster-handoff) netlists=("$handoff/mre_cluster.v" "$handoff/mre_partition.v") ;;
    *) usage ;;
  esac
  case $config in
    rtl) sources=(-f "$list") ;;
    partition-*) sources=(-f "$work/top_rtl.f" "${netlists[@]}") ;;
    cluster-*) sources=("${netlists[@]}") ;;
  esac
  if absent=$(missing "$list" "${netlists[@]}"); then
    echo "xcheck $label: FAIL, $absent"
    return 1
  fi
  local kind=stock
  [[ $config == *-handoff ]] && kind=kit
  if ! use_models $kind; then
    echo "xcheck $label: FAIL, $model_error"
    return 1
  fi

  local log=$work/xcheck_$label.log
  simulate "$log" "${sources[@]}" checks/xprop_tb.sv --top xprop_tb
  local status=$?
  local verdict
  verdict=$(grep -h "^XCHECK " "$log" | tail -1)
  if [ $status -eq 0 ] && [[ $verdict == "XCHECK PASS"* ]]; then
    echo "xcheck $label: PASS, ${verdict#XCHECK PASS: }"
    return 0
  fi
  echo "xcheck $label: FAIL, ${verdict:-no verdict, exit $status} (log $log)"
  { grep -h "xprop_tb.sv" "$log"; grep -h "error\|time-out\|not on PATH" "$log"; } | grep -v "^ *Time:" | head -5 | sed "s/^/  /"
  return 1
}

# scan shift through every chain: scan partition|cluster NAME NETLIST [PARTITION_NETLIST [stock|kit]]
scan() {
  local level=$1
  local name=$2
  local netlist=$3
  local partition=${4:-}
  local kind=${5:-stock}
  local absent
  if absent=$(missing "$netlist" ${partition:+"$partition"}); then
    echo "scan $name: FAIL, $absent"
    return 1
  fi
  if ! use_models "$kind"; then
    echo "scan $name: FAIL, $model_error"
    return 1
  fi

  local chains=$work/scan_$name.chains.f
  rm -f "$chains"
  python3 checks/scan_chains.py "$netlist" ${partition:+--partition "$partition"} \
    --models "$stdcell"/asap7sc7p5t_*_RVT_*.v tb/macros/*.v --plusargs "$chains" > "$work/scan_$name.trace"
  local trace_status=$?
  sed "s/^/scan $name: /" "$work/scan_$name.trace"
  if [ $trace_status -gt 1 ] || [ ! -s "$chains" ]; then
    echo "scan $name: FAIL, the chains could not be traced"
    return 1
  fi

  local log=$work/scan_$name.log
  local status
  if [ "$level" = cluster ]; then
    simulate "$log" "$netlist" "$partition" checks/scan_shift_checker.sv checks/scan_shift_cluster_tb.sv \
      --top scan_shift_cluster_tb -f "$chains"
  else
    simulate "$log" "$netlist" checks/scan_shift_checker.sv checks/scan_shift_partition_tb.sv \
      --top scan_shift_partition_tb -f "$chains"
  fi
  status=$?
  grep -h "^SCAN " "$log" | sed "s/^/scan $name: /"
  if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$log"; then
    grep -h -m 3 "error\|time-out\|not on PATH" "$log" | grep -v "chains failed" | sed "s/^/  /"
    echo "scan $name: FAIL (log $log)"
    return 1
  fi
  if [ $trace_status -ne 0 ]; then
    echo "scan $name: FAIL, the chains do not meet their structure"
    return 1
  fi
  echo "scan $name: PASS"
}

# a case passes when its run ends as expected and prints the expected line
expect() {
  local outcome=$1
  local pattern=$2
  local case_name=$3
  shift 3
  local output=$work/self_test_$case_name.out
  local got=pass
  "$@" > "$output" 2>&1 || got=fail
  if [ $got = "$outcome" ] && grep -q -- "$pattern" "$output"; then
    [ "$outcome" = pass ] && echo "self-test $case_name: passes as it must"
    [ "$outcome" = fail ] && echo "self-test $case_name: fails as it must"
    return 0
  fi
  echo "self-test $case_name: FAIL, expected to $outcome with '$pattern', got $got"
  sed "s/^/  /" "$output" | head -20
  return 1
}

patched() {
  local source=$1
  local patch_file=$2
  local target=$work/cases/$(basename "$patch_file" .patch).v
  mkdir -p "$work/cases"
  patch --quiet --force -o - "$source" < "$patch_file" > "$target" 2> /dev/null || { echo "$patch_file does not apply"; return 1; }
  echo "$target"
}

no_kit_models() (
  kit_dir=$work/cases/no_kit
  scan partition partition-handoff tests/cases/scan/partition.v "" kit
)

absent_handoff() (
  handoff=$work/cases/no_handoff
  xcheck cluster-handoff
)

self_test() {
  local cases=tests/cases/scan
  local failed=0
  local patch_file
  local target
  local expected

  expect pass "scan case_partition: PASS" case_partition scan partition case_partition "$cases/partition.v" || failed=1
  for patch_file in "$cases"/partition_*.patch; do
    case $(basename "$patch_file") in
      partition_cut.patch) expected="FAIL chain scan_out\[2\]: tied to 0" ;;
      partition_no_enable.patch) expected="SCAN FAIL chain scan_out\[1\]" ;;
      partition_gate_closed.patch) expected="SCAN FAIL chain scan_out\[1\]" ;;
      partition_missing.patch) expected="FAIL chain scan_out\[3\]: tied to 0" ;;
      partition_unscanned.patch) expected="FAIL coverage: 1 flops without scan" ;;
      *) expected="FAIL" ;;
    esac
    target=$(patched "$cases/partition.v" "$patch_file") || { echo "self-test: $target"; failed=1; continue; }
    expect fail "$expected" "$(basename "$patch_file" .patch)" scan partition case "$target" || failed=1
  done

  expect pass "scan case_cluster: PASS" case_cluster scan cluster case_cluster "$cases/cluster.v" "$cases/partition.v" \
    || failed=1
  for patch_file in "$cases"/cluster_*.patch; do
    case $(basename "$patch_file") in
      cluster_no_segment.patch) expected="FAIL chain scan_out\[5\]: has no top segment" ;;
      cluster_fabric_missing.patch) expected="FAIL chain scan_fab_out: tied to 0" ;;
      cluster_crossed.patch) expected="FAIL chain scan_out\[2\]: runs through" ;;
      cluster_segment_ahead.patch) expected="FAIL chain scan_out\[2\]: has top flops ahead of the partition" ;;
      *) expected="FAIL" ;;
    esac
    target=$(patched "$cases/cluster.v" "$patch_file") || { echo "self-test: $target"; failed=1; continue; }
    expect fail "$expected" "$(basename "$patch_file" .patch)" scan cluster case "$target" "$cases/partition.v" \
      || failed=1
  done

  expect fail "could not be traced" garbled scan partition case "$cases/garbled.v" || failed=1
  expect fail "is missing" absent_netlist scan partition case "$work/cases/absent.v" || failed=1

  # the hand-off's netlists are read only with the models of the updated kit
  expect fail "cell models missing in $work/cases/no_kit" no_kit_models no_kit_models || failed=1
  expect fail "mre_cluster.v is missing" absent_handoff absent_handoff || failed=1

  # a register without reset behind desc_ready
  mkdir -p "$work/cases/rtl"
  if target=$(patched rtl/mre_dispatch.sv tests/cases/xcheck/sequence_without_reset.patch); then
    mv "$target" "$work/cases/rtl/mre_dispatch.sv"
    sed "s#^rtl/mre_dispatch.sv\$#$work/cases/rtl/mre_dispatch.sv#" "$work/rtl.f" > "$work/cases/rtl.f"
    expect fail "XCHECK FAIL: unknown desc_ready" sequence_without_reset xcheck rtl "$work/cases/rtl.f" case_rtl || failed=1
  else
    echo "self-test: $target"
    failed=1
  fi

  return $failed
}

[ $# -ge 1 ] || usage
mkdir -p "$work"
trap 'rm -rf "$work"/cells_*_$$ "$work"/cells_*_$$.f' EXIT
rtl_lists || { echo "designs/mre_cluster.json could not be read"; exit 1; }

command=$1
shift
failed=0
case $command in
  xcheck)
    [ $# -ge 1 ] || usage
    for config in "$@"; do
      xcheck "$config" || failed=1
    done
    ;;
  scan)
    [ $# -ge 1 ] || usage
    case $1 in
      partition) scan partition partition "${2:-$partition_netlist}" || failed=1 ;;
      cluster) scan cluster cluster "${2:-$cluster_netlist}" "${3:-$partition_netlist}" || failed=1 ;;
      partition-handoff) scan partition partition-handoff "$handoff/mre_partition.v" "" kit || failed=1 ;;
      cluster-handoff) scan cluster cluster-handoff "$handoff/mre_cluster.v" "$handoff/mre_partition.v" kit || failed=1 ;;
      *) usage ;;
    esac
    ;;
  self-test)
    if self_test; then
      echo "self-test: PASS"
    else
      echo "self-test: FAIL"
      failed=1
    fi
    ;;
  *) usage ;;
esac
exit $failed
