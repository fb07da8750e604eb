#!/bin/bash
# usage: scripts/port_budgets.sh --top NETLIST --bank NETLIST --spef PATTERN --out DIR
#        scripts/port_budgets.sh --selftest --top NETLIST --bank NETLIST [--spef PATTERN] --out DIR
# PATTERN names one SPEF file with {level} and {corner} or {tag} in it, as for
# scripts/flat_timing.sh, for example build/signoff/{level}/parasitics/{tag}.spef.
set -u
cd "$(dirname "$0")/.."
source tests/netlist/common.sh

RUN_LIMIT=3600
MODES="func shift"
BANKS="u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7"
PORT_GROUPS="rst_n req_* dsc_* req_free rsp_* ring_* scan_*"

# every bank and group measured once, within budget, on a finished run
check_log() {
  local log=$1 mode=$2 corner=$3 parasitics=$4 slowed=${5:-}
  awk -v mode="$mode" -v corner="$corner" -v parasitics="$parasitics" -v slowed="$slowed" \
      -v banks="$BANKS" -v groups="$PORT_GROUPS" '
    BEGIN {
      split(banks, bank_names, " "); split(groups, group_names, " ")
      check = corner == "slow" ? "setup" : "hold"
      budget_line = "^budget check (setup|hold) mode (func|shift) corner (slow|fast) bank u_bank[0-7] group " \
        "(rst_n|req_\\*|dsc_\\*|req_free|rsp_\\*|ring_\\*|scan_\\*) ports [0-9]+ measured [0-9]+ " \
        "worst -?[0-9]+\\.[0-9]+ ps budget [0-9]+ margin -?[0-9]+\\.[0-9]+ at [^ ]+$"
      empty_line = "^budget check (setup|hold) mode (func|shift) corner (slow|fast) bank u_bank[0-7] group [^ ]+ ports [0-9]+( measured 0)?$"
      reference_line = "^reference check (setup|hold) corner (slow|fast) bank u_bank[0-7] clock (clk|ring_clk) " \
        "registers [0-9]+ mean -?[0-9]+\\.[0-9]+ ps$"
    }
    /^Warning/ { next }
    /^FAIL/ { print; bad = 1; next }
    /^budget / {
      if ($0 ~ empty_line) { print "no port measured in " $9 " " $11 " (" check ")"; bad = 1; next }
      if ($0 !~ budget_line || $3 != check || $5 != mode || $7 != corner) { print "unparsed line: " $0; bad = 1; next }
      key = $9 " " $11
      if (key in worst) { print "reported twice: " key; bad = 1 }
      worst[key] = $17; margin[key] = $22 + 0; port[key] = $24
      if ($13 != $15) unmeasured += $13 - $15
      if ($22 + 0 < 0) {
        printf "%s %s %s: %s %s ps against a budget of %s ps at %s\n", mode, check, corner, key, $17, $20, $24
        bad = 1
      }
      next
    }
    /^reference / {
      if ($0 ~ /^reference check (setup|hold) corner (slow|fast) bank u_bank[0-7] clock [a-z_]+ none$/) {
        print "no clock arrival for " $9 " in " $7; bad = 1; next
      }
      if ($0 !~ reference_line || $3 != check || $5 != corner) { print "unparsed line: " $0; bad = 1; next }
      reference[$7 " " $9] = $13
      next
    }
    /^parasitics none: / { none = 1; next }
    /^parasitics (slow|fast): / { read_spef = 1; next }
    /^unannotated drivers [0-9]+/ { annotated = 1; if ($3 > 0) { print; bad = 1 }; next }
    /^mode (func|shift), corner (slow|fast), scan_en (free|held)$/ { mode_line = $0; next }
    /^selftest: wire into [^ ]+ annotated at 600 ps$/ {
      if ($4 != slowed) { print "unexpected: " $0; bad = 1 }
      was_slowed = 1; next
    }
    /^port budgets done, [0-9]+ ports measured$/ { done = 1; next }
    { print "unparsed line: " $0; bad = 1 }
    END {
      if (mode_line !~ "^mode " mode ", corner " corner ",") { print "no mode line for " mode " at " corner; bad = 1 }
      if (parasitics == "none" && !none) { print "parasitics were read where none were asked for"; bad = 1 }
      if (parasitics != "none" && (!read_spef || !annotated)) { print "parasitics not read or not counted"; bad = 1 }
      if (slowed != "" && !was_slowed) { print "the port " slowed " was not slowed"; bad = 1 }
      for (i = 1; i in bank_names; i++) {
        line = sprintf("%-5s %-5s %-4s %-7s", mode, check, corner, bank_names[i])
        for (j = 1; j in group_names; j++) {
          key = bank_names[i] " " group_names[j]
          if (!(key in worst)) { print "no figure for " key; bad = 1; continue }
          line = line sprintf(" %s %s (%+.1f)", group_names[j], worst[key], margin[key])
        }
        for (clock_index = 1; clock_index <= 2; clock_index++) {
          clock_name = clock_index == 1 ? "clk" : "ring_clk"
          if (!((bank_names[i] " " clock_name) in reference)) { print "no reference for " bank_names[i] " " clock_name; bad = 1 }
          else line = line sprintf(" mean %s %s", clock_name, reference[bank_names[i] " " clock_name])
        }
        summary = summary line "\n"
      }
      if (!done) { print "the run did not finish"; bad = 1 }
      printf "%s", summary
      if (unmeasured) print unmeasured " ports not measured, listed in the ports file"
      if (bad) exit 1
    }' "$log"
}

selftest() {
  local dir status=0
  dir=$(mktemp -d)
  {
    echo "parasitics none: wires are not counted"
    echo "mode func, corner slow, scan_en held"
    for instance in $BANKS; do
      for clock in clk ring_clk; do
        echo "reference check setup corner slow bank $instance clock $clock registers 82 mean 500.00 ps"
      done
    done
    set -f
    for instance in $BANKS; do
      for group in $PORT_GROUPS; do
        echo "budget check setup mode func corner slow bank $instance group $group ports 4 measured 4 worst 250.00 ps budget 470 margin 220.00 at x[0]"
      done
    done
    set +f
    echo "port budgets done, 1000 ports measured"
  } > "$dir/good.log"
  sed 's/bank u_bank6 group dsc_\* ports 4 measured 4 worst 250.00 ps budget 470 margin 220.00/bank u_bank6 group dsc_* ports 4 measured 4 worst 470.40 ps budget 470 margin -0.40/' \
    "$dir/good.log" > "$dir/over.log"
  sed '/bank u_bank7 group rsp_/d' "$dir/good.log" > "$dir/missing.log"
  sed 's/bank u_bank2 group ring_\* ports 4 measured 4 worst 250.00 ps/bank u_bank2 group ring_* ports 4 measured 4 worst 250ps/' \
    "$dir/good.log" > "$dir/unparsed.log"
  sed 's/bank u_bank3 group req_free ports 4 measured 4 .*/bank u_bank3 group req_free ports 4 measured 0/' "$dir/good.log" > "$dir/unmeasured.log"
  sed 's/bank u_bank5 clock ring_clk registers 82 mean 500.00 ps/bank u_bank5 clock ring_clk none/' "$dir/good.log" > "$dir/reference.log"
  sed '/^port budgets done/d' "$dir/good.log" > "$dir/unfinished.log"
  sed 's/^budget check setup mode func corner slow bank u_bank1 group rst_n/budget check hold mode func corner slow bank u_bank1 group rst_n/' \
    "$dir/good.log" > "$dir/wrongcheck.log"
  sed 's/^mode func, corner slow, scan_en held/&\nError: u_bank4 does not link/' "$dir/good.log" > "$dir/error.log"
  check_log "$dir/good.log" func slow none > /dev/null || { echo "selftest: good log rejected"; status=1; }
  for name in over missing unparsed unmeasured reference unfinished wrongcheck error; do
    if check_log "$dir/$name.log" func slow none > "$dir/$name.out"; then
      echo "selftest: $name log passed"; status=1
    else
      echo "selftest: $name log fails: $(head -n 1 "$dir/$name.out")"
    fi
  done
  check_log "$dir/good.log" func slow "$dir/{level}.spef" > /dev/null \
    && { echo "selftest: a log without parasitics passed where they were asked for"; status=1; }

  # a real run whose parasitics do not exist
  if run_session func slow "$dir/{level}_{corner}.spef" "$dir/missing_spef.log" > "$dir/missing_spef.out" 2>&1; then
    echo "selftest: run without its SPEF files passed"; status=1
  else
    echo "selftest: run without its SPEF files fails: $(grep -m1 -h 'FAIL' "$dir/missing_spef.log")"
  fi

  # a real run with 600 ps of wire into one port, which must miss there
  local slowed=u_bank3/req_valid
  if run_session func slow "$spef" "$out/slowed.log" $slowed > "$out/slowed.out" 2>&1; then
    echo "selftest: run with $slowed slowed passed"; status=1
  elif ! grep -q '^func setup slow: u_bank3 req_\* .* at req_valid$' "$out/slowed.out"; then
    echo "selftest: run with $slowed slowed failed elsewhere:"; head -n 5 "$out/slowed.out"; status=1
  else
    echo "selftest: run with $slowed slowed fails: $(grep -m1 '^func setup slow: u_bank3 req_' "$out/slowed.out")"
  fi
  rm -rf "$dir"
  [ $status -eq 0 ] || fail "port budget selftest"
  echo "PASS port budget selftest"
}

run_session() {
  local mode=$1 corner=$2 spef=$3 log=$4 slowed=${5:-}
  BUDGET_MODE=$mode BUDGET_CORNER=$corner BUDGET_TOP_NETLIST=$top BUDGET_BANK_NETLIST=$bank BUDGET_SPEF=$spef \
    BUDGET_REPORT=${log%.log} BUDGET_SLOW_PORT=$slowed \
    timeout $RUN_LIMIT sta -no_init -no_splash -exit scripts/port_budgets.tcl > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && { echo "port budgets of $mode at $corner timed out after $RUN_LIMIT s"; return 1; }
  [ $status -eq 0 ] || echo "sta exited with status $status"
  check_log "$log" "$mode" "$corner" "${spef:-none}" "$slowed" && [ $status -eq 0 ]
}

top='' bank='' out='' spef='' parasitics='' selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --bank) bank=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --spef) spef=$2; parasitics=spef; shift 2 ;;
    --no-parasitics) parasitics=none; shift ;;
    --selftest) selftest=1; shift ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -n "$top" ] && [ -n "$bank" ] && [ -n "$out" ] || fail "give --top, --bank and --out"
need_tool sta timeout awk
need_file "$top" "$bank" scripts/port_budgets.tcl
mkdir -p "$out"
if [ $selftest -eq 1 ]; then
  selftest
  exit 0
fi

# Without wires the figures say nothing about a placed context.
[ "$parasitics" = spef ] && [ -n "$spef" ] || fail "give --spef PATTERN: port budgets are checked with parasitics only"

# One session at a time, since each holds the whole flat design.
status=0
for mode in $MODES; do
  for corner in slow fast; do
    run_session $mode $corner "$spef" "$out/$mode.$corner.log" > "$out/$mode.$corner.out" 2>&1 || status=1
    cat "$out/$mode.$corner.out"
  done
done
[ $status -eq 0 ] || fail "port budgets on $top with $bank, logs in $out"
echo "PASS port budgets on $top with $bank, parasitics $spef"
