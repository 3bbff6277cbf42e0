#!/usr/bin/env bash
# Four-state reset simulation of each netlist given, in Icarus with the kit's cell models
set -u

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
work=${XCHECK_WORK:-${RUN:-build/flow}/xcheck}
mkdir -p "$work"

if [ $# -eq 0 ]; then
    echo "xcheck FAIL: no netlist given"
    exit 1
fi

# Both resets start at power-up, and then again with the core reset started late, so that it ends after the control reset.
starts="0 6"

runs=0
failed=0
for netlist in "$@"; do
    name=$(basename "$netlist" .v)
    if [ ! -f "$netlist" ]; then
        echo "xcheck $name: netlist $netlist is missing"
        failed=$((failed + 1))
        continue
    fi

    # Only the flops and latches take UNIT_DELAY, so a delay of 1 ns from clock to output keeps the
    # zero-delay clock tree and gates free of races.
    if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o "$work/$name.vvp" \
            tests/xcheck_tb.v "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.v \
            > "$work/$name.compile.log" 2>&1; then
        echo "xcheck $name: does not compile, see $work/$name.compile.log"
        failed=$((failed + 1))
        continue
    fi

    for start in $starts; do
        log=$work/$name.start$start.log
        runs=$((runs + 1))
        timeout 1200 vvp -n "$work/$name.vvp" +core_reset_start=$start > "$log" 2>&1
        result=$(grep -m1 "^xcheck " "$log")
        echo "$name, core reset from cycle $start: ${result:-no result line, see $log}"
        grep "^cycle " "$log" | head -5 | sed 's/^/    /'
        case "$result" in
            "xcheck PASS:"*) ;;
            *) failed=$((failed + 1)) ;;
        esac
    done
done

if [ "$failed" -eq 0 ]; then
    echo "xcheck PASS: $runs of $runs runs kept every control output known after reset"
else
    echo "xcheck FAIL: $failed runs or netlists with an unknown control output or a failed transfer"
    exit 1
fi
