#!/bin/bash
# usage: scripts/latency_netlist.sh --top NETLIST --bank NETLIST --out DIR [--seed N]
#        scripts/latency_netlist.sh --log FILE
#        scripts/latency_netlist.sh --selftest
set -u
cd "$(dirname "$0")/.."
source tests/netlist/common.sh

LATENCY_BUDGET=11
BUILD_LIMIT=3000
RUN_LIMIT=1800

# Every bank line must parse, all eight banks must read one value with min
# equal to max, and the run must end in BENCH PASS.
check_log() {
  awk -v budget=$LATENCY_BUDGET '
    /^bank [0-9]+:/ {
      if (!match($0, /^bank [0-7]: [0-9]+ lookups, [0-9]+ hits, latency min -?[0-9]+ max -?[0-9]+ mean [0-9.]+$/)) {
        print "unparsed line: " $0; bad = 1; next
      }
      bank = $2 + 0
      if (bank in min) { print "bank " bank " reported twice"; bad = 1 }
      min[bank] = $9; max[bank] = $11
      lines[bank] = $0
      next
    }
    /^ERROR/ { errors++; if (errors <= 5) print }
    /pairs of anchors from one ingress beat left in one match beat/ { pairs = $1 }
    /^BENCH / { verdict = $0 }
    END {
      for (bank = 0; bank < 8; bank++) {
        if (!(bank in min)) { print "no latency reported for bank " bank; bad = 1; continue }
        if (min[bank] != max[bank]) { print "bank " bank " latency varies from " min[bank] " to " max[bank]; bad = 1 }
        if (!seen) { value = min[bank]; seen = 1 }
        if (min[bank] != value || max[bank] != value) { print "bank " bank " differs from bank 0"; bad = 1 }
        if (max[bank] > budget) { print "bank " bank " latency " max[bank] " over " budget " cycles"; bad = 1 }
      }
      if (pairs == "" || pairs == 0) { print "no same-cycle pair left in one match beat"; bad = 1 }
      if (verdict != "BENCH PASS") { print "bench verdict: " (verdict == "" ? "none" : verdict); bad = 1 }
      if (errors) { print errors " bench errors"; bad = 1 }
      if (bad) exit 1
      for (bank = 0; bank < 8; bank++) print lines[bank]
      printf "latency %d cycles in every bank, %d same-cycle pairs\n", value, pairs
    }' "$1"
}

selftest() {
  local dir
  dir=$(mktemp -d)
  local good="case latency: 666 script entries, 624 beats, 72 results, 64 flits, 72 candidates
8 pairs of anchors from one ingress beat left in one match beat"
  for bank in 0 1 2 3 4 5 6 7; do
    good="$good
bank $bank: 7 lookups, 1 hits, latency min 10 max 10 mean 10.00"
  done
  good="$good
BENCH PASS"
  echo "$good" > "$dir/good.log"
  sed 's/^bank 7: .*/bank 7: 7 lookups, 1 hits, latency min 10 max 11 mean 10.20/' "$dir/good.log" > "$dir/varies.log"
  sed 's/latency min 10 max 10/latency min 12 max 12/' "$dir/good.log" > "$dir/slow.log"
  sed '/^bank 6:/d' "$dir/good.log" > "$dir/missing.log"
  sed 's/^bank 3: .*/bank 3: 7 lookups, 1 hits, latency 10/' "$dir/good.log" > "$dir/unparsed.log"
  sed 's/^BENCH PASS/BENCH FAIL watchdog/' "$dir/good.log" > "$dir/verdict.log"
  sed 's/^bank 5: .*/bank 5: 7 lookups, 1 hits, latency min 11 max 11 mean 11.00/' "$dir/good.log" > "$dir/unequal.log"
  : > "$dir/empty.log"
  local status=0
  check_log "$dir/good.log" > /dev/null || { echo "selftest: good log rejected"; status=1; }
  for name in varies slow missing unparsed verdict unequal empty; do
    if check_log "$dir/$name.log" > "$dir/$name.out"; then
      echo "selftest: $name log passed"
      status=1
    else
      echo "selftest: $name log fails: $(head -n 1 "$dir/$name.out")"
    fi
  done
  rm -rf "$dir"
  [ $status -eq 0 ] || fail "latency selftest"
  echo "PASS latency selftest"
}

top='' bank='' out='' seed=1 log=''
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --bank) bank=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --selftest) selftest; exit 0 ;;
    *) fail "unknown argument $1" ;;
  esac
done

if [ -n "$log" ]; then
  need_file "$log"
  check_log "$log" || fail "latency in $log"
  echo "PASS latency"
  exit 0
fi

[ -n "$top" ] && [ -n "$bank" ] && [ -n "$out" ] || fail "give --top, --bank and --out"
need_tool verilator timeout awk
need_file "$top" "$bank" models/fakeram_256x128.v models/fakeram_256x64.v \
  tb/dde_tb.sv tb/dde_ring_master.sv tb/dde_dix_partner.sv tb/dde_match_monitor.sv \
  tests/cases/latency/script.hex
mkdir -p "$out"
kit_models "$out" verilator

# build
rm -rf "$out/obj"
run_logged $BUILD_LIMIT "$out/build.log" \
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique --top-module dde_tb -Mdir "$out/obj" -o latency_sim \
    models/fakeram_256x128.v models/fakeram_256x64.v $KIT_MODELS "$bank" "$top" \
    tb/dde_ring_master.sv tb/dde_dix_partner.sv tb/dde_match_monitor.sv tb/dde_tb.sv

# run from a random start
echo "top $top, bank $bank, seed $seed" > "$out/latency.log"
timeout $RUN_LIMIT "$out/obj/latency_sim" +test=latency +period_ns=0.941 \
  +verilator+rand+reset+2 +verilator+seed+$seed >> "$out/latency.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "latency run timed out after $RUN_LIMIT s, log in $out/latency.log"
[ $status -eq 0 ] || echo "latency run exited with status $status"

check_log "$out/latency.log" || fail "latency on $top with $bank, log in $out/latency.log"
echo "PASS latency on $top with $bank"
