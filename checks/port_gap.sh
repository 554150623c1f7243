#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
platform=build/kit
threads=4

top_module=mre_cluster
partition_module=mre_partition
top_views=build/signoff/mre_cluster_eco
partition_views=build/signoff/mre_partition_eco
timing_views=views
out=build/checks/port_gap
corners="SS FF"
limit=5
count=10
classes=""
report_only=0

usage() {
    cat <<EOF
usage: checks/port_gap.sh [options]

Times $top_module at its own ports twice under the constraints as sign-off resolved them, once
as its timing view alone and once flat, with every $partition_module copy linked as a module,
and compares the slack at each port.

  --top DIR          sign-off output of the top, with layout/final.v, parasitics and
                     timing/func/CORNER/effective.sdc ($top_views)
  --partition DIR    sign-off output of the partition ($partition_views)
  --views DIR        folder of the timing views, ${top_module}_ROLE.lib or final_ROLE.lib ($timing_views)
  --platform DIR     kit platform with its Liberty ($platform)
  --corners LIST     ($corners)
  --limit PS         largest allowed difference on the worst ports of a class ($limit)
  --count N          worst ports of each class that are compared ($count)
  --classes SPEC     port classes, NAME=PATTERN,... each; the class skip is left out (default in port_gap.py)
  --out DIR          ($out)
  --report-only      exit 0 on a difference over the limit; the verdict still says FAIL
  --self-test        run the cases under tests/cases/hierarchy/port_gap
EOF
}

fail() {
    echo "FAIL port_gap: cannot run: $*"
    exit 1
}

# libraries by corner, taking sign-off's edited copy of a library where it made one. The copy lies under the
# library's real path, which differs between checkouts, so a copy of the same name is taken where that is unique.
standard_libraries() {
    local corner=$1 copies=$2 group vt found copy matches
    for group in AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120; do
        for vt in LVT RVT SLVT; do
            found=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group%_*}_${vt}_${corner}_nldm_${group#*_}.lib* 2>/dev/null | head -1)
            [ -n "$found" ] || return 1
            found=$(realpath "$found")
            if [ -n "$copies" ] && [ -d "$copies" ]; then
                copy=$copies$found
                matches=$(find "$copies" -name "$(basename "$found")" | wc -l)
                if [ -f "$copy" ]; then
                    found=$copy
                elif [ "$matches" = 1 ]; then
                    found=$(find "$copies" -name "$(basename "$found")")
                fi
            fi
            echo "$found"
        done
    done
    for memory in fakeram7_256x32 fakeram_256x64 fakeregfile_128x64; do
        [ -f "$platform/lib/NLDM/$memory.lib" ] || return 1
        echo "$platform/lib/NLDM/$memory.lib"
    done
}

self_test() {
    local cases=tests/cases/hierarchy/port_gap flat=tests/cases/hierarchy/flat
    local scratch=build/checks/port_gap_self_test failed=0 total=0 libraries kind
    cd "$root" || exit 1
    platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
    rm -rf $scratch
    mkdir -p $scratch/views
    for kind in good unparsed unconstrained; do
        mkdir -p $scratch/$kind/layout $scratch/$kind/parasitics $scratch/$kind/timing/func/SS
        cp $flat/good/$top_module/layout/final.v $scratch/$kind/layout/
        cp $flat/good/$top_module/parasitics/SS.spef $scratch/$kind/parasitics/
        cp $cases/$kind.sdc $scratch/$kind/timing/func/SS/effective.sdc
    done

    # views of the small top, flat with its partitions: as written, with the clock port driven, and with every
    # clock-to-output arc 25 ps late
    libraries=$(standard_libraries SS "") || { echo "self-test FAIL: a slow library is missing"; exit 1; }
    for kind in clean driven; do
        cat > $scratch/$kind.tcl <<EOF
foreach library {$libraries} { read_liberty \$library }
read_verilog $flat/good/$partition_module/layout/final.v
read_verilog $flat/good/$top_module/layout/final.v
link_design -no_black_boxes $top_module
read_spef $flat/good/$top_module/parasitics/SS.spef
foreach instance [get_cells -filter "ref_name == $partition_module" *] {
    read_spef -path [get_full_name \$instance] $flat/good/$partition_module/parasitics/SS.spef
}
read_sdc $cases/$kind.view.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $scratch/$kind.lib
EOF
        sta -no_init -no_splash -exit $scratch/$kind.tcl > $scratch/$kind.log 2>&1 ||
            { echo "self-test FAIL: no $kind view of the small top, see $scratch/$kind.log"; exit 1; }
        mkdir -p $scratch/views/$kind
        cp $scratch/$kind.lib $scratch/views/$kind/${top_module}_slow.lib
    done
    mkdir -p $scratch/views/late
    awk '/timing_type : rising_edge/ { late = 1 }
         late && /values/ { while (match($0, /-?[0-9]+\.[0-9]+/)) { printf "%s%.4f", substr($0, 1, RSTART - 1),
                              substr($0, RSTART, RLENGTH) + 25; $0 = substr($0, RSTART + RLENGTH) } print; next }
         /^ *}/ { late = 0 }
         { print }' $scratch/clean.lib > $scratch/views/late/${top_module}_slow.lib

    expect() {
        local code=$1 phrase=$2 output result
        shift 2
        total=$((total + 1))
        output=$("$root/checks/port_gap.sh" --platform $platform --corners SS --classes "data=din,dout skip=core_clk" \
            --out $scratch/$total "$@" 2>&1)
        result=$?
        if [ $result != $code ] || ! grep -qF -- "$phrase" <<< "$output"; then
            failed=$((failed + 1))
            echo "self-test FAIL on case $total ($*): exit $result, expected $code and '$phrase'"
            tail -5 <<< "$output"
        fi
    }
    local good="--top $scratch/good --partition $flat/good/$partition_module"
    # the open timer's model of the small top has no input slew axis, which leaves its view a few ps off flat
    # timing, so these cases allow 8
    expect 0 "PASS port_gap" $good --views $scratch/views/clean --limit 8
    expect 1 "FAIL port_gap: difference over" $good --views $scratch/views/driven --limit 8
    expect 1 "FAIL port_gap: difference over" $good --views $scratch/views/late --limit 8
    expect 0 "(report only, exit 0)" $good --views $scratch/views/late --limit 8 --report-only
    expect 1 "FAIL port_gap: cannot run: " $good --views $cases/missing
    expect 1 "unparsed line" --top $scratch/unparsed --partition $flat/good/$partition_module --views $scratch/views/clean
    expect 1 "is in no class" $good --views $scratch/views/clean --classes "data=din skip=core_clk"
    expect 1 "FAIL port_gap: held outputs with a timed path: dout" $good --views $scratch/views/clean --limit 8 \
        --classes "data=din held=dout skip=core_clk"
    expect 1 "class data in has no hold path" --top $scratch/unconstrained --partition $flat/good/$partition_module \
        --views $scratch/views/clean
    expect 1 "loaded nets carry no parasitics" --top $scratch/good --partition $flat/unannotated/$partition_module \
        --views $scratch/views/clean
    echo "self-test $([ $failed = 0 ] && echo PASS || echo FAIL): $((total - failed)) of $total cases"
    [ $failed = 0 ]
    exit
}

while [ $# -gt 0 ]; do
    case $1 in
        --top) top_views=$2; shift ;;
        --partition) partition_views=$2; shift ;;
        --views) timing_views=$2; shift ;;
        --platform) platform=$2; shift ;;
        --corners) corners=$2; shift ;;
        --limit) limit=$2; shift ;;
        --count) count=$2; shift ;;
        --classes) classes=$2; shift ;;
        --out) out=$2; shift ;;
        --report-only) report_only=1 ;;
        --self-test) self_test ;;
        -h|--help) usage; exit 0 ;;
        *) usage >&2; fail "unknown option $1" ;;
    esac
    shift
done

cd "$root" || fail "no project root"
rm -rf "$out"
mkdir -p "$out" || fail "can't make $out"
command -v sta >/dev/null || fail "sta is not on PATH"

echo "port_gap of $top_module: timing views in $timing_views against the flat netlists"
echo "top $top_views, partition $partition_views"

for corner in $corners; do
    case $corner in
        SS) role=slow ;;
        FF) role=fast ;;
        TT) role=typical ;;
        *) fail "no view role for corner $corner" ;;
    esac
    view=""
    for name in ${top_module}_$role.lib final_$role.lib; do
        [ -f "$timing_views/$name" ] && { view=$timing_views/$name; break; }
    done
    [ -n "$view" ] || fail "$timing_views holds no $role timing view"
    sdc=$top_views/timing/func/$corner/effective.sdc
    for file in "$top_views/layout/final.v" "$partition_views/layout/final.v" "$top_views/parasitics/$corner.spef" \
        "$partition_views/parasitics/$corner.spef" "$sdc"; do
        [ -f "$file" ] || fail "$file: no such file"
    done
    libraries=$(standard_libraries "$corner" "$top_views/liberty") ||
        fail "a library of corner $corner is missing in $platform/lib/NLDM"
    session=$out/$corner
    grep -o -- "-reference_pin \[get_pins {[^}]*}\]" "$sdc" | sed -e 's/^.*{//' -e 's/}.*$//' | sort -u > $session.references
    [ -s $session.references ] || fail "$sdc: no port delay counts from a reference pin"
    python3 checks/port_gap.py bounds "$sdc" --flat $session.flat.bounds.sdc --view $session.view.bounds.sdc \
        --bounded $session.bounded || fail "no bounds for the sessions at $corner"

    # flat, with sign-off's resolved constraints, because a flat netlist would take the partitions' registers into
    # the mean clock arrival that the port budgets count from
    partition_spef=$session.partition.spef
    python3 "$root/checks/spef_ports.py" "$partition_views/parasitics/$corner.spef" "$partition_spef" ||
        fail "no partition SPEF with its port coupling grounded at $corner"
    cat > $session.flat.tcl <<EOF
set top_module $top_module
set slacks $session.flat.tsv
set arrivals $session.arrivals.tsv
set references [split [string trim [read [open $session.references]]] "\n"]
set arcs $session.flat.arcs.tsv
set bounded [read [open $session.bounded]]
set bounds $session.flat.bounds.sdc
foreach library {$libraries} { read_liberty \$library }
read_verilog $partition_views/layout/final.v
read_verilog $top_views/layout/final.v
link_design -no_black_boxes $top_module
read_spef $top_views/parasitics/$corner.spef
set partitions [get_cells -filter "ref_name == $partition_module" *]
if {![llength \$partitions]} { error "$top_module holds no instance of $partition_module" }
foreach instance \$partitions {
    read_spef -path [get_full_name \$instance] $partition_spef
}
source $root/flow/scripts/parasitic_annotation.tcl
set unannotated [unannotated_loaded_drivers]
if {[llength \$unannotated]} {
    error "[llength \$unannotated] loaded nets carry no parasitics, first at [lindex \$unannotated 0]"
}

# sign-off writes its resolved constraints in ns
set_cmd_units -time ns -capacitance fF
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# the top's constraints see each partition as a timing view, so the memories inside it get their
# typical-only derate of 10% here, as the partition's own constraints give it
set memories [get_lib_cells -quiet -filter is_memory */*]
if {[llength \$memories]} {
    set_timing_derate -early 0.90 -cell_delay \$memories
    set_timing_derate -late 1.10 -cell_delay \$memories
}

source $root/checks/port_gap.tcl
EOF
    echo "running $corner flat, log in $session.flat.log"
    if ! sta -no_init -no_splash -threads $threads -exit $session.flat.tcl > $session.flat.log 2>&1; then
        grep "^Error" $session.flat.log | head -2 | sed "s/^/  /"
        fail "the flat timer stopped at $corner, see $session.flat.log"
    fi

    # the view alone, under the same constraints with the reference arrivals of the flat session folded in
    python3 checks/port_gap.py wrapper "$top_views/layout/final.v" --top $top_module --out $session.wrapper.v ||
        fail "no wrapper of the view at $corner"
    python3 checks/port_gap.py budgets "$sdc" --arrivals $session.arrivals.tsv --out $session.view.sdc ||
        fail "no constraints for the view at $corner"
    cat > $session.view.tcl <<EOF
set top_module ${top_module}_view
set slacks $session.view.tsv
set arcs $session.view.arcs.tsv
set bounded [read [open $session.bounded]]
set bounds $session.view.bounds.sdc
foreach library {$libraries} { read_liberty \$library }
read_liberty $view
read_verilog $session.wrapper.v
link_design ${top_module}_view
set_cmd_units -time ns -capacitance fF
read_sdc $session.view.sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

source $root/checks/port_gap.tcl
EOF
    echo "running $corner with the view, log in $session.view.log"
    if ! sta -no_init -no_splash -threads $threads -exit $session.view.tcl > $session.view.log 2>&1; then
        grep "^Error" $session.view.log | head -2 | sed "s/^/  /"
        fail "the timer stopped with the view at $corner, see $session.view.log"
    fi
done

options=()
[ -n "$classes" ] && options+=(--classes "$classes")
[ $report_only = 1 ] && options+=(--report-only)
python3 checks/port_gap.py compare --out "$out" --corners "$corners" --limit $limit --count $count "${options[@]}"
