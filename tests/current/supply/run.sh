#!/bin/bash
# Supply current check tests

cd "$(dirname "$0")/../../.."
here=tests/current/supply
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
misses=0

# Run the check on one case and look for the reason it must print
expect() {
  local name=$1 status=$2 reason=$3
  shift 3
  local log=$work/$name.log
  python3 scripts/supply_current.py --dump $here/dump.tsv --lef $here/tech.lef --out $work/$name "$@" > "$log" 2>&1
  local got=$?
  if [ $got -ne "$status" ]; then
    echo "supply-tests: MISS $name: exit $got, expected $status"
    sed 's/^/    /' "$log"
    misses=$((misses + 1))
  elif ! cat "$log" $work/$name/supply_current.rpt 2>/dev/null | grep -qF -- "$reason"; then
    echo "supply-tests: MISS $name: no line with '$reason'"
    sed 's/^/    /' "$log"
    misses=$((misses + 1))
  else
    echo "supply-tests: ok $name: $(cat "$log" $work/$name/supply_current.rpt 2>/dev/null | grep -F -- "$reason" | head -1 | sed 's/^ *//')"
  fi
}

expect pass 0 "supply_current: PASS 7 segments and vias of 2 files judged, worst ratio 0.7143 (supply VDD TopVia1 via (10.0000, 20.0000))" \
  $here/pass/VDD.current.csv $here/pass/VSS.current.csv
expect strap_over 1 "over limit: run VDD TopMetal1 segment (10.0000, 0.0000)-(10.0000, 20.0000) 35.0000 mA, limit 30.0000 mA (2.0000 um, wire STRIPE), ratio 1.167" \
  run=$here/strap_over/VDD.current.csv
expect via_sum 1 "over limit: run VDD Via1 via (20.0000, 20.0000) 2.4000 mA, limit 2.0000 mA (5 cuts, 3 rows, via via1_5cut), ratio 1.200" \
  run=$here/via_sum/VDD.current.csv
expect no_match 1 "line 3: Metal2,50.0000,50.0000,Metal2,60.0000,50.0000,1.000e-03 matches no wire, via enclosure or pin of VDD on Metal2" \
  $here/no_match/VDD.current.csv
expect no_limit 1 "layer Metal3 has no current limit in the technology LEF" \
  $here/no_limit/VDD.current.csv
expect missing 1 "no current file at $here/missing/VDD.current.csv" \
  $here/pass/VDD.current.csv $here/missing/VDD.current.csv
expect empty 1 "$here/empty/VDD.current.csv is empty" \
  $here/empty/VDD.current.csv
expect bad_line 1 "$here/bad_line/VDD.current.csv line 3: cannot read 'Metal1,20.0000,abc,Metal1,30.0000,20.0000,1.000e-04'" \
  $here/bad_line/VDD.current.csv

# Name the source that draws most at each place
expect sources 1 "VDD  TopMetal1  segment  workload 0, shift 1" \
  workload=$here/pass/VDD.current.csv shift=$here/strap_over/VDD.current.csv

# Raise a strap in a copy and see the check catch it
python3 $here/raise_strap.py $here/pass/VDD.current.csv $work/raised/VDD.current.csv > $work/raise.log 2>&1 \
  || { echo "supply-tests: MISS raise_strap: $(cat $work/raise.log)"; misses=$((misses + 1)); }
expect raised 1 "over limit: raised VDD TopMetal1 segment (10.0000, 0.0000)-(10.0000, 20.0000) 100.0000 mA, limit 30.0000 mA" \
  raised=$work/raised/VDD.current.csv

# Draw the map of the passing case
if python3 scripts/current_map.py --dump $here/dump.tsv --lef $here/tech.lef --png $work/map.png \
     $here/pass/VDD.current.csv > $work/map.log 2>&1 && [ "$(head -c 4 $work/map.png | tail -c 3)" = PNG ]; then
  echo "supply-tests: ok map: $(tail -1 $work/map.log)"
else
  echo "supply-tests: MISS map"
  sed 's/^/    /' $work/map.log
  misses=$((misses + 1))
fi

if [ $misses -ne 0 ]; then
  echo "supply-tests: $misses missed"
  exit 1
fi
echo "supply-tests: all passed"
