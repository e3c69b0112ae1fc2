#!/bin/bash
# Parasitics comparison tests
cd "$(dirname "$0")"
compare="python3 ../../../scripts/compare_parasitics.py"
passed=0
failed=0

# Run a case and check its exit status and the reason it printed
check() {
  local name=$1 status=$2 reason=$3
  shift 3
  local output code
  output=$("$@" 2>&1)
  code=$?
  if { [ "$status" = pass ] && [ $code -eq 0 ]; } || { [ "$status" = fail ] && [ $code -ne 0 ]; }; then
    if grep -qF -- "$reason" <<< "$output"; then
      echo "parasitics test: $name ok"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "parasitics test: $name FAILED, exit $code, expected $status with '$reason', last line: $(tail -1 <<< "$output")"
  failed=$((failed + 1))
}

# Net by net
check "nets pass" pass "PASS, 3 nets matched" $compare nets signoff.spef views.spef
check "nets units" pass "net_b  sign-off 100  views 50  ratio 0.5000" $compare nets signoff.spef views.spef --min-res-ohm 0
check "nets missing" fail "FAIL: cannot read missing.spef" $compare nets signoff.spef missing.spef
check "nets resistor" fail "FAIL: unparsed resistor in net net_a, line 32 of bad_resistor.spef" \
  $compare nets signoff.spef bad_resistor.spef
check "nets number" fail "FAIL: '0.00x1' is not a number, line 28 of bad_number.spef" \
  $compare nets signoff.spef bad_number.spef
check "nets cut short" fail "FAIL: cut_short.spef ends inside net u_core.flag" $compare nets signoff.spef cut_short.spef
check "nets units missing" fail "FAIL: no *C_UNIT or *R_UNIT before the first net, line 22 of no_units.spef" \
  $compare nets signoff.spef no_units.spef
check "nets name map" fail "FAIL: net *8 is not in the name map, line 35 of unmapped_net.spef" \
  $compare nets signoff.spef unmapped_net.spef
check "nets extra" fail "1 in the views' SPEF alone, first net_c" $compare nets signoff.spef extra_net.spef
check "nets extra loaded" fail "1 in the views' SPEF alone, first net_c" \
  $compare nets signoff.spef extra_net.spef --allow-unloaded-ports
check "nets unloaded port" fail "1 in the views' SPEF alone, first spare_in" $compare nets signoff.spef unloaded_port.spef
check "nets unloaded port allowed" pass "1 nets reach no cell and are in one SPEF alone: spare_in" \
  $compare nets signoff.spef unloaded_port.spef --allow-unloaded-ports

# Endpoint slacks
check "slacks pass" pass "PASS, 4 endpoints matched" $compare slacks signoff_sta.tsv views_pass.tsv --side max
check "slacks hold pass" pass "PASS, 4 endpoints matched" $compare slacks signoff_sta.tsv views_pass.tsv --side min
check "slacks setup optimistic" fail "more than 20 ps optimistic, worst r2/D by 25.0 ps" \
  $compare slacks signoff_sta.tsv views_optimistic.tsv --side max
check "slacks hold optimistic" fail "more than 20 ps optimistic, worst r2/D by 25.0 ps" \
  $compare slacks signoff_sta.tsv views_hold_optimistic.tsv --side min
check "slacks missing" fail "FAIL: cannot read missing.tsv" $compare slacks signoff_sta.tsv missing.tsv --side max
check "slacks cut short" fail "FAIL: no end line in views_cut_short.tsv" \
  $compare slacks signoff_sta.tsv views_cut_short.tsv --side max
check "slacks reference cut short" fail "FAIL: no end line in signoff_cut_short.tsv" \
  $compare slacks signoff_cut_short.tsv views_pass.tsv --side max
check "slacks endpoint" fail "timed in the reference alone and 0 in the candidate alone, first r3/D" \
  $compare slacks signoff_sta.tsv views_missing_endpoint.tsv --side max
check "slacks number" fail "FAIL: 'nan' is not a finite number, line 3 of views_bad_number.tsv" \
  $compare slacks signoff_sta.tsv views_bad_number.tsv --side max
check "slacks unparsed" fail "FAIL: unparsed line, line 3 of views_unparsed.tsv" \
  $compare slacks signoff_sta.tsv views_unparsed.tsv --side max
check "control pass" pass "largest difference either way 0.400 ps" \
  $compare slacks signoff_sta.tsv control_pass.tsv --side max --either-way 0.001
check "control off" fail "FAIL: r3/D differs by +2.00 ps, over the 1 ps allowed either way" \
  $compare slacks signoff_sta.tsv control_off.tsv --side max --either-way 0.001

# Timing script inputs, checked before any layout is read
time_env="TIME_ODB=missing.odb TIME_SPEF=views.spef TIME_LIBS=views.spef TIME_SDC=views.spef TIME_CORNER=slow_1p08V_125C
  TIME_ROLE=slow TIME_MODE=func TIME_SIDES=max TIME_TABLE=/dev/null"
timer="openroad -exit -no_splash ../../../scripts/time_with_spef.tcl"
check "timer unset" fail "time_with_spef: FAIL: TIME_SPEF is not set" env $time_env TIME_SPEF= $timer
check "timer missing" fail "time_with_spef: FAIL: cannot read missing.odb" env $time_env $timer
check "timer side" fail "time_with_spef: FAIL: TIME_SIDES holds 'setup', not max or min" \
  env $time_env TIME_ODB=views.spef TIME_SIDES=setup $timer

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
