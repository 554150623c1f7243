#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
router=${ROUTER:-}
threads=4

level=mre_cluster
eco=0
mode=func
corners="SS FF"
layer_rc=""
estimate_spef=""
with_flow=1
limit=5
count=50
out=""
report_only=0

usage() {
    cat <<EOF
usage: ROUTER=EXE checks/rc_correlation.sh [options]

Times one level three ways under sign-off's resolved constraints, one corner a session: on the
router's global-route estimate (as the ECO repairs on it), on the flow's own extraction and on
sign-off's extraction, and compares nets and endpoints against sign-off's.

  --level NAME       mre_partition or mre_cluster ($level)
  --eco              the ECO database and sign-off run, on the updated kit
  --mode NAME        ($mode)
  --corners LIST     ($corners)
  --layer-rc FILE    layer RC for the estimate (the platform's setRC.tcl)
  --estimate-spef F  time this SPEF in place of the estimate
  --no-flow          leave out the flow's own extraction
  --limit PS         largest allowed difference of worst slack and of the mean on the worst endpoints ($limit)
  --count N          worst setup endpoints of sign-off that are compared ($count)
  --out DIR          (build/checks/rc_correlation/LEVEL[_eco])
  --report-only      exit 0 on a difference over the limit; the verdict still says FAIL
  --self-test        run the cases under tests/cases/rc_correlation
EOF
}

fail() {
    echo "FAIL rc_correlation: cannot run: $*"
    exit 1
}

# one session: $1 source, $2 corner, $3 output stem, $4 SPEF or layer RC
session() {
    local source=$1 corner=$2 stem=$3 input=$4 timing=$signoff/timing/$mode/$2
    local libraries
    libraries=$(liberty_files "$timing/sta.tcl") || return 1
    (
        export RC_LIBRARIES="$libraries" RC_DATABASE=$database RC_SDC=$timing/effective.sdc RC_SOURCE=$source
        export RC_ENDPOINTS=$stem.tsv RC_THREADS=1 MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4
        export MAX_ROUTING_LAYER=$max_layer
        if [ "$source" = estimate ]; then
            export RC_LAYER_RC=$input RC_SPEF_OUT=$stem.spef
        else
            export RC_SPEF=$input
        fi
        "$router" -exit "$root/checks/rc_correlation.tcl" > "$stem.log" 2>&1
    ) && grep -q "^rc endpoints written" "$stem.log" && grep -q "^worst	min" "$stem.tsv"
}

# sign-off's own library list for this mode and corner, with its build folder taken as this checkout's
liberty_files() {
    local script=$1 so_root here prefix
    [ -f "$script" ] || { echo "no $script" >&2; return 1; }
    so_root=$(sed -n 's/^set ::so::root "\(.*\)"$/\1/p' "$script")
    here=$(sed -n 's/^set ::so::here "\(.*\)"$/\1/p' "$script")
    prefix=${here%/signoff/*}
    [ -n "$so_root" ] && [ -n "$prefix" ] || { echo "unreadable $script" >&2; return 1; }
    grep '^set ::so::libs' "$script" | grep -o '"[^"]*"' | tr -d '"' |
        sed -e "s|^$prefix/|$root/build/|" -e "s|^$so_root/build/|$root/build/|" | tr '\n' ' '
}

self_test() {
    local cases=$root/tests/cases/rc_correlation scratch=$root/build/checks/rc_correlation_self_test
    local failed=0 total=0 name expect scale status
    rm -rf "$scratch" && mkdir -p "$scratch"
    for case in "$cases"/*.case; do
        name=$(basename "$case" .case)
        expect=$(sed -n 's/^expect *//p' "$case")
        scale=$(sed -n 's/^capacitance_scale *//p' "$case")
        local args
        args=$(sed -n 's/^arguments *//p' "$case")
        [ -n "$expect" ] && [ -n "$scale" ] || { echo "self-test FAIL: $case is unreadable"; exit 1; }
        python3 "$root/checks/rc_correlation.py" scale-spef "$root/build/signoff/mre_partition/parasitics/SS.spef" \
            "$scale" "$scratch/$name.spef" || { echo "self-test FAIL: no scaled SPEF for $name"; exit 1; }
        # shellcheck disable=SC2086
        "$0" --level mre_partition --corners SS --no-flow --estimate-spef "$scratch/$name.spef" --out "$scratch/$name" $args \
            > "$scratch/$name.log" 2>&1
        status=$?
        total=$((total + 1))
        if grep -q "cannot run" "$scratch/$name.log"; then
            echo "self-test $name: FAIL, the check could not run (see $scratch/$name.log)"
            failed=$((failed + 1))
        elif { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -ne 0 ]; }; then
            echo "self-test $name: ok ($(grep -h '^verdict' "$scratch/$name/report.txt"))"
        else
            echo "self-test $name: FAIL, expected $expect, exit $status"
            failed=$((failed + 1))
        fi
    done
    [ $total -gt 0 ] || { echo "self-test FAIL: no cases"; exit 1; }
    [ $failed -eq 0 ] && echo "self-test: $total cases passed" || { echo "self-test: $failed of $total failed"; exit 1; }
}

while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2; shift ;;
        --eco) eco=1 ;;
        --mode) mode=$2; shift ;;
        --corners) corners=$2; shift ;;
        --layer-rc) layer_rc=$2; shift ;;
        --estimate-spef) estimate_spef=$2; shift ;;
        --no-flow) with_flow=0 ;;
        --limit) limit=$2; shift ;;
        --count) count=$2; shift ;;
        --out) out=$2; shift ;;
        --report-only) report_only=1 ;;
        --self-test) self_test; exit $? ;;
        -h|--help) usage; exit 0 ;;
        *) usage; fail "unknown option $1" ;;
    esac
    shift
done

[ -n "$router" ] && command -v "$router" > /dev/null || fail "no router (set ROUTER)"
command -v python3 > /dev/null || fail "no python3"

case $level in
    mre_partition) max_layer=M6; flow_results=$root/build/partition/flow/results/asap7/mre_partition ;;
    mre_cluster) max_layer=M7; flow_results=$root/build/cluster/flow/results/asap7/mre_cluster ;;
    *) fail "unknown level $level" ;;
esac
if [ $eco -eq 1 ]; then
    database=$flow_results/eco/6_final.odb
    flow_spef=$flow_results/eco/6_final.spef
    signoff=$root/build/signoff/${level}_eco
    kit=$root/build/kit
    name=${level}_eco
else
    stock=base
    [ $level = mre_partition ] && stock=scan
    database=$flow_results/$stock/6_final.odb
    flow_spef=$flow_results/$stock/6_final.spef
    signoff=$root/build/signoff/$level
    kit=$platform
    name=$level
fi
[ -n "$layer_rc" ] || layer_rc=$kit/setRC.tcl
[ -n "$out" ] || out=$root/build/checks/rc_correlation/$name
for file in "$database" "$signoff/parasitics/SS.spef" "$signoff/layout/final.def" "$layer_rc"; do
    [ -f "$file" ] || fail "no $file"
done
[ $with_flow -eq 0 ] || [ -f "$flow_spef" ] || fail "no $flow_spef"
[ -z "$estimate_spef" ] || [ -f "$estimate_spef" ] || fail "no $estimate_spef"
rm -rf "$out" && mkdir -p "$out"

# sessions, at most $threads at once
pids=()
labels=()
for corner in $corners; do
    [ -f "$signoff/parasitics/$corner.spef" ] || fail "no $signoff/parasitics/$corner.spef"
    if [ -n "$estimate_spef" ]; then
        session spef "$corner" "$out/estimate_$corner" "$estimate_spef" &
    else
        session estimate "$corner" "$out/estimate_$corner" "$layer_rc" &
    fi
    pids+=($!); labels+=("estimate $corner")
    session spef "$corner" "$out/signoff_$corner" "$signoff/parasitics/$corner.spef" &
    pids+=($!); labels+=("signoff $corner")
    if [ $with_flow -eq 1 ]; then
        session spef "$corner" "$out/flow_$corner" "$flow_spef" &
        pids+=($!); labels+=("flow $corner")
    fi
    while [ "$(jobs -rp | wc -l)" -ge $threads ]; do sleep 1; done
done
broken=""
for index in "${!pids[@]}"; do
    wait "${pids[$index]}" || broken="$broken, ${labels[$index]}"
done
[ -z "$broken" ] || fail "session failed:${broken#,} (logs in $out)"

estimate_parasitics=$out/estimate_$(set -- $corners; echo "$1").spef
[ -n "$estimate_spef" ] && estimate_parasitics=$estimate_spef
flow_argument=()
[ $with_flow -eq 1 ] && flow_argument=(--flow-spef "$flow_spef")
python3 "$root/checks/rc_correlation.py" compare --name "$name" --mode "$mode" --corners "$corners" --out "$out" \
    --def "$signoff/layout/final.def" --signoff-spef "$signoff/parasitics/SS.spef" --estimate-spef "$estimate_parasitics" \
    "${flow_argument[@]}" --layer-rc "$layer_rc" --limit "$limit" --count "$count" > "$out/report.txt"
status=$?
cat "$out/report.txt"
[ $status -le 1 ] || fail "comparison stopped (exit $status)"
[ $report_only -eq 1 ] && exit 0
exit $status
