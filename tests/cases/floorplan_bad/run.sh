#!/bin/sh
# Floorplan check on bad layouts
cd "$(dirname "$0")/../../.." || exit 1
cases=tests/cases/floorplan_bad
logs=build/floorplan_bad
mkdir -p "$logs" || exit 1
misses=""
expected=""
reported=""

# Run the check on one case and hold each named item to FAIL
check_case() {
    name=$1
    def=$2
    config=$3
    shift 3
    log=$logs/$name.log
    echo "floorplan bad case: $name, $def with ${config:-the flow's settings}"
    status=0
    DEF=$def FLOORPLAN_CONFIG=$config SCAN_EN_TREE=$cases/scan_en_tree.tsv \
        openroad -no_init -threads 2 -exit flow/check_floorplan.tcl > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        echo "  the check exited 0 on a bad layout"
        misses="$misses $name:exit"
    fi
    if ! grep -q '^check_floorplan: [0-9]* failed$' "$log"; then
        echo "  the check stopped before its summary, see $log"
        misses="$misses $name:summary"
    fi

    for item in "$@"; do
        verdict=$(awk -v item="$item:" '($1 == "PASS" || $1 == "FAIL") && $2 == item { printf "%s%s", sep, $1; sep = "," }' "$log")
        if [ "$verdict" = FAIL ]; then
            grep "^FAIL $item: " "$log" | sed 's/^/  /'
        else
            echo "  ${verdict:-MISSING} $item"
            misses="$misses $name:$item=${verdict:-MISSING}"
        fi
    done

    expected="$expected $*"
    reported="$reported $(awk '$1 == "PASS" || $1 == "FAIL" { sub(/:$/, "", $2); print $2 }' "$log")"
}

# Break every item of the layout under the flow's settings
check_case layout $cases/bad.def "" \
    outline.aspect utilization macros.halo macros.grid macros.orientation \
    macros.pin_edge_distance pins.sides pins.clock_centre pins.order pins.eco_room \
    scan.chains scan.balance scan.ends supply.top_layers routing.layers

# Move the settings off target
check_case settings $cases/bad.def $cases/bad_config.tcl \
    settings.utilization settings.halo settings.signal_layers settings.supply_layers \
    settings.chains

# Put a signal pin on M1 with no wire anywhere
check_case pin_layer $cases/pin_layer.def "" \
    routing.layers

# Take a spare gate off its tie, one spare flop off the chains and the
# other onto a gated leaf, give a clock buffer spare flops alone, put no
# ungated register near them, and abut the module's cells
check_case spares $cases/spares.def "" \
    spares.modules spares.chains spares.clock spares.sinks spares.access

# Give the scan_en port a tree buffer that the layout does not hold
check_case scan_tree $cases/spares.def "" \
    scan.enable_tree

# Find items that no case expects to fail
uncovered=""
for item in $(printf '%s\n' $reported | sort -u); do
    case " $expected " in
        *" $item "*) ;;
        *) uncovered="$uncovered $item" ;;
    esac
done
if [ -n "$uncovered" ]; then
    echo "floorplan bad case: items that no case breaks:$uncovered"
fi

if [ -n "$misses" ] || [ -n "$uncovered" ]; then
    echo "floorplan bad case: FAIL, not failed as expected:$misses$uncovered"
    exit 1
fi
echo "floorplan bad case: every item failed as expected"
