#!/usr/bin/env bash
# scripts/signoff_all.sh OUT [STEP..]
# Builds every level to GDS, runs the whole sign-off of each and then the project's own scripts
# on the routed levels. Each step runs under a time limit and must print its verdict; the run
# goes on after a failed step, so that one summary lists every verdict, and exits 1 if any
# step failed, timed out or printed no verdict.
set -uo pipefail

out=$1
shift
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=0

# step NAME MINUTES COMMAND: runs COMMAND under the limit, its output in OUT/NAME.log
step() {
    local name=$1 minutes=$2 command=$3 start status
    if [ -n "${only:-}" ] && [[ " $only " != *" $name "* ]]; then return 0; fi
    start=$(date +%s)
    echo "== $name: $command" | tee -a "$out/progress.log"
    timeout --kill-after=60 "$((minutes * 60))" bash -c "$command" > "$out/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    if [ $status -eq 124 ] || [ $status -eq 137 ]; then
        verdict="FAIL (timed out after $minutes min)"
    elif [ $status -ne 0 ]; then
        verdict="FAIL (exit $status)"
    else
        runs=runs
        grade=
        case $name in
            *_1200) runs=runs/grade_1200; grade=_1200 ;;
        esac
        verdict=$(verdict_${name/_1200/} "$out/$name.log")
    fi
    case $verdict in PASS*) ;; *) failed=1 ;; esac
    printf '%-16s %6d s  %s\n' "$name" "$seconds" "$verdict" | tee -a "$summary" "$out/progress.log"
}

# verdicts, each read from its step's log
need() {
    local log=$1 count=$2 pattern=$3 found
    found=$(grep -c -E "$pattern" "$log")
    [ "$found" -eq "$count" ]
}

built() {
    local level=$1
    if [ -s build/$level/6_final.gds ] && [ build/$level/6_final.gds -nt build/$level/6_final.def ]; then
        echo "PASS: build/$level/6_final.gds, $(stat -c %s build/$level/6_final.gds) bytes"
    else
        echo "FAIL: no GDS newer than the final DEF of $level"
    fi
}
verdict_tile() { built adccal_tile$grade; }
verdict_top() { built adccal$grade; }

signed_off() {
    local line
    line=$(grep -a '^SIGNOFF ' "$1" | tail -n 1)
    case $line in
        "SIGNOFF PASS"*) echo "PASS: $line" ;;
        SIGNOFF*) echo "FAIL: $line" ;;
        *) echo "FAIL: no verdict line" ;;
    esac
}
verdict_tile_signoff() { signed_off "$1"; }
verdict_top_signoff() { signed_off "$1"; }
verdict_signoff() { signed_off "$1"; }

verdict_flat_timing() {
    if need "$1" 2 '^flat_timing at (SS|FF): exit 0,'; then
        echo "PASS: $(grep -h -E '^(setup|hold) ' $runs/flat_timing_ss.txt | head -2 | awk '{printf "SS %s %s ps; ", $1, $2}')$(grep -h -E '^hold ' $runs/flat_timing_ff.txt | head -1 | awk '{printf "FF %s %s ps", $1, $2}')"
    else
        echo "FAIL: not both corners passed"
    fi
}

verdict_loop_report() {
    local expected found worst
    expected=$(sed -n 's/^Accumulators expected: \([0-9]*\) .*/\1/p' $runs/loop_report.txt)
    found=$(sed -n 's/.*With a feedback path: \([0-9]*\)\..*/\1/p' $runs/loop_report.txt)
    worst=$(sed -n 's/^Worst feedback slack: \(-\?[0-9.]*\) ps.*/\1/p' $runs/loop_report.txt)
    if ! need "$1" 1 '^loop_report at SS: exit 0,'; then
        echo "FAIL: no passing loop report"
    elif [ -z "$found" ] || [ -z "$worst" ] || [ "$expected" != 384 ] || [ "$found" -lt 384 ]; then
        echo "FAIL: ${found:-no} of ${expected:-no} accumulators with a feedback path"
    elif awk -v slack="$worst" 'BEGIN { exit !(slack < 0) }'; then
        echo "FAIL: worst feedback slack $worst ps"
    else
        echo "PASS: $found of 384 accumulators, worst slack $worst ps"
    fi
}

verdict_vt_final() {
    if need "$1" 2 '^PASS vt'; then
        echo "PASS: SLVT $(grep -h '^PASS vt' "$1" | sed -E 's/^PASS vt: ([a-z0-9_]+), SLVT [0-9]+ of [0-9]+ cells \(([0-9.]+%)\).*/\1 \2/' | paste -sd, - | sed 's/,/, /g')"
    else
        echo "FAIL: not two passing levels"
    fi
}

verdict_clock_report() {
    if need "$1" 4 '^clock_tree at (SS|FF): exit 0,'; then
        echo "PASS: two levels at SS and FF within their skew limits"
    else
        echo "FAIL: not four passing reports"
    fi
}

verdict_scan_shift() {
    if need "$1" 2 '^scan shift of .*: trace exit 0, simulation exit 0' && need "$1" 2 'SCAN SHIFT PASS'; then
        echo "PASS: every chain of both final netlists"
    else
        echo "FAIL: not both levels passed"
    fi
}

verdict_reset_sim() {
    if need "$1" 1 '^reset simulation: exit 0' && need "$1" 1 'RESET SIM PASS'; then
        echo "PASS: no unknown control output"
    else
        echo "FAIL: no passing verdict"
    fi
}

verdict_bench_checks() {
    if ! need "$1" 1 '^late irq clear: found'; then
        echo "FAIL: the late irq clear was not found"
    elif need "$1" 6 '^bench config from start [0-9]+: exit 0, BENCH PASS' && need "$1" 2 '^late trim clear from start [0-9]+: found at edge 6'; then
        echo "PASS: six random starts, and the late trim clear found at edge 6 and the late irq clear"
    else
        echo "FAIL: not every start passed, or a fault was not found"
    fi
}

verdict_invariants() {
    if need "$1" 2 '^[a-z_]+ invariant [a-z_]+_proof: exit 0,' && need "$1" 2 '^[a-z_]+ invariant [a-z_]+_fault: exit 2,' \
        && need "$1" 2 '^DONE \(PASS, rc=0\)' && need "$1" 2 '^DONE \(FAIL, rc=2\)'; then
        echo "PASS: both invariants proved from reset, and both failed on their faults"
    else
        echo "FAIL: a proof missing, or a fault not found"
    fi
}

verdict_routed_check() {
    if need "$1" 2 "^PASSED \\(build/adccal(_tile)?$grade/6_final.def\\)"; then
        echo "PASS: both routed levels$([ -n "$grade" ] && echo " of the 1.2 GHz grade")"
    else
        echo "FAIL: not both routed levels passed"
    fi
}

verdict_layout_digest() {
    if need "$1" 2 '^PASS layout digest: ' && need "$1" 1 '^layout digest with a moved pin: found'; then
        echo "PASS: both tops' die area, rows and pins equal release 1.4's, and a moved pin is found"
    else
        echo "FAIL: a top's die area, rows or pins differ from release 1.4's, or the moved pin was not found"
    fi
}

verdict_tile_power() {
    if need "$1" 3 "^tile power reference: .* equals release 1.4's" && need "$1" 1 '^PASS tile power proof: 9 jobs proved' \
        && need "$1" 2 '^tile power fault [a-z_]+: found' \
        && need "$1" 1 '^tile sums: exit 0, BENCH PASS' && need "$1" 1 '^tile sums fault: found'; then
        echo "PASS: the tile proved equal to release 1.4's, its sums test passes, and each fault is found"
    else
        echo "FAIL: a proof or the sums test failed, or a fault was not found"
    fi
}

verdict_power_windows() {
    if need "$1" 1 '^power windows: 8 files equal signoff/windows' && need "$1" 1 '^power windows with one bound moved: found'; then
        echo "PASS: both benches give the committed windows, and a moved bound is found"
    else
        echo "FAIL: a window differs, or the moved bound was not found"
    fi
}

verdict_power_typical() {
    if need "$1" 4 '^SIGNOFF PARTIAL ' && need "$1" 4 '^power census of .*: exit 0,'; then
        echo "PASS: the four typical-window runs and their census"
    else
        echo "FAIL: a typical-window run or its census failed"
    fi
}

verdict_power_targets() {
    if need "$1" 8 '^power census of .*: exit 0,' && need "$1" 2 '^PASS power targets' \
        && need "$1" 2 '^power targets [0-9]+ against a copy 30% lower: found'; then
        echo "PASS: $(grep -h '^logic power, ' "$1" | head -4 | awk '{print $3, $NF}' | paste -sd, - | sed 's/,/, /g')"
    else
        echo "FAIL: a target missed, a census failed, or the fault was not found"
    fi
}

only="$*"

# layout of every level, tiles first, since the tops read their views, then both tops against
# release 1.4's pins, rows and die area
step tile 90 "make tile"
step top 120 "make top"
step tile_1200 90 "make tile_1200"
step top_1200 120 "make top_1200"
step layout_digest 10 "make layout-digest layout-digest-fault"

# whole sign-off of each level of both grades, one at a time
step tile_signoff 60 "make adccal_tile-signoff"
step top_signoff 150 "make adccal-signoff"
step tile_1200_signoff 60 "make adccal_tile_1200-signoff"
step top_1200_signoff 150 "make adccal_1200-signoff"

# the project's own scripts on the routed levels of the 1.125 GHz grade
# Both grades' tops have the same sources and bench, so the simulations and proofs of the RTL
# run once, here.
step flat_timing 30 "make flat-timing"
step loop_report 30 "make loop-report"
step vt_final 20 "make vt-final"
step clock_report 30 "make clock-report"
step scan_shift 30 "make scan-shift"
step reset_sim 20 "make reset-sim"
step bench_checks 20 "make power-up-starts late-trim-fault late-irq-fault"
step invariants 30 "make invariants invariants-fault"
step routed_check 20 "make adccal_tile-check-routed adccal-check-routed"

# the tile's gated accumulators, its own test, and power on both windows against release 1.4's
step tile_power 30 "make tile-power-reference tile-power-proof tile-power-proof-faults tile-sums tile-sums-fault"
step power_windows 20 "make power-windows power-windows-fault"
step power_typical 120 "make power-typical"
step power_targets 60 "make power-census-all power-targets power-targets-fault"

# the same on the 1.2 GHz grade
step flat_timing_1200 30 "make flat-timing GRADE=1200"
step loop_report_1200 30 "make loop-report GRADE=1200"
step vt_final_1200 20 "make vt-final GRADE=1200"
step clock_report_1200 30 "make clock-report GRADE=1200"
step scan_shift_1200 30 "make scan-shift GRADE=1200"
step routed_check_1200 20 "make adccal_tile_1200-check-routed adccal_1200-check-routed"

echo | tee -a "$summary"
if [ $failed -eq 0 ]; then
    echo "make signoff: every step passed" | tee -a "$summary"
else
    echo "make signoff: FAILED" | tee -a "$summary"
fi
exit $failed
