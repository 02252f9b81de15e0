#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

cases=("$@")
if ((${#cases[@]} == 0)); then
    cases=(xprop xprop-gates xprop-no-gates slvt clock-tree clock-insertion clock-global-skew clock-port-skew
        clock-table-missing clock-table-value scan-shift scan-order scan-missing final-floorplan floorplan-utilisation
        floorplan-keep-out floorplan-pins floorplan-layers floorplan-scan recurrences recurrences-missing
        bench-gate-idle)
fi

# the bench's cases need no database
needs_database=0
for name in "${cases[@]}"; do
    [[ $name == bench-* ]] || needs_database=1
done
if ((needs_database)) && [[ -z "${CHECKS_DB:-}" ]]; then
    echo "FAIL bad-inputs: no CHECKS_DB given (make check-bad-inputs sets it)"
    exit 1
fi
database=${CHECKS_DB:-}
chains=${CHECKS_SCAN_REPORT:-$(dirname "$database")/reports/scan_chains.txt}
parasitics=${CHECKS_PARASITICS:-}
threads=${CHECKS_THREADS:-3}
build=${BAD_INPUTS_BUILD:-build/bad-inputs}
good_checks=${BAD_INPUTS_GOOD:-xprop slvt clock-tree final-floorplan bench}
bench_tests=${BENCH_TESTS:-}
if [[ -n "${CHECKS_RTL:-}" ]]; then
    rtl=$CHECKS_RTL
else
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
fi

# The good and bad inputs start from one copy, so that a flow run in the meantime changes neither.
mkdir -p "$build"
if ((needs_database)); then
    if ! cp "$database" "$build/input.odb"; then
        echo "FAIL bad-inputs: cannot copy $database"
        exit 1
    fi
    database=$build/input.odb
fi
if [[ -f $chains ]]; then
    cp "$chains" "$build/scan_chains.txt"
    chains=$build/scan_chains.txt
fi

# the chain whose link is changed, and the SLVT share that the swapped database reaches
scan_chain=3
slvt_share=36

# one check through make, in a build folder of its own; the caller's make flags stay out of it
run_check() {
    local check=$1 folder=$2 input=$3 sources=$4 document=${5:-doc/plan.rst}
    if [[ $check == bench ]]; then
        env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory bench BENCH_BUILD="$folder" \
            RTL_FILES="$sources" > "$folder.log" 2>&1
        return
    fi
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory "check-$check" \
        CHECKS_BUILD="$folder" CHECKS_DB="$input" CHECKS_RTL="$sources" CHECKS_SCAN_REPORT="$chains" \
        CHECKS_PARASITICS="$parasitics" CHECKS_THREADS="$threads" CHECKS_SPECIFICATION="$document" > "$folder.log" 2>&1
}

odb_edit() {
    local script=$1 output=$2
    shift 2
    env BAD_INPUT="$database" BAD_OUTPUT="$output" "$@" openroad -no_init -exit -threads 1 "$script"
}

rtl_edit() {
    tclsh tests/checks/edit_rtl.tcl "$@"
}

# A bad input is made in the case's folder. It sets the check, its input, and what the check must print: for
# each log, a text that the line holds as written (or nothing) and an expression that it matches. A crash or a
# failure for another reason has neither, so it does not count. A case may also list, for each log, an expression
# that no line may match, a fault that the bad input must not cause.
# a copy of the RTL to put a fault into, and its file list
copy_rtl() {
    mkdir -p "$1"
    sources=""
    for file in $rtl; do
        cp "$file" "$1/" || return 1
        sources+="$1/$(basename "$file") "
    done
}

make_bad_input() {
    local name=$1 folder=$2 output
    case $name in
        xprop | xprop-gates | xprop-no-gates)
            check=xprop
            input=$database
            copy_rtl "$folder/rtl" || return 1
            local copy=$folder/rtl
            if [[ $name == xprop ]]; then
                echo "BAD INPUT: res_valid left without reset in zalau_result_buffer"
                rtl_edit "$copy/zalau_result_buffer.sv" "(if \(reset\) begin\n)\s*res_valid <= 1'b0;\n" '\1' || return 1
                expected=("$folder/bad/xcheck/run.log" "" "^FAIL xcheck: at [0-9.]+ ns, res_valid is x$")
            elif [[ $name == xprop-no-gates ]]; then
                echo "BAD INPUT: the clock-gate wrapper zalau_clock_gate renamed, so that the design holds no instance of it"
                local file
                for file in "$copy"/*.sv; do
                    grep -q '\<zalau_clock_gate\>' "$file" || continue
                    rtl_edit "$file" '\mzalau_clock_gate\M' zalau_gate_cell \
                        "$(grep -o '\<zalau_clock_gate\>' "$file" | wc -l)" || return 1
                done
                expected=("$folder/bad/xcheck/gates.log" ""
                    "^FAIL xcheck: no instance of the clock-gate wrapper zalau_clock_gate in the design$")
            else
                echo "BAD INPUT: the compute reset taken out of every clock gate's enable (design review R6)"
                local file count
                for file in "$copy"/*.sv; do
                    count=$(grep -cE '\.enable +\(.* \| reset\)' "$file")
                    ((count)) || continue
                    rtl_edit "$file" '(\.enable\s*\([^\n]*) \| reset\)' '\1)' "$count" || return 1
                done
                rtl_edit "$copy/zalau_refine.sv" '(assign engine_enable\[engine\] = [^;]*) \| reset;' '\1;' || return 1
                rtl_edit "$copy/zalau_framer.sv" '(assign busy = [^;]*) \| reset;' '\1;' || return 1
                rtl_edit "$copy/zalau_peak_search.sv" '(assign busy = [^;]*) \| reset;' '\1;' || return 1
                expected=("$folder/bad/xcheck/run.log" ""
                    "^FAIL xcheck: at [0-9.]+ ns, clock gate [^ ]+ has enable [0x] [0-9]+ cycles into the power-up reset$"
                    "$folder/bad/xcheck/run.log" "clock gate dut.result_buffer.gate has enable "
                    " cycles into the compute reset with the result buffer full$")
            fi
            ;;
        slvt)
            check=slvt
            sources=$rtl
            input=$folder/slvt.odb
            odb_edit tests/checks/slvt_swap.tcl "$input" BAD_SHARE=$slvt_share || return 1
            expected=("$folder/bad/slvt.log" ""
                "^FAIL slvt: [0-9]+ of [0-9]+ placed cells SLVT \([0-9.]+%, limit 32%\)")
            ;;
        clock-tree)
            check=clock-tree
            sources=$rtl
            input=$folder/clock.odb
            output=$(odb_edit tests/checks/weak_clock_buffer.tcl "$input") || { echo "$output"; return 1; }
            echo "$output"
            local buffer mode corner
            buffer=$(sed -n 's/^WEAK BUFFER //p' <<< "$output")
            expected=()
            for mode in func shift; do
                for corner in SS TT FF; do
                    expected+=("$folder/bad/clock/$mode-$corner.log" ""
                        "^FAIL clock-tree $mode/$corner: h?clk: [0-9]+ clock pins over 60 ps"
                        "$folder/bad/clock/${mode}_$corner.txt" " ps at $buffer/Y (repeater)" "^slew [0-9.]+ ps at ")
                done
            done
            ;;
        clock-insertion | clock-global-skew | clock-port-skew)
            check=clock-tree
            sources=$rtl
            input=$folder/clock.odb
            local fault=${name#clock-} mode corner log register
            fault=${fault%-skew}
            [[ $fault == insertion ]] && fault=late
            [[ $fault == global ]] && fault=spread
            output=$(odb_edit tests/checks/clock_fault.tcl "$input" BAD_FAULT=$fault) || { echo "$output"; return 1; }
            echo "$output"
            register=$(sed -n 's/^PORT REGISTER //p' <<< "$output" | sed -n 1p)
            register=${register//\\/}
            local over="over the specification's [0-9.]+ ps$"
            local insertion="^(FAIL clock-tree [a-z]+/[A-Z]+: |    )CLOCK: insertion delay [0-9.]+ ps at .+, $over"
            local global="^(FAIL clock-tree [a-z]+/[A-Z]+: |    )CLOCK: global skew [0-9.]+ ps from .+, $over"
            local port="^(FAIL clock-tree [a-z]+/[A-Z]+: |    )CLOCK: port register .+ from the mean arrival, $over"
            expected=()
            unexpected=()
            for mode in func shift; do
                for corner in SS TT FF; do
                    log=$folder/bad/clock/$mode-$corner.log
                    case $fault in
                        late)
                            expected+=("$log" "" "${insertion/CLOCK/clk}" "$log" "" "${insertion/CLOCK/hclk}")
                            unexpected+=("$log" "${global/CLOCK/h?clk}" "$log" "${port/CLOCK/h?clk}")
                            ;;
                        spread)
                            expected+=("$log" "" "${global/CLOCK/clk}" "$log" "" "${global/CLOCK/hclk}")
                            unexpected+=("$log" "${insertion/CLOCK/h?clk}" "$log" "${port/CLOCK/h?clk}")
                            ;;
                        port)
                            expected+=("$log" "" "${port/CLOCK/clk}"
                                "$folder/bad/clock/${mode}_$corner.txt" "port register $register (" " ps from the mean ")
                            unexpected+=("$log" "${insertion/CLOCK/h?clk}")
                            ;;
                    esac
                done
            done
            ;;
        clock-table-missing | clock-table-value)
            check=clock-tree
            sources=$rtl
            input=$database
            document=$folder/plan.rst
            local mode corner message
            if [[ $name == clock-table-missing ]]; then
                echo "BAD INPUT: the specification's table Clock tree limits renamed, as if it had been left out"
                sed 's/^\.\. list-table:: Clock tree limits$/.. list-table:: Clock tree figures/' doc/plan.rst > "$document"
                message='the specification has no table "Clock tree limits"$'
            else
                echo "BAD INPUT: the specification's insertion delay limit of hclk at FF written as about 90 ps"
                awk '/^\.\. list-table:: Clock tree limits$/ { table = 1 }
                    table && /^   \* - ``hclk``$/ { row = 1 }
                    table && row && /^     - FF$/ { corner = 1; print; next }
                    corner && !done { sub(/- [0-9]+ ps$/, "- about 90 ps"); done = 1 }
                    { print }' doc/plan.rst > "$document"
                message='the table "Clock tree limits" gives "about 90 ps" for hclk at FF, not a time in ps$'
            fi
            cmp -s doc/plan.rst "$document" && { echo "BAD INPUT NOT MADE: the table was not changed"; return 1; }
            expected=()
            for mode in func shift; do
                for corner in SS TT FF; do
                    expected+=("$folder/bad/clock/$mode-$corner.log" "" "^FAIL clock-tree $mode/$corner: $message")
                done
            done
            ;;
        scan-shift | scan-order | scan-missing)
            check=scan-shift
            sources=$rtl
            input=$folder/scan.odb
            local change=cut length first first_name second second_name
            [[ $name == scan-order ]] && change=swap
            [[ $name == scan-missing ]] && change=remove
            output=$(odb_edit tests/checks/scan_link.tcl "$input" BAD_CHAINS="$chains" BAD_CHAIN=$scan_chain \
                BAD_CHANGE=$change) || { echo "$output"; return 1; }
            echo "$output"
            length=$(sed -n 's/^CHAIN LENGTH //p' <<< "$output")
            read -r first first_name <<< "$(sed -n 's/^FLOP //p' <<< "$output" | sed -n 1p)"
            read -r second second_name <<< "$(sed -n 's/^FLOP //p' <<< "$output" | sed -n 2p)"
            local prefix="^FAIL scan-shift: chain $scan_chain:"
            if [[ $change == cut ]]; then
                expected=("$folder/bad/scan/run.log" ""
                    "$prefix $length flops in the report \(inverts [01]\), $((length - 1)) shift cycles measured")
            elif [[ $change == swap ]]; then
                expected=("$folder/bad/scan/run.log" "flop $first of $length, $first_name, "
                    "$prefix flop $first of $length, .+, holds the bits of flop $second$"
                    "$folder/bad/scan/run.log" "flop $second of $length, $second_name, "
                    "$prefix flop $second of $length, .+, holds the bits of flop $first$")
            else
                expected=("$folder/bad/scan/flops.log" "flop $first of $length, $first_name, "
                    "$prefix flop $first of $length, .+, is not in the netlist$")
            fi
            ;;
        final-floorplan)
            check=final-floorplan
            sources=$rtl
            input=$folder/floorplan.odb
            output=$(odb_edit tests/checks/turn_macro.tcl "$input" BAD_MACRO=sample_banks) || { echo "$output"; return 1; }
            echo "$output"
            local macro
            macro=$(sed -n 's/^TURNED MACRO //p' <<< "$output")
            expected=("$folder/bad/floorplan.log" "    $macro has its pins "
                "has its pins (east|west), away from its [0-9]+ cells")
            ;;
        floorplan-*)
            check=final-floorplan
            sources=$rtl
            input=$folder/floorplan.odb
            local item=${name#floorplan-}
            output=$(odb_edit tests/checks/floorplan_fault.tcl "$input" BAD_ITEM=$item BAD_CHAINS="$chains") \
                || { echo "$output"; return 1; }
            echo "$output"
            local log=$folder/bad/floorplan.log
            case $item in
                utilisation)
                    expected=("$log" "" "^FAIL outline \([0-9]+\):$"
                        "$log" "    utilisation " "^    utilisation [0-9.]+% lies outside [0-9]+% less two to plus ten points$")
                    ;;
                keep-out)
                    expected=("$log" "" "^FAIL keep-out \([0-9]+\):$"
                        "$log" "    instance $(sed -n 's/^MOVED INSTANCE //p' <<< "$output") lies in the keep-out" "")
                    ;;
                pins)
                    expected=("$log" "" "^FAIL pins \([0-9]+\):$"
                        "$log" "    port smp_valid at " "is off the left edge between [0-9.]+ and [0-9.]+ um$")
                    ;;
                layers)
                    expected=("$log" "" "^FAIL layers \([0-9]+\):$"
                        "$log" "    $(sed -n 's/^M8 NET //p' <<< "$output") has a wire on M8" "")
                    ;;
                scan)
                    expected=("$log" "" "^FAIL scan \([0-9]+\):$"
                        "$log" "" "^    chain 0 is clocked by (clk hclk|hclk clk), not clk alone$")
                    ;;
            esac
            ;;
        recurrences)
            check=recurrences
            sources=$rtl
            input=$folder/recurrences.odb
            # A chain of hold buffers goes in front of the data pin of one of the pairing's best-cost registers,
            # so that this recurrence alone misses the cycle. The new nets have no wires, so the check's
            # extraction gives them no parasitics.
            cat > "$folder/slow_loop.tcl" << 'EOF'
read_db $::env(BAD_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set stages 4

set registers [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^pairing\.best_cost\\?\[0\\?\]} [$inst getName]] ? [$inst getName] : [continue]}
}]]
set master [$db findMaster HB4xp67_ASAP7_75t_R]
if {![llength $registers] || $master eq "NULL"} {
    puts "BAD INPUT NOT MADE: no register pairing.best_cost\[0\] or no cell HB4xp67_ASAP7_75t_R"
    exit 1
}
set register [$block findInst [lindex $registers 0]]
set data [$register findITerm D]
set net [$data getNet]
lassign [$register getLocation] x y
$data disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master bad_input_delay_$stage]
    set output [odb::dbNet_create $block bad_input_delay_net_$stage]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
}
$data connect $net

write_db $::env(BAD_OUTPUT)
set name [string map {\\ ""} [$register getName]]
puts "BAD INPUT: $stages hold buffers HB4xp67_ASAP7_75t_R in front of $name/D"
puts "SLOW REGISTER $name"
EOF
            output=$(odb_edit "$folder/slow_loop.tcl" "$input") || { echo "$output"; return 1; }
            echo "$output"
            local register
            register=$(sed -n 's/^SLOW REGISTER //p' <<< "$output")
            register=${register%\$_*}
            expected=("$folder/bad/recurrences/run.log" ""
                "^FAIL recurrences: 1 of [0-9]+ one-cycle recurrences fail at SS with OCV, worst slack -[0-9.]+ ps"
                "$folder/bad/recurrences/run.log" " to $register"
                "^    pairing best-cost compare and select: slack -[0-9.]+ ps from "
                "$folder/bad/recurrences/run.log" " to $register, depth "
                "^recurrences: pairing best-cost compare and select: 32 registers, .*, slack -[0-9.]+ ps$")
            ;;
        recurrences-missing)
            check=recurrences
            sources=$rtl
            input=$folder/recurrences.odb
            # The weaker-power registers are renamed, as a synthesis that renamed or merged them would leave the
            # netlist, so that this recurrence of the specification has no register.
            cat > "$folder/rename.tcl" << 'EOF'
read_db $::env(BAD_INPUT)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^pairing\.finish_minimum} $name]} {
        $inst rename [string map {finish_minimum weaker_power} $name]
        incr renamed
    }
}
if {!$renamed} {
    puts "BAD INPUT NOT MADE: no instance pairing.finish_minimum"
    exit 1
}
write_db $::env(BAD_OUTPUT)
puts "BAD INPUT: the $renamed registers pairing.finish_minimum renamed pairing.weaker_power"
EOF
            output=$(odb_edit "$folder/rename.tcl" "$input") || { echo "$output"; return 1; }
            echo "$output"
            expected=("$folder/bad/recurrences/run.log" ""
                "^FAIL recurrences: 1 of [0-9]+ one-cycle recurrences fail at SS with OCV, worst slack [0-9.]+ ps"
                "$folder/bad/recurrences/run.log" ""
                "^    pairing weaker power: pattern pairing\.finish_minimum\[\*\] matches no register$"
                "$folder/bad/recurrences/run.log" ""
                "^recurrences: pairing weaker power: no register matches pairing\.finish_minimum\[\*\]$")
            ;;
        bench-gate-idle)
            check=bench
            copy_rtl "$folder/rtl" || return 1
            [[ -n $bench_tests ]] || { echo "BAD INPUT NOT MADE: no BENCH_TESTS given"; return 1; }
            echo "BAD INPUT: the test enable of the peak search's unit gate tied to 1, so that the gate stays open"
            rtl_edit "$folder/rtl/zalau_peak_search.sv" \
                '(zalau_clock_gate clock_gate \(\n(?:[^\n]*\n){2}\s*\.test_enable\s*\()scan_en\)' "\\11'b1)" || return 1
            # every run must fail on the gate alone, with the bench's own checks passing
            local test
            expected=()
            unexpected=()
            for test in $bench_tests; do
                expected+=("$folder/bad/$test.log" "" "^ERROR gate idle: [^ ]+\.peak_search\.clock_gate ")
                unexpected+=("$folder/bad/$test.log" "^BENCH FAIL")
            done
            ;;
        *)
            echo "BAD INPUT NOT MADE: no case $name"
            return 1
            ;;
    esac
}

find_line() {
    local log=$1 text=$2 pattern=$3
    [[ -f $log ]] || return 0
    grep -F -- "$text" "$log" | grep -E -m 1 -- "$pattern"
}

first_fault() {
    grep -h -m 1 '^FAIL ' "$@" 2> /dev/null | head -1
}

# The good input is the same for every case of a check, so each check runs on it once.
declare -A good_runs
failed_cases=()
for name in "${cases[@]}"; do
    folder=$build/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    check=""
    input=""
    sources=""
    document=doc/plan.rst
    expected=()
    unexpected=()

    if ! make_bad_input "$name" "$folder" > "$folder/make.log" 2>&1; then
        echo "bad-inputs $name: NOT MADE, $(grep -m 1 'BAD INPUT NOT MADE' "$folder/make.log" || tail -1 "$folder/make.log")"
        failed_cases+=("$name")
        continue
    fi
    fault=$(grep -m 1 '^BAD INPUT: ' "$folder/make.log")
    fault=${fault#BAD INPUT: }

    # the bad input
    start=$SECONDS
    run_check "$check" "$folder/bad" "$input" "$sources" "$document"
    status=$?
    bad_seconds=$((SECONDS - start))
    missing=""
    shown=""
    for ((index = 0; index < ${#expected[@]}; index += 3)); do
        line=$(find_line "${expected[@]:index:3}")
        if [[ -z $line ]]; then
            missing="/${expected[index + 2]}/ in ${expected[index]}"
            break
        fi
        [[ -z $shown ]] && shown=$line
    done
    if ((status == 0)); then
        verdict="MISSED, the check passed: $(grep -h -m 1 '^PASS ' "$folder/bad.log")"
    elif [[ -n $missing ]]; then
        verdict="WRONG REASON, no line $missing; it printed: $(first_fault "$folder/bad.log")"
    else
        verdict="rejected as expected: $(sed 's/^ *//' <<< "$shown")"
        for ((index = 0; index < ${#unexpected[@]}; index += 2)); do
            line=$(find_line "${unexpected[index]}" "" "${unexpected[index + 1]}")
            if [[ -n $line ]]; then
                verdict="WRONG REASON, it also printed: $(sed 's/^ *//' <<< "$line")"
                break
            fi
        done
    fi

    # the same check on the unmodified input where asked for; the fault's lines must not appear there
    good=""
    if [[ " $good_checks " == *" $check "* || " $good_checks " == *" all "* ]]; then
        good_folder=$build/good-$check
        if [[ -z ${good_runs[$check]:-} ]]; then
            rm -rf "$good_folder"
            start=$SECONDS
            run_check "$check" "$good_folder" "$database" "$rtl"
            good_status=$?
            good_seconds=$((SECONDS - start))
            if ((good_status == 0)); then
                good_runs[$check]="good input passed (${good_seconds} s)"
            else
                good_runs[$check]="good input failed too (${good_seconds} s): $(first_fault "$good_folder.log")"
            fi
        fi
        good="; ${good_runs[$check]}"
        for ((index = 0; index < ${#expected[@]}; index += 3)); do
            log=${expected[index]/"$folder/bad/"/"$good_folder/"}
            if [[ $verdict == rejected* && -n $(find_line "$log" "${expected[@]:index + 1:2}") ]]; then
                verdict="NOT SPECIFIC, the good input prints the same fault in $log"
            fi
        done
    fi

    echo "bad-inputs $name: $verdict (${bad_seconds} s); fault: $fault$good"
    [[ $verdict == rejected* ]] || failed_cases+=("$name")
done

if ((${#failed_cases[@]})); then
    echo "FAIL bad-inputs: ${#failed_cases[@]} of ${#cases[@]} cases not rejected for their fault: ${failed_cases[*]}"
    exit 1
fi
echo "PASS bad-inputs: all ${#cases[@]} cases rejected for their fault"
