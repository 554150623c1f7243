#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=4

top_module=mre_cluster
partition_module=mre_partition
top_views=build/signoff/mre_cluster
partition_views=build/signoff/mre_partition
top_def=build/cluster/place.def
partition_def=build/partition/placed.def
partition_lef=build/partition/mre_partition.lef
constraints=constraints
out=build/checks/flat
modes="func shift"
corners="SS FF"
placed=0
report_only=0
check=flat_timing
clocks=""
own_constraints=0

usage() {
    cat <<EOF
usage: checks/flat_timing.sh [options]

Times mre_cluster flat, with every mre_partition copy linked as a module and
its parasitics read under the copy's instance path.

  --clock-tree          report clock arrivals through the hierarchy instead (SS, func)
  --budgets             compare each partition pin's slack, flat and in the partition alone, and
                        derive the budgets that the partition's constraints must give its ports
  --placed              use the placed DEFs with estimated parasitics
  --top DIR             sign-off output of the top ($top_views)
  --platform DIR        kit platform with its Liberty, LEF and layer RC ($platform)
  --partition DIR       sign-off output of the partition ($partition_views)
  --top-def FILE        placed top, with --placed ($top_def)
  --partition-def FILE  placed partition, with --placed ($partition_def)
  --partition-lef FILE  abstract of the partition, with --placed ($partition_lef)
  --constraints DIR     folder of $top_module.MODE.sdc ($constraints)
  --modes LIST          ($modes)
  --corners LIST        ($corners)
  --clocks KIND         ideal or propagated (default: propagated, ideal with --placed)
  --out DIR             ($out)
  --report-only         exit 0 on negative slack; the verdict still says FAIL
  --self-test           run the bad inputs under tests/cases/hierarchy/flat
EOF
}

fail() {
    echo "FAIL $check: cannot run: $*"
    exit 1
}

self_test() {
    local cases=tests/cases/hierarchy/flat scratch=build/checks/flat_self_test failed=0 total=0
    cd "$root" || exit 1
    expect() {
        local code=$1 phrase=$2 output result
        shift 2
        total=$((total + 1))
        output=$("$root/checks/flat_timing.sh" --modes func --corners SS "$@" --out $scratch/$total 2>&1)
        result=$?
        if [ $result != $code ] || ! grep -qF -- "$phrase" <<< "$output"; then
            failed=$((failed + 1))
            echo "self-test FAIL on case $total ($*): exit $result, expected $code and '$phrase'"
            tail -5 <<< "$output"
        fi
    }
    local good="--top $cases/good/mre_cluster --partition $cases/good/mre_partition"
    local constrained="--constraints $cases/constraints"
    expect 0 "PASS flat_timing: no negative setup or hold slack" $good $constrained
    expect 1 "FAIL flat_timing: negative slack: setup" $good --constraints $cases/tight
    expect 0 "(report only, exit 0)" $good --constraints $cases/tight --report-only
    expect 1 "no constrained setup path" $good --constraints $cases/unclocked
    expect 1 "FAIL flat_timing: cannot run" --top $cases/garbled/mre_cluster --partition $cases/good/mre_partition \
        $constrained
    expect 1 "FAIL flat_timing: cannot run" --top $cases/good/mre_cluster --partition $cases/unlinked/mre_partition \
        $constrained
    expect 1 "loaded nets carry no parasitics" --top $cases/good/mre_cluster \
        --partition $cases/unannotated/mre_partition $constrained
    expect 1 "missing/layout/final.v: no such file" --top $cases/missing --partition $cases/good/mre_partition \
        $constrained
    expect 0 "PASS clock_tree" --clock-tree $good $constrained
    expect 1 "FAIL partition pins" --clock-tree --top $cases/skewed/mre_cluster \
        --partition $cases/good/mre_partition $constrained
    expect 0 "PASS port_budgets" --budgets $good --constraints $cases/budgets_true
    expect 1 "FAIL port_budgets: the partition's budgets are kinder than the top: func d max" --budgets $good \
        --constraints $cases/budgets_kind
    expect 1 "FAIL port_budgets: cannot run" --budgets $good --constraints $cases/constraints
    expect 0 "PASS port_budgets" --budgets $good --constraints $cases/budgets_true --corners "SS FF"
    expect 1 "FAIL port_budgets: the partition's budgets are kinder than the top: func d min 300 > 27.0 at FF" \
        --budgets $good --constraints $cases/budgets_corner --corners "SS FF"
    expect 1 "FAIL port_budgets: cannot run: the maxima are judged at SS" --budgets $good \
        --constraints $cases/budgets_true --corners FF
    echo "self-test $([ $failed = 0 ] && echo PASS || echo FAIL): $((total - failed)) of $total cases"
    [ $failed = 0 ]
    exit
}

while [ $# -gt 0 ]; do
    case $1 in
        --clock-tree) check=clock_tree; modes=func; corners=SS ;;
        --budgets) check=port_budgets ;;
        --placed) placed=1 ;;
        --top) top_views=$2; shift ;;
        --platform) platform=$2; shift ;;
        --partition) partition_views=$2; shift ;;
        --top-def) top_def=$2; shift ;;
        --partition-def) partition_def=$2; shift ;;
        --partition-lef) partition_lef=$2; shift ;;
        --constraints) constraints=$2; own_constraints=1; shift ;;
        --modes) modes=$2; shift ;;
        --corners) corners=$2; shift ;;
        --clocks) clocks=$2; shift ;;
        --out) out=$2; shift ;;
        --report-only) report_only=1 ;;
        --self-test) self_test ;;
        -h|--help) usage; exit 0 ;;
        *) usage >&2; fail "unknown option $1" ;;
    esac
    shift
done

cd "$root" || fail "no project root"
mkdir -p "$out" || fail "can't make $out"
command -v sta >/dev/null || fail "sta is not on PATH"

# libraries by corner
standard_libraries() {
    local corner=$1 group vt found
    for group in AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120; do
        for vt in LVT RVT SLVT; do
            found=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group%_*}_${vt}_${corner}_nldm_${group#*_}.lib* 2>/dev/null | head -1)
            [ -n "$found" ] || return 1
            echo "$found"
        done
    done
    for memory in fakeram7_256x32 fakeram_256x64 fakeregfile_128x64; do
        [ -f "$platform/lib/NLDM/$memory.lib" ] || return 1
        echo "$platform/lib/NLDM/$memory.lib"
    done
}

# estimated parasitics of the placed views
if [ $placed = 1 ]; then
    command -v openroad >/dev/null || fail "openroad is not on PATH"
    for file in "$top_def" "$partition_def" "$partition_lef"; do
        [ -f "$file" ] || fail "$file: no such file"
    done
    libraries=$(standard_libraries SS) || fail "a slow library is missing in $platform/lib/NLDM"
    estimate() {
        local design=$1 def=$2 lefs=$3 folder=$out/estimate/$1
        rm -rf "$folder"
        mkdir -p "$folder/layout" "$folder/parasitics"
        cat > "$folder/estimate.tcl" <<EOF
foreach library {$libraries} { read_liberty \$library }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
foreach lef {$lefs} { read_lef \$lef }
read_def $def
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $folder/parasitics/estimate.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $folder/layout/final.v
EOF
        openroad -no_init -no_splash -threads $threads -exit "$folder/estimate.tcl" > "$folder/estimate.log" 2>&1 ||
            fail "estimate of $design stopped, see $folder/estimate.log"
        grep -q "^\*D_NET" "$folder/parasitics/estimate.spef" || fail "$folder/parasitics/estimate.spef holds no net"
    }
    memory_lefs=$(printf "$platform/lef/%s.lef " fakeram7_256x32 fakeram_256x64 fakeregfile_128x64)
    estimate $partition_module "$partition_def" "$memory_lefs"
    estimate $top_module "$top_def" "$partition_lef"
    top_views=$out/estimate/$top_module
    partition_views=$out/estimate/$partition_module
    clocks=${clocks:-ideal}
    views="placed views with estimated parasitics"
else
    views="sign-off views with extracted parasitics"
fi
clocks=${clocks:-propagated}
case $clocks in ideal|propagated) ;; *) fail "--clocks takes ideal or propagated" ;; esac

if [ $check = flat_timing ]; then
    echo "$check of $top_module with its $partition_module copies: $views, $clocks clocks"
else
    echo "$check of $top_module with its $partition_module copies: $views"
fi
echo "top $top_views, partition $partition_views"

# one session for each mode and corner
results=()
for mode in $modes; do
    for corner in $corners; do
        session=$out/${check}_${mode}_${corner}
        spef_name=$corner
        [ $placed = 1 ] && spef_name=estimate
        # the routed top is timed under the constraints as sign-off resolved them, because in a flat netlist the
        # partitions' registers would join the mean clock arrival that the port budgets count from
        sdc=$constraints/$top_module.$mode.sdc
        resolved=0
        if [ $placed = 0 ] && [ "$clocks" != ideal ] && [ $own_constraints = 0 ]; then
            sdc=$top_views/timing/$mode/$corner/effective.sdc
            resolved=1
        fi
        for file in "$top_views/layout/final.v" "$partition_views/layout/final.v" \
            "$top_views/parasitics/$spef_name.spef" "$partition_views/parasitics/$spef_name.spef" "$sdc"; do
            [ -f "$file" ] || fail "$file: no such file"
        done
        libraries=$(standard_libraries "$corner") || fail "a library of corner $corner is missing in $platform/lib/NLDM"
        partition_spef=$out/${mode}_${corner}_partition.spef
        python3 "$root/checks/spef_ports.py" "$partition_views/parasitics/$spef_name.spef" "$partition_spef" ||
            fail "no partition SPEF with its port coupling grounded"
        cat > "$session.tcl" <<EOF
set mode $mode
set corner $corner
set ::env(SIGNOFF_CORNER) $corner
set clocks $clocks
set top_module $top_module
set partition_module $partition_module
set report $session.rpt
set arrivals $session.tsv
file delete -force \$report

foreach library {$libraries} { read_liberty \$library }
read_verilog $partition_views/layout/final.v
read_verilog $top_views/layout/final.v
link_design -no_black_boxes $top_module

# parasitics
read_spef $top_views/parasitics/$spef_name.spef
set partitions [get_cells -filter "ref_name == $partition_module" *]
if {![llength \$partitions]} { error "$top_module holds no instance of $partition_module" }
foreach instance \$partitions {
    read_spef -path [get_full_name \$instance] $partition_spef
}

# every net with a load must carry parasitics
set unannotated {}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} \$annotation]} { error "no parasitic annotation report" }
foreach line [split \$annotation "\n"] {
    if {![regexp {^ (\S+)\$} \$line -> name]} continue
    set driver [get_pins -quiet \$name]
    if {[llength \$driver]} {
        set net [get_nets -quiet -of_objects \$driver]
    } else {
        set net [get_nets -quiet \$name]
    }
    if {![llength \$net]} continue
    with_output_to_variable net_report [list report_net [get_full_name \$net]]
    if {![regexp {Number of loads: (\d+)} \$net_report -> loads]} { error "no load count for [get_full_name \$net]" }
    if {\$loads > 0} { lappend unannotated \$name }
}
if {[llength \$unannotated]} {
    error "[llength \$unannotated] loaded nets carry no parasitics, first at [lindex \$unannotated 0]"
}

# constraints
set ::clock_tree_built [expr {"\$clocks" eq "propagated"}]
if {$resolved} {
    # sign-off writes its resolved constraints in ns
    set_cmd_units -time ns
    read_sdc $sdc
    set_cmd_units -time ps
} else {
    source $sdc
}
if {\$::clock_tree_built} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# the top's constraints see each partition as a timing view, so the memories inside it get their
# typical-only derate of 10% here, as the partition's own constraints give it
set memories [get_lib_cells -filter is_memory */*]
set_timing_derate -early 0.90 -cell_delay \$memories
set_timing_derate -late 1.10 -cell_delay \$memories

set level flat
set table_file $session.pins.tsv
source $root/checks/$check.tcl
EOF
        # the same pins in the partition alone, under its own resolved constraints
        if [ $check = port_budgets ]; then
            partition_sdc=$partition_views/timing/$mode/$corner/effective.sdc
            [ $resolved = 0 ] && partition_sdc=$constraints/$partition_module.$mode.sdc
            [ -f "$partition_sdc" ] || fail "$partition_sdc: no such file"
            # the budgets are read from a copy, because a later sign-off run replaces the resolved constraints
            cp "$partition_sdc" "${session}_partition.sdc" || fail "can't copy $partition_sdc"
            partition_sdc=${session}_partition.sdc
            # own constraints are read back as the timer resolved them, since a budget can depend on the corner
            budgets_sdc=${session}_partition_resolved.sdc
            read_partition_sdc="source $partition_sdc; write_sdc -no_timestamp $budgets_sdc"
            if [ $resolved = 1 ]; then
                budgets_sdc=$partition_sdc
                read_partition_sdc="set_cmd_units -time ns; read_sdc $partition_sdc; set_cmd_units -time ps"
            fi
            cat > "${session}_partition.tcl" <<EOF
set mode $mode
set corner $corner
set ::env(SIGNOFF_CORNER) $corner
set partition_module $partition_module
set level partition
set table_file ${session}_partition.pins.tsv
set budgets_sdc $budgets_sdc
set budgets_unit $([ $resolved = 1 ] && echo ns || echo ps)
foreach library {$libraries} { read_liberty \$library }
read_verilog $partition_views/layout/final.v
link_design -no_black_boxes $partition_module
read_spef $partition_views/parasitics/$spef_name.spef
$read_partition_sdc
set_operating_conditions -analysis_type on_chip_variation
source $root/checks/port_budgets.tcl
EOF
            sta -no_init -no_splash -threads $threads -exit "${session}_partition.tcl" > "${session}_partition.log" 2>&1 ||
                fail "the timer stopped on the partition in $mode $corner, see ${session}_partition.log"
        fi
        echo "running $mode $corner, log in $session.log"
        sta -no_init -no_splash -threads $threads -exit "$session.tcl" > "$session.log" 2>&1
        status=$?
        if [ $check = clock_tree ] && grep -q "^\(PASS\|FAIL\) clock_tree" "$session.log"; then
            sed -n '/^clock arrival/,$p' "$session.log" | grep -v "^Warning"
            [ $status = 0 ] && exit 0
            [ $report_only = 1 ] && { echo "(report only, exit 0)"; exit 0; }
            exit 1
        fi
        if [ $status != 0 ]; then
            grep -e "^Error" -e "not found for instance" "$session.log" | head -2 | sed "s/^/  /"
            fail "the timer stopped in $mode $corner, see $session.log"
        fi
        results+=("$session.log")
    done
done

[ $check = clock_tree ] && fail "the session gave no verdict, see ${results[0]}"

if [ $check = port_budgets ]; then
    python3 "$root/checks/port_budgets.py" --out "$out" \
        $(for log in "${results[@]}"; do echo "${log%.log}.pins.tsv ${log%.log}_partition.pins.tsv"; done)
    status=$?
    [ $status = 1 ] && [ $report_only = 1 ] && { echo "(report only, exit 0)"; exit 0; }
    [ $status = 0 ] || exit 1
    exit 0
fi

# slack table
printf "\n%-6s %-6s %10s %12s %10s %12s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"
failures=()
for log in "${results[@]}"; do
    setup=$(awk '$1 == "slack" && $4 == "setup" { print $5, $6 }' "$log")
    hold=$(awk '$1 == "slack" && $4 == "hold" { print $5, $6 }' "$log")
    [ -n "$setup" ] && [ -n "$hold" ] || fail "no slack in $log"
    read -r setup_wns setup_tns <<< "$setup"
    read -r hold_wns hold_tns <<< "$hold"
    read -r mode corner <<< "$(awk '$1 == "slack" { print $2, $3; exit }' "$log")"
    printf "%-6s %-6s %10.1f %12.1f %10.1f %12.1f\n" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns
    awk -v value=$setup_wns 'BEGIN { exit !(value < 0) }' && failures+=("setup $setup_wns ps in $mode $corner")
    awk -v value=$hold_wns 'BEGIN { exit !(value < 0) }' && failures+=("hold $hold_wns ps in $mode $corner")
done
echo "(ps)"

for check_kind in setup hold; do
    crossings=$(awk -v kind=$check_kind '$1 == "crossing" && $4 == kind' "${results[@]}" | sort -g -k5 | head -10)
    [ -n "$crossings" ] || fail "no $check_kind path crosses a partition boundary"
    printf "\n10 worst %s paths across a partition boundary\n" $check_kind
    printf "%9s  %-6s %-6s %-8s %-8s  %s\n" slack mode corner from to "startpoint -> endpoint"
    awk '{ printf "%9.1f  %-6s %-6s %-8s %-8s  %s -> %s\n", $5, $2, $3, $6, $7, $8, $9 }' <<< "$crossings"
done
echo "full paths of the worst crossings in $out/*.rpt"

echo
if [ ${#failures[@]} -gt 0 ]; then
    message=$(printf "%s, " "${failures[@]}")
    echo "FAIL flat_timing: negative slack: ${message%, } ($views)"
    [ $report_only = 1 ] && { echo "(report only, exit 0)"; exit 0; }
    exit 1
fi
echo "PASS flat_timing: no negative setup or hold slack in $modes at $corners ($views)"
