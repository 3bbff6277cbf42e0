#!/usr/bin/env bash
# Each RTL fault kept as a patch must fail its testbench run, and that run must pass on rtl/ as it is
set -u

work=${BUILD:-build}/mutant_cases
kit=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# PATCH:TEST pairs, the committed ones unless given
if [ $# -gt 0 ]; then
    cases=("$@")
else
    cases=(tests/cases/mutant_scheduler_pointer_reset.patch:arbitration
           tests/cases/mutant_tick_div_byte0.patch:registers)
fi

fail() {
    echo "mutant_cases FAIL: $1"
    exit 1
}

for tool in verilator python3 patch timeout; do
    command -v "$tool" > /dev/null || fail "$tool is missing"
done
[ -f "$kit/sky130_fd_sc_hd.v" ] || fail "no cell models under $kit"

design() {
    python3 -c "import json, sys; d = json.load(open('design.json')); print($1)" "${@:2}"
}

design_files=$(design '" ".join(d["files"])') || fail "design.json gives no design files"
bench_files=$(design '" ".join(d["bench"]["files"])') || fail "design.json gives no bench files"
bench_top=$(design 'd["bench"]["top"]') || fail "design.json gives no bench top"
timescale=$(design 'd["bench"]["timescale"]') || fail "design.json gives no bench timescale"
period=$(design 'd["clocks"][0]["period_ns"]') || fail "design.json gives no clock period"

# The clock gate takes the kit's functional cell model, which needs FUNCTIONAL and UNIT_DELAY. The
# bench's main process compiles to one very large function, so the C++ is built without optimization
# to keep each build near half a minute.
build() {
    local source=$1
    local out=$2
    local files=()
    for file in $design_files; do
        files+=("$source/$file")
    done
    rm -rf "$out/obj"
    mkdir -p "$out"
    verilator --binary --timing --timescale "$timescale" --top-module "$bench_top" -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= -j "${NUM_THREADS:-8}" -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
        --Mdir "$out/obj" -o bench "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/models/*.v "${files[@]}" \
        $bench_files > "$out/build.log" 2>&1
}

# prints the run's last line of its own, and returns 0 only for a clean BENCH PASS
run() {
    local binary=$1
    local plusargs=$2
    local log=$3
    local status
    local last
    timeout 300 "$binary" $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    echo "${last:-no output}"
    [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"
}

# unpatched bench
build . "$work/unpatched" || fail "the unpatched bench does not build, see $work/unpatched/build.log"

failed=0
for entry in "${cases[@]}"; do
    patch_file=${entry%:*}
    test_name=${entry##*:}
    name=$(basename "$patch_file" .patch)
    plusargs=$(design 'next((p for p in d["bench"]["plusargs"] if "+test=" + sys.argv[1] in p.split()), "")' \
        "$test_name")
    if [ -z "$plusargs" ]; then
        echo "mutant_cases $name: design.json has no run +test=$test_name"
        failed=$((failed + 1))
        continue
    fi

    # the run on rtl/
    result=$(run "$work/unpatched/obj/bench" "$plusargs" "$work/unpatched/$test_name.log")
    if [ $? -ne 0 ]; then
        echo "mutant_cases $name: $plusargs fails without the patch: $result"
        failed=$((failed + 1))
        continue
    fi

    # patched copy of rtl/
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    if ! patch -p1 --forward --batch --no-backup-if-mismatch -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1; then
        echo "mutant_cases $name: $patch_file does not apply, see $copy/patch.log"
        failed=$((failed + 1))
        continue
    fi
    if diff -rq rtl "$copy/rtl" > /dev/null; then
        echo "mutant_cases $name: $patch_file changes nothing in rtl/"
        failed=$((failed + 1))
        continue
    fi
    if ! build "$copy" "$copy"; then
        echo "mutant_cases $name: the patched bench does not build, see $copy/build.log"
        failed=$((failed + 1))
        continue
    fi

    # the run on the patched copy
    if result=$(run "$copy/obj/bench" "$plusargs" "$copy/$test_name.log"); then
        echo "mutant_cases $name: $plusargs passes with the patch, so the fault is not caught"
        failed=$((failed + 1))
        continue
    fi
    echo "mutant_cases $name: $plusargs passes without the patch and ends with it in: $result"
    grep -m 3 "BENCH FAIL" "$copy/$test_name.log" | sed 's/^/    /'
done

if [ "$failed" -gt 0 ]; then
    echo "mutant_cases FAIL: $failed of ${#cases[@]} cases not shown caught"
    exit 1
fi
echo "mutant_cases PASS: ${#cases[@]} of ${#cases[@]} faults caught by their runs, which pass on rtl/"
