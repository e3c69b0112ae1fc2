#!/usr/bin/env bash
# Bad inputs for the netlist bench: each must fail with its message

set -u
cd "$(dirname "$0")/../.."
netlist=${BENCH_NETLIST:?BENCH_NETLIST names no netlist}
design=${BENCH_NETLIST_DESIGN:-design.json}
work=${BENCH_NETLIST_TEST_DIR:-build/dft/bench_netlist/tests}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

note() {
  echo "bench-netlist-tests: $*"
}

# Run the check with the given netlist and simulator command, which must fail saying message
expect_fail() {
  local name=$1 input=$2 command=$3 message=$4
  shift 4
  if BENCH_SIM=$command python3 scripts/bench_netlist.py "$input" --design "$design" --dir "$work/$name" \
       --jobs 1 "$@" > "$work/$name.log" 2>&1; then
    note "$name: FAILED, the check passed"
    failed=$((failed + 1))
  elif ! grep -q -- "$message" "$work/$name.log"; then
    note "$name: FAILED, the check failed without saying '$message'"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  else
    note "$name: fails as it should ($(grep -m1 -- "$message" "$work/$name.log" | cut -c1-120))"
    passed=$((passed + 1))
  fi
}

# The data input of the sequencer's first sent-message count flop tied low: MESSAGES_SENT never rises
python3 - "$netlist" "$work/sent_stuck.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(\\u_sequencer\.sent_events\[0\]\S*\s*\((?:[^;]*?))\.D\([^)]*\)", re.S)
broken, count = pattern.subn(r"\1.D(1'b0)", text, count=1)
if count != 1:
    sys.exit("no flop named u_sequencer.sent_events[0] with a D pin")
open(sys.argv[2], "w").write(broken)
PY
[ $? -eq 0 ] || { note "sent_stuck: FAILED, no broken copy"; failed=$((failed + 1)); }
expect_fail sent_stuck "$work/sent_stuck.v" "$BENCH_SIM" "MESSAGES_SENT" --only abandoned_message

# A netlist cut short
head -c 1000000 "$netlist" > "$work/cut.v"
expect_fail cut "$work/cut.v" "$BENCH_SIM" "is cut short"

# No netlist
expect_fail missing "$work/none.v" "$BENCH_SIM" "cannot read the netlist"

# A simulator that stops before the bench's verdict
expect_fail no_verdict "$netlist" "true" "no single BENCH PASS line" --only deadline_skip

# No simulator command
expect_fail no_command "$netlist" "" "BENCH_SIM gives no simulator command"

echo "bench-netlist-tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
