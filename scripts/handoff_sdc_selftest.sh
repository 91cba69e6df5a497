#!/usr/bin/env bash
# Feeds the read-back of the hand-off constraints three faulty copies of the tile's functional
# SDC at SS, and wants each to fail (exit 1): a port name that finds nothing, a lost input
# budget, and a setup uncertainty 5 ps off. The good copy must pass. Runs after make handoff-sdc.
set -u
cd "$(dirname "$0")/.."
good=build/handoff_sdc/fjc_tile_func_ss.sdc
reference=build/handoff_sdc/fjc_tile_func_ss.reference.txt
for file in $good $reference; do
  [ -r $file ] || { echo "handoff-sdc self-test cannot run: $file is missing"; exit 2; }
done
work=build/handoff_sdc_selftest
failed=0

run() {
  local name=$1 want=$2
  rm -rf $work/$name && mkdir -p $work/$name
  cp $reference $work/$name/
  sed -e "$3" $good > $work/$name/fjc_tile_func_ss.sdc
  if cmp -s $good $work/$name/fjc_tile_func_ss.sdc && [ "$name" != good ]; then
    echo "FAILED  $name: the fault was not made"; failed=1; return
  fi
  LEVEL=fjc_tile MODE=func CORNER=SS STEP=check OUT=$work/$name \
    sta -threads 2 -no_init -exit scripts/handoff_sdc.tcl > $work/$name/check.log 2>&1
  local status=$?
  if [ $status -eq $want ]; then
    printf 'ok      %-28s exit %d\n' $name $status
  else
    printf 'FAILED  %-28s exit %d, %d wanted\n' $name $status $want
    grep -E '^(FAILED|HANDOFF)' $work/$name/check.log
    failed=1
  fi
}

run good 0 's/^$//'
run port_not_found 1 '0,/get_ports {adc_data\[0\]}/s/get_ports {adc_data\[0\]}/get_ports {adc_dta[0]}/'
run input_budget_lost 1 '/-max -add_delay .*get_ports {adc_data\[3\]}/d; /-min -add_delay .*get_ports {adc_data\[3\]}/d'
run uncertainty_5ps_off 1 's/^set_clock_uncertainty -setup 20.0000 clk/set_clock_uncertainty -setup 25.0000 clk/'
exit $failed
