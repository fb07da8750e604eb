#!/bin/bash
# usage: scripts/flat_timing.sh --top NETLIST --bank NETLIST (--spef PATTERN | --no-parasitics) --out DIR
#        scripts/flat_timing.sh --selftest --top NETLIST --bank NETLIST --out DIR
# PATTERN names one SPEF file with {level} and {corner} or {tag} in it, for example
# build/signoff/{level}/parasitics/{tag}.spef, with level dde_top or dde_bank, corner slow or
# fast, and tag SS or FF.
set -u
cd "$(dirname "$0")/.."
source tests/netlist/common.sh

RUN_LIMIT=3600
MODES="func shift"
CONTEXTS="all top u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7"

# every context parsed, none negative, nothing unconstrained
check_log() {
  local log=$1 mode=$2 corner=$3 parasitics=$4
  awk -v mode="$mode" -v corner="$corner" -v parasitics="$parasitics" -v contexts="$CONTEXTS" '
    BEGIN { split(contexts, names, " "); check = corner == "slow" ? "setup" : "hold" }
    /^Warning/ { next }
    /^FAIL/ { print; bad = 1; next }
    /^check / {
      if ($0 ~ /^check (setup|hold) corner (slow|fast) context [a-z_0-9]+ worst none$/) {
        print "no endpoint for " $2 " in " $6; bad = 1; next
      }
      if ($0 !~ /^check (setup|hold) corner (slow|fast) context [a-z_0-9]+ worst -?[0-9]+\.[0-9]+ ps at [^ ]+$/ \
          || $2 != check || $4 != corner) {
        print "unparsed line: " $0; bad = 1; next
      }
      if ($6 in slack) { print "reported twice: " $6; bad = 1 }
      slack[$6] = $8 + 0
      if ($8 + 0 < 0) { printf "%s %s %s: %s ps in %s at %s\n", mode, check, corner, $8, $6, $11; bad = 1 }
      next
    }
    /^mode / { mode_line = $0; next }
    /^parasitics none/ { none = 1; next }
    /^parasitics (slow|fast): / { read_spef = 1; next }
    /^unannotated drivers [0-9]+/ { annotated = 1; if ($3 > 0) { print; bad = 1 }; next }
    /^unconstrained endpoints [0-9]+$/ { unconstrained = $3; next }
    /^flat timing done, [0-9]+ endpoints$/ { done = 1; next }
    END {
      if (mode_line !~ "^mode " mode ", corner " corner ",") { print "no mode line for " mode " at " corner; bad = 1 }
      if (parasitics == "none" && !none) { print "parasitics were read where none were asked for"; bad = 1 }
      if (parasitics != "none" && (!read_spef || !annotated)) { print "parasitics not read or not counted"; bad = 1 }
      if (unconstrained != "0") { print "unconstrained endpoints: " (unconstrained == "" ? "not reported" : unconstrained); bad = 1 }
      line = sprintf("%-5s %-5s %-4s", mode, check, corner)
      for (i = 1; i in names; i++) {
        if (!(names[i] in slack)) { print "no " check " slack for " names[i]; bad = 1; continue }
        line = line sprintf(" %s %.1f", names[i], slack[names[i]])
      }
      if (!done) { print "the run did not finish"; bad = 1 }
      print line
      if (bad) exit 1
    }' "$log"
}

selftest() {
  local dir status=0
  dir=$(mktemp -d)
  {
    echo "parasitics none: wires are not counted and clocks are ideal"
    echo "mode func, corner slow, scan_en held low"
    echo "unconstrained endpoints 0"
    for context in $CONTEXTS; do
      echo "check setup corner slow context $context worst 12.50 ps at $context/x_reg/D"
    done
    echo "flat timing done, 1000 endpoints"
  } > "$dir/good.log"
  sed 's/context u_bank6 worst 12.50/context u_bank6 worst -0.40/' "$dir/good.log" > "$dir/negative.log"
  sed '/context u_bank7/d' "$dir/good.log" > "$dir/missing.log"
  sed 's/context top worst 12.50 ps/context top worst 12.5ps/' "$dir/good.log" > "$dir/unparsed.log"
  sed 's/context u_bank3 worst 12.50 ps at .*/context u_bank3 worst none/' "$dir/good.log" > "$dir/none.log"
  sed 's/^unconstrained endpoints 0/unconstrained endpoints 26887/' "$dir/good.log" > "$dir/unconstrained.log"
  sed '/^flat timing done/d' "$dir/good.log" > "$dir/unfinished.log"
  sed 's/check setup corner slow context u_bank2/check hold corner slow context u_bank2/' "$dir/good.log" > "$dir/wrongcheck.log"
  check_log "$dir/good.log" func slow none > /dev/null || { echo "selftest: good log rejected"; status=1; }
  for name in negative missing unparsed none unconstrained unfinished wrongcheck; do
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
  rm -rf "$dir"
  [ $status -eq 0 ] || fail "flat timing selftest"
  echo "PASS flat timing selftest"
}

run_session() {
  local mode=$1 corner=$2 spef=$3 log=$4
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_NETLIST=$top FLAT_BANK_NETLIST=$bank FLAT_SPEF=$spef \
    FLAT_REPORT=${log%.log} timeout $RUN_LIMIT sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && { echo "flat timing of $mode at $corner timed out after $RUN_LIMIT s"; return 1; }
  [ $status -eq 0 ] || echo "sta exited with status $status"
  check_log "$log" "$mode" "$corner" "${spef:-none}"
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
need_file "$top" "$bank" scripts/flat_timing.tcl
mkdir -p "$out"
if [ $selftest -eq 1 ]; then
  selftest
  exit 0
fi
[ -n "$parasitics" ] || fail "give --spef PATTERN, or --no-parasitics to time without wires"

[ "$parasitics" = none ] && echo "NOTE flat timing without parasitics: wire delay is not counted and clocks are ideal"

# four sessions side by side, setup at SS and hold at FF in both modes
for mode in $MODES; do
  for corner in slow fast; do
    run_session $mode $corner "$spef" "$out/$mode.$corner.log" > "$out/$mode.$corner.out" 2>&1 &
  done
done
status=0
for mode in $MODES; do
  for corner in slow fast; do
    wait -n || status=1
  done
done
for mode in $MODES; do
  for corner in slow fast; do
    cat "$out/$mode.$corner.out"
  done
done
[ $status -eq 0 ] || fail "flat timing on $top with $bank, logs in $out"
echo "PASS flat timing on $top with $bank${spef:+, parasitics $spef}"
