#!/bin/bash
# usage: scripts/four_state.sh --top NETLIST --bank NETLIST --out DIR
#        scripts/four_state.sh --selftest --top NETLIST --bank NETLIST --out DIR
set -u
cd "$(dirname "$0")/.."
source tests/netlist/common.sh

BUILD_LIMIT=1800
RUN_LIMIT=1800

check_log() {
  awk '
    /^ERROR/ { errors++; if (errors <= 10) print; next }
    /^s_axis_tready rose at edge [0-9]+ after the core reset$/ { ready = $0; next }
    /^beat accepted at edge [0-9]+, result at edge [0-9]+, flit at edge [0-9]+$/ { beat = $0; next }
    /^control outputs checked from core edge [0-9]+ and ring edge [0-9]+ to core edge [0-9]+$/ { span = $0; next }
    /^FOUR-STATE / { verdict = $0; next }
    END {
      if (ready == "") { print "s_axis_tready never rose"; bad = 1 }
      if (beat == "") { print "no beat went through"; bad = 1 }
      if (span == "") { print "no checked span reported"; bad = 1 }
      if (verdict != "FOUR-STATE PASS") { print "bench verdict: " (verdict == "" ? "none" : verdict); bad = 1 }
      if (errors) bad = 1
      if (bad) exit 1
      print ready; print beat; print span
    }' "$1"
}

simulate() {
  local name=$1 top=$2 bank=$3
  run_logged $BUILD_LIMIT "$out/$name.build.log" \
    iverilog -g2012 -o "$out/$name.vvp" -s four_state_tb \
      models/fakeram_256x128.v models/fakeram_256x64.v $KIT_MODELS "$bank" "$top" tests/netlist/four_state_tb.sv
  echo "top $top, bank $bank" > "$out/$name.log"
  timeout $RUN_LIMIT vvp -n "$out/$name.vvp" >> "$out/$name.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "$name run timed out after $RUN_LIMIT s, log in $out/$name.log"
  [ $status -eq 0 ] || echo "$name run exited with status $status"
  check_log "$out/$name.log"
}

top='' bank='' out='' selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --bank) bank=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -n "$top" ] && [ -n "$bank" ] && [ -n "$out" ] || fail "give --top, --bank and --out"
need_tool iverilog vvp timeout awk
need_file "$top" "$bank" models/fakeram_256x128.v models/fakeram_256x64.v tests/netlist/four_state_tb.sv
mkdir -p "$out"
kit_models "$out" icarus

# banks whose outputs float must leave the top's outputs unknown and fail
if [ $selftest -eq 1 ]; then
  awk '/^module dde_bank/ { keep = 1; header = 1 }
       keep && header { print; if (/\);/) header = 0; next }
       keep && /^ *(input|output) / { print }
       keep && /^endmodule/ { print; exit }' "$bank" > "$out/floating_bank.v"
  grep -q '^ *output' "$out/floating_bank.v" || fail "no ports found in $bank"
  if (simulate floating_bank "$top" "$out/floating_bank.v") > "$out/selftest.out" 2>&1; then
    fail "four-state selftest: banks with floating outputs passed"
  fi
  echo "selftest: floating banks fail:"
  head -n 5 "$out/selftest.out" | sed 's/^/  /'
  echo "PASS four-state selftest"
  exit 0
fi

simulate four_state "$top" "$bank" || fail "four-state run on $top with $bank, log in $out/four_state.log"
echo "PASS four-state on $top with $bank"
