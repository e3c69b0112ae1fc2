#!/usr/bin/env bash
# Signal current check tests

set -u
here=$(cd "$(dirname "$0")" && pwd)
check="$here/../../../scripts/signal_current.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
misses=0

# Run the check on one set of inputs
run_case() {
  local name=$1 want_status=$2
  shift 2
  local spef=design.spef activity=activity.tcl dump=wires.dump lef=tech.lef
  while [[ $# -gt 0 && $1 == *=* ]]; do
    case $1 in
      spef=*) spef=${1#*=} ;;
      activity=*) activity=${1#*=} ;;
      dump=*) dump=${1#*=} ;;
      lef=*) lef=${1#*=} ;;
    esac
    shift
  done
  (cd "$here" && python3 "$check" --spef "$spef" --activity "$activity" --dump "$dump" \
    --liberty cells.lib --lef "$lef" --report "$work/$name.txt" --csv "$work/$name.csv" \
    --list-out "$work/$name.list" --verbose) > "$work/$name.out" 2>&1
  local status=$?
  if [[ $want_status == pass && $status -ne 0 ]] || [[ $want_status == fail && $status -eq 0 ]]; then
    echo "signal-tests: MISS $name exited $status, wanted $want_status"
    sed 's/^/  /' "$work/$name.out"
    misses=$((misses + 1))
    return
  fi
  local text
  for text in "$@"; do
    if ! grep -qF -- "$text" "$work/$name.out" "$work/$name.csv" 2>/dev/null; then
      echo "signal-tests: MISS $name printed no line with: $text"
      sed 's/^/  /' "$work/$name.out"
      misses=$((misses + 1))
      return
    fi
  done
  echo "signal-tests: ok $name ($want_status: $(tail -n 1 "$work/$name.out"))"
}

# Passing inputs, with the fallback and the glitch margin
run_case pass pass \
  "signal_current: n_tree over its bound (0.2001 mA of 0.1000 mA on Metal1), judged segment by segment: worst Via1 via at (0.100,0.200) with 2 cuts 0.2001 mA of 0.8000 mA, pass" \
  "signal_current: PASS 6 nets, worst margin 4.00 (n_tree on Via1, 0.2001 mA of 0.8000 mA)" \
  "n_tree,SIGNAL,u3/X,tbuf_16,1e+09,1,0.3032,0.200112,Via1,0.8,4.00,segments,pass,strong" \
  "n_ok,SIGNAL,u1/X,tbuf_1,2e+06,3,0.0182," \
  "n_fft,SIGNAL,u_correlator.u_fft.r0[0]/X,tbuf_1,1e+08,3,0.00916," \
  "clk,CLOCK,clk,port,2e+08,1,0.0276,"

# Failures
run_case over_segments fail spef=hot.spef activity=hot.tcl dump=hot.dump \
  "signal_current: net n_hot: Metal1 segment (0.000,5.000)-(20.000,5.000) width 0.160 um carries 0.1988 mA, over its limit 0.1600 mA (1 mA/um x 0.160 um); 1 of 1 shapes over" \
  "signal_current: FAIL 1 problems"
run_case over_bound_not_dumped fail spef=hot.spef activity=hot.tcl dump=hot_summary.dump \
  "signal_current: net n_hot: 0.1988 mA over its bound 0.1600 mA on Metal1 (1 mA/um x 0.160 um), and its shapes are not in the wire dump"
run_case no_activity fail activity=no_activity.tcl \
  "signal_current: net n_ok: no activity for its driver u1/X"
run_case missing_from_dump fail dump=missing_net.dump \
  "signal_current: net n_ok: in the parasitics but not in the wire dump"
run_case layer_without_limit fail lef=no_limit.lef \
  "signal_current: layer Metal2 has no current limit in no_limit.lef, so 6 nets such as din cannot be judged"
run_case missing_file fail spef=absent.spef \
  "signal_current: FAIL cannot read the SPEF absent.spef"
run_case cut_short fail dump=truncated.dump \
  "signal_current: FAIL truncated.dump: no end line, the dump is cut short"
run_case unreadable_line fail activity=bad_line.tcl \
  "signal_current: FAIL bad_line.tcl:6: unreadable line"

if [[ $misses -gt 0 ]]; then
  echo "signal-tests: FAIL $misses misses"
  exit 1
fi
echo "signal-tests: PASS"
