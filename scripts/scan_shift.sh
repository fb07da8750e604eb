#!/bin/bash
# usage: scripts/scan_shift.sh --bank-db ODB --bank-chains FILE (--top-db ODB --top-chains FILE | --bank-only) --out DIR
#        scripts/scan_shift.sh --selftest --bank-db ODB --bank-chains FILE --out DIR
set -u
cd "$(dirname "$0")/.."
source tests/netlist/common.sh

TRACE_LIMIT=1200
BUILD_LIMIT=1800
RUN_LIMIT=1800

# openroad: stitched netlist and chain table of one level
write_level() {
  local level=$1 db=$2 chains=$3 bank_table=${4:-}
  need_file "$db" "$chains"
  SCAN_DB=$db SCAN_CHAIN_LIST=$chains SCAN_NETLIST=$out/$level.v SCAN_TABLE=$out/$level.table \
    SCAN_BANK_TABLE=$bank_table \
    run_logged $TRACE_LIMIT "$out/$level.trace.log" \
      openroad -no_init -no_splash -exit tests/netlist/scan_netlist.tcl
  grep -q '^scan netlist: .* chains traced' "$out/$level.trace.log" \
    || fail "no chain trace for $level, log in $out/$level.trace.log"
  grep '^warning' "$out/$level.trace.log" | sed "s/^/$level: /"
}

# icarus: the shift bench on one level, as many chains as the trace found
build_level() {
  local level=$1 count
  shift
  count=$(grep -c . "$out/$level.table")
  local define=""
  [ "$level" = dde_bank ] && define=-DLEVEL_BANK
  run_logged $BUILD_LIMIT "$out/$level.build.log" \
    iverilog -g2012 -o "$out/$level.vvp" -s scan_tb -DCHAINS=$count $define \
      models/fakeram_256x128.v models/fakeram_256x64.v $KIT_MODELS "$@" tests/netlist/scan_tb.sv
}

run_level() {
  local level=$1 table=$2 log=$3 count
  count=$(grep -c . "$out/$level.table")
  timeout $RUN_LIMIT vvp -n "$out/$level.vvp" +table="$table" > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "shift run of $level timed out after $RUN_LIMIT s, log in $log"
  [ $status -eq 0 ] || echo "shift run of $level exited with status $status"
  check_log "$log" "$count"
}

# one parsed line for every chain, none with an error, and SCAN PASS last
check_log() {
  awk -v count=$2 '
    /^SCAN chain / {
      if (!match($0, /^SCAN chain [0-9]+ length [0-9]+ inverted [01] checked [0-9]+ errors [0-9]+ first_error -?[0-9]+$/)) {
        print "unparsed line: " $0; bad = 1; next
      }
      chain = $3 + 0
      if (chain in seen) { print "chain " chain " reported twice"; bad = 1 }
      seen[chain] = 1
      if ($11 > 0) {
        failed++
        if (failed <= 10) printf "chain %d (length %d): %d errors from cycle %d\n", chain, $5, $11, $13
      } else if ($5 > 0 && $9 == 0) {
        print "chain " chain " was not checked"; bad = 1
      } else {
        passed++
        if ($5 > longest) longest = $5
      }
      next
    }
    /^SCAN (PASS|FAIL)/ { verdict = $2 }
    END {
      for (chain = 0; chain < count; chain++) {
        if (!(chain in seen)) { print "no result for chain " chain; bad = 1 }
      }
      if (failed) bad = 1
      if (verdict != "PASS") { print "bench verdict: " (verdict == "" ? "none" : verdict); bad = 1 }
      if (bad) exit 1
      printf "%d chains shift, the longest %d flops\n", passed, longest
    }' "$1"
}

bank_db='' bank_chains='' top_db='' top_chains='' out='' selftest=0 bank_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --bank-db) bank_db=$2; shift 2 ;;
    --bank-chains) bank_chains=$2; shift 2 ;;
    --top-db) top_db=$2; shift 2 ;;
    --top-chains) top_chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    --bank-only) bank_only=1; shift ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -n "$bank_db" ] && [ -n "$bank_chains" ] && [ -n "$out" ] || fail "give --bank-db, --bank-chains and --out"
if [ $selftest -eq 0 ] && [ $bank_only -eq 0 ] && { [ -z "$top_db" ] || [ -z "$top_chains" ]; }; then
  fail "give --top-db and --top-chains, or --bank-only"
fi
need_tool openroad iverilog vvp timeout awk
need_file models/fakeram_256x128.v models/fakeram_256x64.v tests/netlist/scan_tb.sv tests/netlist/scan_netlist.tcl
mkdir -p "$out"
out=$(cd "$out" && pwd)
# 50 ps from clock to output in every flip-flop, so that a zero-delay run is
# free of races between clock branches of different depth (see kit_models); the
# period is 10 ns and the kit's SDFHx1 reads about 70 ps from clock to output at SS
kit_models "$out" icarus 0.05

# bank level
write_level dde_bank "$bank_db" "$bank_chains"
build_level dde_bank "$out/dde_bank.v"

if [ $selftest -eq 1 ]; then
  status=0

  # a chain list with two flops swapped must not trace
  awk '/^  / && ++member == 2 { second = $0; next } /^  / && member == 3 { print; print second; next } { print }' \
    "$bank_chains" > "$out/swapped_chains.txt"
  if (write_level selftest_swapped "$bank_db" "$out/swapped_chains.txt") > "$out/selftest_swapped.out" 2>&1; then
    echo "selftest: chain list with two flops swapped passed"; status=1
  else
    echo "selftest: swapped chain list fails: $(grep -m1 FAIL "$out/selftest_swapped.trace.log")"
  fi

  # chain 0 with the wrong inversion and chain 1 one flop longer must fail, the rest pass
  {
    read -r first
    printf '%d%s\n' $((1 - ${first:0:1})) "${first:1}"
    read -r second
    printf '%s%04x\n' "${second:0:1}" $((16#${second:1} + 1))
    cat
  } < "$out/dde_bank.table" > "$out/selftest.table"
  if (run_level dde_bank "$out/selftest.table" "$out/selftest_shift.log") > "$out/selftest_shift.out" 2>&1; then
    echo "selftest: wrong chain table passed"; status=1
  else
    echo "selftest: wrong chain table fails:"
    sed 's/^/  /' "$out/selftest_shift.out"
    grep -q '^chain 0 ' "$out/selftest_shift.out" && grep -q '^chain 1 ' "$out/selftest_shift.out" \
      || { echo "selftest: chains 0 and 1 should be among those failing"; status=1; }
  fi
  [ $status -eq 0 ] || fail "scan selftest"
  echo "PASS scan selftest"
  exit 0
fi

status=0
echo "dde_bank:"
run_level dde_bank "$out/dde_bank.table" "$out/dde_bank.shift.log" || status=1
if [ $bank_only -eq 1 ]; then
  [ $status -eq 0 ] || fail "scan shift of the bank, log in $out/dde_bank.shift.log"
  echo "NOTE the top level was not run (--bank-only)"
  echo "PASS scan shift on $bank_db, bank only"
  exit 0
fi

# top level, the bank chains through the top ports
write_level dde_top "$top_db" "$top_chains" "$out/dde_bank.table"
build_level dde_top "$out/dde_bank.v" "$out/dde_top.v"
echo "dde_top:"
run_level dde_top "$out/dde_top.table" "$out/dde_top.shift.log" || status=1
[ $status -eq 0 ] || fail "scan shift, logs in $out/dde_bank.shift.log and $out/dde_top.shift.log"
echo "PASS scan shift on $bank_db and $top_db"
