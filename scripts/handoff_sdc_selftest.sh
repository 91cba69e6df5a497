#!/usr/bin/env bash
# Feeds the read-back of the hand-off constraints three faulty copies of the tile's functional
# SDC at SS, and wants each to fail (exit 1): a port name that finds nothing, a lost input
# budget, and a setup uncertainty 5 ps off. The good copy must pass. A copy of the top's shift SDC
# at SS whose first hold false path between the clocks lost the statement of the capture protocol
# above it must fail as well, and the top's good copy pass. The writing step gets two
# faulty copies of the tile's functional constraints, whose budgets the reference-pin
# replacement cannot resolve, and must fail on each with its own message, leaving nothing
# in its folder but the log. Runs after make handoff-sdc.
set -u
cd "$(dirname "$0")/.."
sets=build/handoff_sdc
for file in $sets/{fjc_tile_func_ss,fjc_top_shift_ss}.{sdc,reference.txt}; do
  [ -r $file ] || { echo "handoff-sdc self-test cannot run: $file is missing"; exit 2; }
done
work=build/handoff_sdc_selftest
failed=0

# run SET NAME EXIT EDIT [MESSAGE]: the check of SET on a copy made by the sed script EDIT must
# end with EXIT and, where given, log the failure MESSAGE.
run() {
  local set=$1 name=$2 want=$3 message=${5:-}
  local level_mode=${set%_*}
  local good=$sets/$set.sdc
  rm -rf $work/$name && mkdir -p $work/$name
  cp $sets/$set.reference.txt $work/$name/
  sed -e "$4" $good > $work/$name/$set.sdc
  if cmp -s $good $work/$name/$set.sdc && [ $want -ne 0 ]; then
    echo "FAILED  $name: the fault was not made"; failed=1; return
  fi
  LEVEL=${level_mode%_*} MODE=${level_mode##*_} CORNER=$(echo ${set##*_} | tr a-z A-Z) STEP=check OUT=$work/$name \
    sta -threads 2 -no_init -exit scripts/handoff_sdc.tcl > $work/$name/check.log 2>&1
  local status=$?
  if [ $status -eq $want ] && { [ -z "$message" ] || grep -qE "^FAILED: $message" $work/$name/check.log; }; then
    printf 'ok      %-28s exit %d\n' $name $status
  elif [ $status -eq $want ]; then
    printf 'FAILED  %-28s exit %d without the failure wanted: %s\n' $name $status "$message"
    grep -E '^(FAILED|HANDOFF)' $work/$name/check.log
    failed=1
  else
    printf 'FAILED  %-28s exit %d, %d wanted\n' $name $status $want
    grep -E '^(FAILED|HANDOFF)' $work/$name/check.log
    failed=1
  fi
}

run fjc_tile_func_ss good 0 's/^$//'
run fjc_tile_func_ss port_not_found 1 '0,/get_ports {adc_data\[0\]}/s/get_ports {adc_data\[0\]}/get_ports {adc_dta[0]}/'
run fjc_tile_func_ss input_budget_lost 1 '/-max -add_delay .*get_ports {adc_data\[3\]}/d; /-min -add_delay .*get_ports {adc_data\[3\]}/d'
run fjc_tile_func_ss uncertainty_5ps_off 1 's/^set_clock_uncertainty -setup 20.0000 clk/set_clock_uncertainty -setup 25.0000 clk/'
run fjc_top_shift_ss top_shift_good 0 's/^$//'
run fjc_top_shift_ss capture_protocol_unstated 1 '0,/^# Capture pulses/{/^# Capture pulses/d}' \
  'the hold false path into p?clk at line [0-9]+ has no statement of the capture protocol above it$'

# WRITING STEP
# The script reads the constraints from the tree it sits in, so each case gets a scratch tree:
# a link to the script, a faulty copy of the constraints and a link to the tile's build folder.
write_case() {
  local name=$1 message=$2 root=$work/$1/root
  rm -rf $work/$name && mkdir -p $root/scripts $root/constraints $root/build
  ln -s "$PWD/scripts/handoff_sdc.tcl" $root/scripts/
  ln -s "$PWD/build/fjc_tile" $root/build/fjc_tile
  cat > $root/constraints/fjc_tile_func.sdc
  if cmp -s constraints/fjc_tile_func.sdc $root/constraints/fjc_tile_func.sdc; then
    echo "FAILED  $name: the fault was not made"; failed=1; return
  fi
  LEVEL=fjc_tile MODE=func CORNER=SS STEP=write OUT=$work/$name \
    sta -threads 2 -no_init -exit $root/scripts/handoff_sdc.tcl > $work/$name/write.log 2>&1
  local status=$?
  local missing=()
  [ $status -eq 1 ] || missing+=("exit 1")
  grep -qE "^FAILED: $message" $work/$name/write.log || missing+=("the message '$message'")
  grep -qx "HANDOFF SDC fjc_tile_func_ss write: FAIL" $work/$name/write.log || missing+=("the FAIL line")
  ! grep -q "^HANDOFF SDC fjc_tile_func_ss write: PASS$" $work/$name/write.log || missing+=("no PASS line")
  [ -z "$(find $work/$name -name '*.pass')" ] || missing+=("no .pass file")

  # A failed write must leave no SDC, reference or temporary file, only its log and the scratch tree.
  local left
  left=$(find $work/$name -mindepth 1 -maxdepth 1 ! -name root ! -name write.log -printf '%f ')
  [ -z "$left" ] || missing+=("nothing left but the log, found ${left% }")
  if [ ${#missing[@]} -eq 0 ]; then
    printf 'ok      %-28s exit %d, %s\n' $name $status "$(grep -m1 -oE "^FAILED: $message" $work/$name/write.log | cut -c1-90)"
  else
    local wanted
    wanted=$(printf '%s, ' "${missing[@]}")
    printf 'FAILED  %-28s exit %d, wanted: %s\n' $name $status "${wanted%, }"
    grep -E '^(FAILED|HANDOFF|Error)' $work/$name/write.log | cut -c1-200 | head -5
    failed=1
  fi
}

# A budget whose clock reaches no register, so that no register is chosen for it.
write_case no_register_for_clock 'a budget of strap counts from .*, and no register was chosen for strap$' < <(
  cat constraints/fjc_tile_func.sdc
  echo 'create_clock -name strap -period 677.9 [get_ports {tile_index[0]}]'
  echo 'set_input_delay -clock strap -reference_pin [dict get $outside -reference_pin] -max 100 [get_ports {ft_in[0]}]'
)

# The ADC budgets keep the reference pin and lose their clock.
write_case reference_pin_without_clock 'a reference pin without a clock: set_input_delay .* \[get_ports \{adc_data\[0\]\}\]$' < <(
  sed -e 's/^set_input_delay {\*}\$outside \(-m[ai][xn] [0-9]* \[get_ports {adc_data\[\*\]}\]\)$/set_input_delay -reference_pin [dict get $outside -reference_pin] \1/' \
    constraints/fjc_tile_func.sdc
)

exit $failed
