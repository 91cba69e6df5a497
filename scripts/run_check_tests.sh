#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

python=${PYTHON:-python3}
cases=tests/cases/checks
tile_lefs=(--lef $cases/tile_aligned.lef --lef $cases/fixture_ram.lef)
failed=0
total=0

# Runs one check and wants its exit code and every listed line of its output.
#   expect NAME CODE LINE... -- COMMAND...
expect() {
    local name=$1 code=$2
    shift 2
    local lines=()
    while [ "$1" != "--" ]; do
        lines+=("$1")
        shift
    done
    shift
    local output status missing=""
    output=$("$python" "$@" 2>&1)
    status=$?
    for line in "${lines[@]}"; do
        grep -qxF -- "$line" <<<"$output" || missing="$missing [$line]"
    done
    total=$((total + 1))
    if [ "$status" -eq "$code" ] && [ -z "$missing" ]; then
        printf 'ok      %-40s exit %d\n' "$name" "$status"
    else
        failed=$((failed + 1))
        printf 'FAILED  %-40s exit %d, %d wanted%s\n' "$name" "$status" "$code" "${missing:+, missing$missing}"
        sed 's/^/        /' <<<"$output"
    fi
}

# PIN ALIGNMENT
expect pin_alignment/lef_aligned 0 "FIGURE misaligned_pins 0" -- \
    scripts/check_pin_alignment.py --lef $cases/tile_aligned.lef --column-pitch 6.912 --row-pitch 6.912 \
    --tracks-def $cases/tile_good.def
expect pin_alignment/lef_misaligned 1 "FIGURE misaligned_pins 3" -- \
    scripts/check_pin_alignment.py --lef $cases/tile_misaligned.lef --column-pitch 6.912 --row-pitch 6.912
expect pin_alignment/lef_pitch_off_grid 1 "FIGURE off_grid_pitches 1" -- \
    scripts/check_pin_alignment.py --lef $cases/tile_aligned.lef --column-pitch 6.900 --row-pitch 6.912
expect pin_alignment/top_good 0 "FIGURE misaligned_pins 0" "FIGURE unjoined_pairs 0" "FIGURE pairs_through_repeaters 1" -- \
    scripts/check_pin_alignment.py --def $cases/top_good.def "${tile_lefs[@]}"
expect pin_alignment/top_bad 1 "FIGURE misaligned_pins 12" "FIGURE unjoined_pairs 1" \
    "FIGURE unplanned_connections 1" -- \
    scripts/check_pin_alignment.py --def $cases/top_bad.def "${tile_lefs[@]}"
expect pin_alignment/missing_def 2 -- \
    scripts/check_pin_alignment.py --def $cases/missing.def "${tile_lefs[@]}"

# PINS OF A DERIVATIVE
shift_cases=$cases/pin_shift
expect pin_shift/good 0 "FIGURE pins_off_place 0" -- scripts/check_pin_shift.py --reference $shift_cases/block.csv \
    --pins $shift_cases/good.csv --shift 10 --free adc_valid
expect pin_shift/west_moved 1 "FIGURE pins_off_place 1" -- scripts/check_pin_shift.py --reference $shift_cases/block.csv \
    --pins $shift_cases/west_moved.csv --shift 10 --free adc_valid
expect pin_shift/south_kept 1 "FIGURE pins_off_place 1" -- scripts/check_pin_shift.py --reference $shift_cases/block.csv \
    --pins $shift_cases/south_kept.csv --shift 10 --free adc_valid
expect pin_shift/valid_not_free 1 "FIGURE pins_off_place 1" -- scripts/check_pin_shift.py --reference $shift_cases/block.csv \
    --pins $shift_cases/good.csv --shift 10
expect pin_shift/reordered 1 "  1 pins differ in edge, position, name, direction or layer" -- scripts/check_pin_shift.py \
    --reference $shift_cases/block.csv --pins $shift_cases/reordered.csv --shift 10 --free adc_valid
expect pin_shift/missing 2 -- scripts/check_pin_shift.py --reference $shift_cases/block.csv \
    --pins $shift_cases/missing.csv --shift 10

# TABLE BANK PAIRS OF THE LONG-TABLE DERIVATIVE
pairs=$cases/bank_pairs
expect bank_pairs/good 0 "FIGURE bank_pairs_misplaced 0" -- scripts/check_bank_pairs.py --def $pairs/good.def \
    --lef $cases/fixture_ram.lef --master fixture_ram
expect bank_pairs/crossed 1 "FIGURE bank_pairs_misplaced 3" -- scripts/check_bank_pairs.py --def $pairs/crossed.def \
    --lef $cases/fixture_ram.lef --master fixture_ram
expect bank_pairs/rows_swapped 1 "FIGURE bank_pairs_misplaced 2" -- scripts/check_bank_pairs.py \
    --def $pairs/rows_swapped.def --lef $cases/fixture_ram.lef --master fixture_ram
expect bank_pairs/missing 2 -- scripts/check_bank_pairs.py --def $pairs/missing.def --lef $cases/fixture_ram.lef

# MARGINS OF A LATER RELEASE
margins=$cases/margins
expect margins/better 0 "FIGURE margins_lost 0" -- scripts/check_margins.py --reference-flat $margins/reference \
    --reference-table $margins/table_reference.rst --flat $margins/better --table $margins/table_better.rst
expect margins/flat_setup_lost 1 "FIGURE margins_lost 1" "FAIL worst setup_slack: 8.4 ps (func_ss) against 8.7 ps (func_ss)" -- \
    scripts/check_margins.py --reference-flat $margins/reference --reference-table $margins/table_reference.rst \
    --flat $margins/worse --table $margins/table_better.rst
expect margins/class_hold_lost 1 "FIGURE margins_lost 1" -- scripts/check_margins.py --reference-flat $margins/reference \
    --reference-table $margins/table_reference.rst --flat $margins/better --table $margins/table_worse.rst
expect margins/missing_run 2 -- scripts/check_margins.py --reference-flat $margins/reference \
    --reference-table $margins/table_reference.rst --flat $margins/missing --table $margins/table_better.rst

# SLVT SHARE
expect slvt/netlist_good 0 "FIGURE slvt_pct 20.00" -- scripts/check_slvt.py --netlist $cases/netlist_good.v
expect slvt/netlist_bad 1 "FIGURE slvt_pct 60.00" -- scripts/check_slvt.py --netlist $cases/netlist_bad.v
expect slvt/def_good 0 "FIGURE slvt_pct 11.76" -- scripts/check_slvt.py --def $cases/tile_good.def
expect slvt/def_bad 1 "FIGURE slvt_pct 100.00" -- scripts/check_slvt.py --def $cases/tile_bad.def
expect slvt/unreadable_def 2 -- scripts/check_slvt.py --def $cases/unreadable.def

# UTILIZATION
expect utilization/tile_good 0 "FIGURE utilization_pct 66.67" -- \
    scripts/check_utilization.py --level tile --def $cases/tile_good.def
expect utilization/tile_bad 1 "FIGURE utilization_pct 41.67" -- \
    scripts/check_utilization.py --level tile --def $cases/tile_bad.def
expect utilization/top_good 0 "FIGURE utilization_pct 61.98" -- \
    scripts/check_utilization.py --level top --def $cases/top_good.def "${tile_lefs[@]}"
expect utilization/top_bad 1 "FIGURE utilization_pct 43.73" -- \
    scripts/check_utilization.py --level top --def $cases/top_bad.def "${tile_lefs[@]}"
expect utilization/unreadable_def 2 -- \
    scripts/check_utilization.py --level tile --def $cases/unreadable.def

# CHANNELS
expect channels/good 0 "FIGURE max_channel_um 1.782" "FIGURE off_grid_tiles 0" -- \
    scripts/check_channels.py --def $cases/top_good.def "${tile_lefs[@]}" --columns 2
expect channels/bad 1 "FIGURE max_channel_um 10.422" "FIGURE off_grid_tiles 3" -- \
    scripts/check_channels.py --def $cases/top_bad.def "${tile_lefs[@]}" --columns 2
expect channels/no_tile_lef 2 -- \
    scripts/check_channels.py --def $cases/top_good.def --lef $cases/fixture_ram.lef --columns 2

# FLOORPLAN
expect floorplan/tile_good 0 "FIGURE floorplan_problems 0" "FIGURE scan_chains 4" -- \
    scripts/check_floorplan.py --level tile --def $cases/tile_good.def --mid-window 0.3 --chains 4
expect floorplan/tile_bad 1 "FIGURE pins_wrong_side 2" "FIGURE nets_above_top_layer 1" "FIGURE scan_chains 3" \
    "FIGURE floorplan_problems 6" -- \
    scripts/check_floorplan.py --level tile --def $cases/tile_bad.def --mid-window 0.3 --chains 4
expect floorplan/top_good 0 "FIGURE floorplan_problems 0" -- \
    scripts/check_floorplan.py --level top --def $cases/top_good.def "${tile_lefs[@]}" --halo 0.5 --macros 4
expect floorplan/top_bad 1 "FIGURE pins_wrong_side 1" "FIGURE pins_wrong_layer 2" "FIGURE pins_outside_column 1" \
    "FIGURE macros_wrong_orientation 1" "FIGURE macro_pairs_not_facing 1" "FIGURE macros_without_keepout 2" \
    "FIGURE nets_above_top_layer 1" "FIGURE floorplan_problems 11" -- \
    scripts/check_floorplan.py --level top --def $cases/top_bad.def "${tile_lefs[@]}" --halo 0.5 --macros 4
expect floorplan/top_lone_east 0 "FIGURE macro_pairs_not_facing 0" "FIGURE floorplan_problems 0" -- \
    scripts/check_floorplan.py --level top --def $cases/top_lone_east.def "${tile_lefs[@]}" --halo 0.5 --macros 3
expect floorplan/top_lone_west 1 "FIGURE macro_pairs_not_facing 1" "FIGURE floorplan_problems 1" -- \
    scripts/check_floorplan.py --level top --def $cases/top_lone_west.def "${tile_lefs[@]}" --halo 0.5 --macros 3
expect floorplan/unreadable_def 2 -- \
    scripts/check_floorplan.py --level tile --def $cases/unreadable.def

# PIN ORDER
expect pin_order/stale_file 1 "FIGURE pins 29" -- \
    scripts/pin_order.py --def $cases/tile_good.def --check doc/pins/fjc_tile_pins.csv

# BOUNDARY TABLE
boundary=$cases/boundary
expect boundary_table/good 0 "BOUNDARY TABLE: PASS" -- \
    scripts/boundary_table.py --flat $boundary/good --tile-netlist $boundary/tile.v --out /tmp/boundary_table_test.rst
expect boundary_table/negative_slack 1 "FAILED: vertical_7_to_8: hold -1.5 ps in shift_ff" -- \
    scripts/boundary_table.py --flat $boundary/negative --tile-netlist $boundary/tile.v --out /tmp/boundary_table_test.rst
expect boundary_table/missing_class 1 "FAILED: table_read: missing from a run" -- \
    scripts/boundary_table.py --flat $boundary/missing_class --tile-netlist $boundary/tile.v --out /tmp/boundary_table_test.rst
expect boundary_table/missing_run 2 -- \
    scripts/boundary_table.py --flat $boundary/none --tile-netlist $boundary/tile.v --out /tmp/boundary_table_test.rst

# BUDGET TABLE
budgets=$cases/budgets
expect budgets/good 0 "LIBERTY BUDGETS: PASS" -- \
    scripts/liberty_budgets.py --views $budgets/good --references $budgets/good --out /tmp/budgets_table_test.rst
expect budgets/late_adc 1 "FAILED: ADC bus at SS: margins -72.1 / 360.0 ps" -- \
    scripts/liberty_budgets.py --views $budgets/late_adc --references $budgets/late_adc --out /tmp/budgets_table_test.rst
expect budgets/missing_view 2 -- \
    scripts/liberty_budgets.py --views $budgets/none --references $budgets/good --out /tmp/budgets_table_test.rst

# FOLDED FAST ARCS
fold=$cases/fold
fold_out=${TMPDIR:-/tmp}/fjc_fold_$$
mkdir -p "$fold_out"
expect fold/folded 0 "FOLD ARCS: 2 unconditional arcs folded" -- scripts/fold_arcs.py --source $fold/fast.lib \
    --reference $fold/slow.lib --min "$fold_out/min.lib" --max "$fold_out/max.lib"
expect fold/folded_values 0 "hold 9.00000, 11.00000 setup 10.00000, 16.00000" -- -c "
import re, sys
row = lambda path: re.search(r'cell_rise .*?values \\( \\\\\n\"([^\"]*)\"', open(path).read(), re.S).group(1)
print('hold', row(sys.argv[1]), 'setup', row(sys.argv[2]))
" "$fold_out/min.lib" "$fold_out/max.lib"
expect fold/nothing_to_fold 1 "FOLD ARCS: 0 unconditional arcs folded" -- scripts/fold_arcs.py --source $fold/slow.lib \
    --reference $fold/slow.lib --min "$fold_out/min.lib" --max "$fold_out/max.lib"
expect fold/unbalanced 2 "FOLD ARCS CANNOT RUN: unbalanced braces" -- scripts/fold_arcs.py --source $fold/broken.lib \
    --reference $fold/slow.lib --min "$fold_out/min.lib" --max "$fold_out/max.lib"
rm -rf "$fold_out"

echo "$((total - failed)) of $total check tests as expected"
[ "$failed" -eq 0 ]
