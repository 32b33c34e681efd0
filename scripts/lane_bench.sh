#!/bin/bash
# Builds and runs the lane partition testbench. With --mutants, each mutant must fail a run.
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/verif/lane
runs=(records core_reset)
seeded_runs=(stopped_power_up late_clock)
seeds=200
mutants=false
[ "${1:-}" = --mutants ] && mutants=true
mkdir -p "$out"

fail() {
    echo "lane_bench: $*" >&2
    exit 1
}

mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('designs/frlt_lane.json'))['files']))")
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in designs/frlt_lane.json"

build() {
    local dir=$1
    shift
    mkdir -p "$dir"
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-INITIALDLY -Wno-ZERODLY \
        --top-module frlt_lane_tb --Mdir "$dir/obj" -o frlt_lane_tb \
        tb/models/ICGx1_ASAP7_75t_L.v "$@" tb/frlt_lane_tb.sv > "$dir/build.log" 2>&1
}

# Verilator's own lines start with "- " and are left out of the run's last line.
run() {
    local dir=$1 test=$2 log=$3 start
    shift 3
    start=$(date +%s%N)
    timeout 60 "$dir/obj/frlt_lane_tb" +test="$test" "$@" +verilator+quiet > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    reason=$(grep -m 1 '^BENCH FAIL' "$log" || echo "no verdict (timeout or crash)")
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    [ "$last" = "BENCH PASS" ]
}

# Unchanged RTL
build "$out" "${sources[@]}" || fail "build failed (see $out/build.log)"
for test in "${runs[@]}"; do
    if run "$out" "$test" "$out/$test.log"; then
        echo "test=$test: BENCH PASS in $milliseconds ms"
    else
        fail "test=$test on the unchanged RTL: $reason (see $out/$test.log)"
    fi
done

# Random power-ups: every register starts at a value drawn from the seed
mkdir -p "$out/seeds"
seeded_failures=0
for test in "${seeded_runs[@]}"; do
    failed=0
    first=""
    start=$(date +%s%N)
    for seed in $(seq 1 $seeds); do
        log=$out/seeds/$test.$seed.log
        run "$out" "$test" "$log" +verilator+rand+reset+2 +verilator+seed+$seed && continue
        failed=$((failed + 1))
        [ -n "$first" ] || first="seed $seed: $reason (see $log)"
    done
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    if [ $failed -eq 0 ]; then
        echo "test=$test: BENCH PASS on all $seeds seeds in $milliseconds ms"
    else
        echo "test=$test: $failed of $seeds seeds failed, the first $first" >&2
        seeded_failures=$((seeded_failures + 1))
    fi
done
[ $seeded_failures -eq 0 ] || fail "$seeded_failures seeded runs failed on the unchanged RTL"
$mutants || exit 0

# Mutants: name, file, sed edit
mutant_list=(
    "rs_search_cut_head|frlt_rs_search.sv|s/^\( *\)end else if (emit_cut) begin\$/\1end else if (1'b0) begin/"
    "ebuf_read_core_reset|frlt_ebuf.sv|s/^\( *assign rd_reset = \)core_reset | ~lane_rst_n_core;/\11'b0 | ~lane_rst_n_core;/"
)
survived=0
for entry in "${mutant_list[@]}"; do
    IFS='|' read -r name file edit <<< "$entry"
    dir=$out/mutants/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp rtl/*.sv "$dir/rtl/"
    sed -i "$edit" "$dir/rtl/$file"
    changed=$(diff "rtl/$file" "$dir/rtl/$file" | grep -c '^>')
    [ "$changed" -eq 1 ] || fail "mutant $name: the edit changed $changed lines of $file, expected 1"
    build "$dir" "${sources[@]/#rtl\//$dir/rtl/}" || fail "mutant $name: build failed (see $dir/build.log)"

    caught=""
    for test in "${runs[@]}"; do
        run "$dir" "$test" "$dir/$test.log" && continue
        caught="$caught test=$test"
        echo "  $name, test=$test: $reason"
    done
    if [ -n "$caught" ]; then
        echo "$name: caught by$caught"
    else
        echo "$name: SURVIVED"
        survived=$((survived + 1))
    fi
done
[ $survived -eq 0 ] || fail "$survived mutants survived"
