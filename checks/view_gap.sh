#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=4

top_module=mre_cluster
partition_module=mre_partition
top_views=build/signoff/mre_cluster
partition_views=build/signoff/mre_partition
timing_views=build/cluster/flow/partition
constraints=constraints
out=build/checks/view_gap
corners="SS FF"
limit=5
count=10
report_only=0
check=view_gap

usage() {
    cat <<EOF
usage: checks/view_gap.sh [options]

Times the boundary of every $partition_module copy in $top_module twice, once with the
partition's timing views as sign-off does and once flat, under the same resolved constraints,
and compares the slack at each partition pin.

  --top DIR          sign-off output of the top, with layout/final.odb ($top_views)
  --partition DIR    sign-off output of the partition ($partition_views)
  --views DIR        folder of the timing views, final_ROLE.lib or $partition_module""_ROLE.lib ($timing_views)
  --platform DIR     kit platform with its Liberty ($platform)
  --constraints DIR  folder of $top_module.func.sdc ($constraints)
  --corners LIST     ($corners)
  --limit PS         largest allowed difference on the worst paths of a class ($limit)
  --count N          worst pins of each class that are compared ($count)
  --out DIR          ($out)
  --report-only      exit 0 on a difference over the limit; the verdict still says FAIL
  --self-test        run the cases under tests/cases/hierarchy/view_gap
EOF
}

fail() {
    echo "FAIL $check: cannot run: $*"
    exit 1
}

self_test() {
    local cases=tests/cases/hierarchy/view_gap flat=tests/cases/hierarchy/flat
    local scratch=build/checks/view_gap_self_test failed=0 total=0
    cd "$root" || exit 1
    rm -rf $scratch
    mkdir -p $scratch/mre_cluster/layout $scratch/mre_cluster/parasitics
    cp $flat/good/mre_cluster/layout/final.v $scratch/mre_cluster/layout/
    cp $flat/good/mre_cluster/parasitics/SS.spef $scratch/mre_cluster/parasitics/

    # database of the small top, and a view of its partition from each constraint file
    local libraries
    libraries=$(standard_libraries SS "") || { echo "self-test FAIL: a slow library is missing"; exit 1; }
    cat > $scratch/database.tcl <<EOF
foreach library {$libraries} { read_liberty \$library }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_lef $cases/$partition_module.lef
read_verilog $scratch/mre_cluster/layout/final.v
link_design $top_module
write_db $scratch/mre_cluster/layout/final.odb
EOF
    openroad -no_init -no_splash -exit $scratch/database.tcl > $scratch/database.log 2>&1 ||
        { echo "self-test FAIL: no database of the small top, see $scratch/database.log"; exit 1; }
    for kind in clean driven; do
        mkdir -p $scratch/$kind
        cat > $scratch/$kind.tcl <<EOF
foreach library {$libraries} { read_liberty \$library }
read_verilog $flat/good/$partition_module/layout/final.v
link_design $partition_module
read_sdc $cases/$kind.sdc
read_spef $flat/good/$partition_module/parasitics/SS.spef
set_propagated_clock [all_clocks]
write_timing_model $scratch/$kind/final_slow.lib
EOF
        sta -no_init -no_splash -exit $scratch/$kind.tcl > $scratch/$kind.log 2>&1 ||
            { echo "self-test FAIL: no $kind view of the small partition, see $scratch/$kind.log"; exit 1; }
    done

    expect() {
        local code=$1 phrase=$2 output result
        shift 2
        total=$((total + 1))
        output=$("$root/checks/view_gap.sh" --top $scratch/mre_cluster --partition $flat/good/$partition_module \
            --constraints $flat/constraints --corners SS --out $scratch/$total "$@" 2>&1)
        result=$?
        if [ $result != $code ] || ! grep -qF -- "$phrase" <<< "$output"; then
            failed=$((failed + 1))
            echo "self-test FAIL on case $total ($*): exit $result, expected $code and '$phrase'"
            tail -5 <<< "$output"
        fi
    }
    # the open timer's model of the small partition has no input slew axis and no derate, which leaves it up to
    # 10 ps off flat timing, so these cases allow 12; a driving cell on the clock port adds 13 to 20 ps
    expect 0 "PASS view_gap" --views $scratch/clean --limit 12
    expect 1 "FAIL view_gap: difference over" --views $scratch/driven --limit 12
    expect 0 "(report only, exit 0)" --views $scratch/driven --limit 12 --report-only
    expect 1 "FAIL view_gap: cannot run" --views $cases/missing
    echo "self-test $([ $failed = 0 ] && echo PASS || echo FAIL): $((total - failed)) of $total cases"
    [ $failed = 0 ]
    exit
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

while [ $# -gt 0 ]; do
    case $1 in
        --top) top_views=$2; shift ;;
        --partition) partition_views=$2; shift ;;
        --views) timing_views=$2; shift ;;
        --platform) platform=$2; shift ;;
        --constraints) constraints=$2; shift ;;
        --corners) corners=$2; shift ;;
        --limit) limit=$2; shift ;;
        --count) count=$2; shift ;;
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
command -v openroad >/dev/null || fail "openroad is not on PATH"
sdc=$constraints/$top_module.func.sdc

echo "$check of $top_module: $partition_module timing views in $timing_views against the flat netlists"
echo "top $top_views, partition $partition_views"

tables=()
for corner in $corners; do
    case $corner in
        SS) role=slow ;;
        FF) role=fast ;;
        TT) role=typical ;;
        *) fail "no view role for corner $corner" ;;
    esac
    view=""
    for name in final_$role.lib ${partition_module}_$role.lib; do
        [ -f "$timing_views/$name" ] && { view=$timing_views/$name; break; }
    done
    [ -n "$view" ] || fail "$timing_views holds no $role timing view"
    for file in "$top_views/layout/final.odb" "$top_views/layout/final.v" "$partition_views/layout/final.v" \
        "$top_views/parasitics/$corner.spef" "$partition_views/parasitics/$corner.spef" "$sdc"; do
        [ -f "$file" ] || fail "$file: no such file"
    done
    libraries=$(standard_libraries "$corner" "$top_views/liberty") ||
        fail "a library of corner $corner is missing in $platform/lib/NLDM"
    session=$out/$corner

    # the top with the views, as sign-off times it; its resolved constraints serve the flat session too,
    # because a flat session would take the partitions' registers into the mean clock arrival of the port budgets
    cat > $session.view.tcl <<EOF
set top_module $top_module
set partition_module $partition_module
set slacks $session.view.tsv
suppress_message STA 1212
foreach library {$libraries} { read_liberty \$library }
read_liberty $view
read_db $top_views/layout/final.odb
set spef $top_views/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER \$spef] 1]
read_spef \$spef
sta::set_path_divider /

set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] { if {![\$clock is_virtual]} { set_propagated_clock \$clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
sta::set_path_divider [lindex [exec grep -m1 DIVIDER \$spef] 1]
read_spef \$spef
sta::set_path_divider /
write_sdc -no_timestamp -digits 6 $session.resolved.sdc

source $root/checks/view_gap.tcl
EOF

    partition_spef=$session.partition.spef
    python3 "$root/checks/spef_ports.py" "$partition_views/parasitics/$corner.spef" "$partition_spef" ||
        fail "no partition SPEF with its port coupling grounded at $corner"
    cat > $session.flat.tcl <<EOF
set top_module $top_module
set partition_module $partition_module
set slacks $session.flat.tsv
foreach library {$libraries} { read_liberty \$library }
read_verilog $partition_views/layout/final.v
read_verilog $top_views/layout/final.v
link_design -no_black_boxes $top_module
read_spef $top_views/parasitics/$corner.spef
foreach instance [get_cells -filter "ref_name == $partition_module" *] {
    read_spef -path [get_full_name \$instance] $partition_spef
}

read_sdc $session.resolved.sdc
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

source $root/checks/view_gap.tcl
EOF

    echo "running $corner with the views, log in $session.view.log"
    openroad -no_init -no_splash -threads $threads -exit $session.view.tcl > $session.view.log 2>&1 ||
        fail "the timer stopped with the views at $corner, see $session.view.log"
    echo "running $corner flat, log in $session.flat.log"
    sta -no_init -no_splash -threads $threads -exit $session.flat.tcl > $session.flat.log 2>&1 ||
        fail "the flat timer stopped at $corner, see $session.flat.log"
    tables+=("$corner")
done

# worst pins of each class, by flat slack
printf "\n%-6s %-5s %-7s %-4s %9s %9s %7s %8s  %s\n" corner check class side flat view diff "max |d|" "worst pin"
failures=()
for corner in "${tables[@]}"; do
    summary=$(awk -F'\t' '
        NR == FNR { setup[$1] = $3; hold[$1] = $4; next }
        !($1 in setup) { next }
        {
            port = $1
            sub(/^[^\/]*\//, "", port)
            class = (port ~ /^rel[01]_/) ? "release" : "spine"
            side = ($2 == "input") ? "in" : "out"
            if ($3 < 1e29 && setup[$1] < 1e29) print "setup", class, side, $3, setup[$1], $1
            if ($4 < 1e29 && hold[$1] < 1e29) print "hold", class, side, $4, hold[$1], $1
        }' "$out/$corner.view.tsv" "$out/$corner.flat.tsv" | sort -k1,1r -k2,2 -k3,3 -k4,4g |
        awk -v corner=$corner -v count=$count -v limit=$limit '
        function report() {
            if (key == "") return
            printf "%-6s %-5s %-7s %-4s %9.1f %9.1f %7.1f %8.1f  %s\n", corner, check, class, side, flat, view, \
                view - flat, largest, pin
            if (largest > limit) printf "over %s %s %s %s %.1f\n", corner, check, class, side, largest
        }
        {
            if ($1 " " $2 " " $3 != key) {
                report()
                key = $1 " " $2 " " $3; check = $1; class = $2; side = $3
                flat = $4; view = $5; pin = $6; taken = 0; largest = 0
            }
            if (taken++ < count) {
                difference = $5 - $4
                if (difference < 0) difference = -difference
                if (difference > largest) largest = difference
            }
        }
        END { report() }')
    [ -n "$summary" ] || fail "no partition pin was timed at $corner, see $out/$corner.view.tsv and $out/$corner.flat.tsv"
    grep -v "^over " <<< "$summary"
    while read -r _ over_corner over_check over_class over_side over_value; do
        failures+=("$over_check $over_class $over_side $over_value ps at $over_corner")
    done < <(grep "^over " <<< "$summary")
done
echo "(ps; diff is view minus flat at the worst pin, max |d| the largest difference over the $count worst pins)"

echo
if [ ${#failures[@]} -gt 0 ]; then
    message=$(printf "%s, " "${failures[@]}")
    echo "FAIL view_gap: difference over $limit ps: ${message%, }"
    [ $report_only = 1 ] && { echo "(report only, exit 0)"; exit 0; }
    exit 1
fi
echo "PASS view_gap: views and flat timing within $limit ps on the $count worst pins of every class at $corners"
