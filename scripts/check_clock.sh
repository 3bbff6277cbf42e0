#!/usr/bin/env bash
# Clock tree of one database in every mode and corner, judged by scripts/check_clock.tcl
set -u

database=$1
runs=${CLOCK_RUNS:-func:ss func:ff shift:ss shift:ff}
export CLOCK_WORK=${CLOCK_WORK:-${RUN:-build/flow}/check_clock}
mkdir -p "$CLOCK_WORK"

failed=0
figures=""
for run in $runs; do
    mode=${run%%:*}
    corner=${run##*:}
    log=$CLOCK_WORK/$(basename "$database" .odb)_${mode}_$corner.log
    CLOCK_DB=$database CLOCK_MODE=$mode CLOCK_CORNER=$corner timeout 3600 \
        openroad -no_init -exit scripts/check_clock.tcl > "$log" 2>&1
    grep "^$mode $corner: " "$log"
    result=$(grep -m1 "^check_clock $mode $corner \(PASS\|FAIL\)" "$log")
    echo "${result:-check_clock $mode $corner: no result, see $log}"
    case "$result" in
        *" PASS: "*) figures="$figures; $mode $corner ${result#*PASS: }" ;;
        *) failed=$((failed + 1)) ;;
    esac
done

if [ "$failed" -gt 0 ]; then
    echo "check_clock FAIL: $failed of $(echo $runs | wc -w) mode and corner runs failed on $database"
    exit 1
fi
echo "check_clock PASS: ${figures#; }"
