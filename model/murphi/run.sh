#!/bin/sh
# usage: run.sh [MODEL [CONSTANT=VALUE ...]]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$repo/build/model}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 1
  fi
done

models="dde_protocol dde_bank_pipeline"
if [ $# -gt 0 ]; then
  models=$1
  shift
fi

failed=0
for model in $models; do
  if [ ! -f "$here/$model.m" ]; then
    echo "run.sh: no model $model" >&2
    exit 1
  fi
  work=$out/$model
  mkdir -p "$work"
  cp "$here/$model.m" "$work/$model.m"

  # constant overrides select the deliberately broken variants
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $name: " "$work/$model.m"; then
      echo "run.sh: $model has no constant $name" >&2
      exit 1
    fi
    sed -i "s/^  $name: .*;/  $name: $value;/" "$work/$model.m"
  done

  rumur --quiet --threads 4 --deadlock-detection stuck \
    --output "$work/$model.c" "$work/$model.m"
  cc -O2 -mcx16 -pthread -o "$work/$model" "$work/$model.c"

  status=0
  timeout "$limit" "$work/$model" > "$work/$model.log" 2>&1 || status=$?
  summary=$(grep -a 'states, .* rules fired' "$work/$model.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $model: no verdict within $limit s, log in $work/$model.log"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -aq 'No error found' "$work/$model.log"; then
    echo "FAIL $model: $summary"
    grep -a -A 2 'error trace for the error' "$work/$model.log" | tail -n 1
    grep -a 'liveness property .* violated' "$work/$model.log" || true
    grep -a '^Rule .* fired' "$work/$model.log" | head -n 60
    echo "log in $work/$model.log"
    failed=1
  else
    echo "PASS $model: $summary"
  fi
done

exit $failed
