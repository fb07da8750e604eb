# sourced by the netlist scripts under scripts/

fail() {
  echo "FAIL $*" >&2
  exit 1
}

need_tool() {
  for tool in "$@"; do
    command -v "$tool" >/dev/null 2>&1 || fail "no $tool on PATH"
  done
}

need_file() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing or empty file $file"
  done
}

# The kit ships models of the RVT cells only. The LVT and SLVT cells have the
# same function, so their models are the RVT ones renamed, written at run time
# into the run's own folder and never kept in the repository. Verilator takes
# the sequential cells from tests/netlist/sequential_cells.v, Icarus from the kit.
#
# With a third argument, Icarus gets the kit's flip-flops with that delay in ns
# from clock to output (the latches and clock gates keep none), written the same
# way. The kit's flip-flops are zero-delay primitives, so in a zero-delay run a
# flop whose clock passes more buffers than its neighbour's takes the value that
# the neighbour has just clocked in: the scan chains of run T7 cross clock
# branches of 20 and 27 cells, and three of them came out one to three flops
# short. A delay from clock to output takes that race out and leaves the clock
# tree as built.
kit_models() {
  local out=$1 simulator=$2 flop_delay=${3:-}
  local kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  local files="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/empty.v"
  local seq=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
  case $simulator in
    verilator) files="$files tests/netlist/sequential_cells.v" ;;
    icarus) files="$files $seq" ;;
    *) fail "kit_models: unknown simulator $simulator" ;;
  esac
  need_file $files
  mkdir -p "$out"
  if [ -n "$flop_delay" ]; then
    [ "$simulator" = icarus ] || fail "kit_models: a flop delay is for Icarus only"
    awk -v delay="$flop_delay" '
      /^module / { flop = ($2 ~ /^(DFF|SDF)/) }
      flop && /^[ \t]*buf \((Q|QN), / { sub(/buf \(/, "buf #" delay " ("); changed++ }
      { print }
      END { if (changed != 17) { print changed " flip-flop outputs delayed, against 17 in the kit" > "/dev/stderr"; exit 1 } }' \
      "$seq" > "$out/asap7_cells_seq_R.v" || fail "cannot write $out/asap7_cells_seq_R.v"
    files="${files/$seq/$out/asap7_cells_seq_R.v}"
  fi
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $files > "$out/asap7_cells_$vt.v" \
      || fail "cannot write $out/asap7_cells_$vt.v"
  done
  KIT_MODELS="$(echo $files) $out/asap7_cells_L.v $out/asap7_cells_SL.v"
}

# run a command under a time limit, its output in a log
run_logged() {
  local limit=$1 log=$2
  shift 2
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    tail -n 20 "$log" >&2
    fail "timed out after $limit: $1, log in $log"
  elif [ $status -ne 0 ]; then
    tail -n 30 "$log" >&2
    fail "$1 exited with status $status, log in $log"
  fi
}
