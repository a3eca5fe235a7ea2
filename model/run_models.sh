#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/model}
threads=4
broken=0
if [[ ${1:-} == --broken ]]; then
  broken=1
fi
mkdir -p "$work"

command -v rumur >/dev/null || { echo "FAIL: rumur not found (apt-get install rumur)"; exit 1; }

# run one model variant: name, source, expected outcome (pass or fail)
check() {
  local name=$1 source=$2 expect=$3
  local log=$work/$name.log
  echo "== $name: generating"
  rumur --threads "$threads" --output "$work/$name.c" "$source" || { echo "FAIL: $name, rumur"; return 1; }
  echo "== $name: compiling"
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || { echo "FAIL: $name, cc"; return 1; }
  echo "== $name: checking (at most 300 s)"
  local status=0 start=$SECONDS
  timeout 300 "$work/$name" >"$log" 2>&1 || status=$?
  local states seconds=$((SECONDS - start))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -dc '0-9' || true)
  if [[ $status -eq 124 ]]; then
    echo "FAIL: $name ran past 300 s"
    return 1
  fi
  if [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q 'No error found' "$log"; then
      echo "PASS: $name, ${states:-?} states in $seconds s"
      return 0
    fi
    echo "FAIL: $name, exit $status, see $log"
    grep -m1 -A2 'error trace for' "$log" || tail -5 "$log"
    return 1
  fi
  if [[ $status -ne 0 ]] && grep -q 'error trace for' "$log"; then
    echo "PASS: $name gives a counterexample as it must, after ${states:-?} states in $seconds s:"
    grep -m1 -A2 'error trace for' "$log" | tail -1
    return 0
  fi
  echo "FAIL: $name should give a counterexample, exit $status, see $log"
  return 1
}

# write a configuration of a model: output, source, then NAME=VALUE for each constant to change
configure() {
  local out=$1 source=$2
  shift 2
  cp "$source" "$out"
  local setting
  for setting in "$@"; do
    sed -i -e "s/^  ${setting%%=*}: .*;\$/  ${setting%%=*}: ${setting#*=};/" "$out"
    grep -q "^  ${setting%%=*}: ${setting#*=};\$" "$out" \
      || { echo "FAIL: constant ${setting%%=*} not found in $source"; exit 1; }
  done
}

failed=0
chunk=$here/chunk_protocol.m
store=$here/store_pipeline.m

if [[ $broken -eq 0 ]]; then
  # split the chunk protocol so that each run ends well within 300 s
  configure "$work/chunk_errors.m" "$chunk" \
    MAX_UNITS=1 FALSE_STARTS=0 PASSED_STARTS=0 CUTS=0
  configure "$work/chunk_false_starts.m" "$chunk" \
    MAX_UNITS=1 ERRORS=0 PASSED_STARTS=0
  configure "$work/chunk_passed.m" "$chunk" \
    MAX_UNITS=1 ERRORS=0 FALSE_STARTS=0 CUTS=0
  configure "$work/chunk_window.m" "$chunk" \
    CHUNKS=3 ERRORS=0 FALSE_STARTS=0 PASSED_STARTS=0
  check chunk_errors "$work/chunk_errors.m" pass || failed=1
  check chunk_false_starts "$work/chunk_false_starts.m" pass || failed=1
  check chunk_passed "$work/chunk_passed.m" pass || failed=1
  check chunk_window "$work/chunk_window.m" pass || failed=1
  check store_pipeline "$store" pass || failed=1
else
  # round-robin lane order instead of the next free lane
  configure "$work/chunk_round_robin.m" "$chunk" \
    MAX_UNITS=1 ERRORS=0 PASSED_STARTS=0 CUTS=0
  sed -i -e 's/^  lane_t: scalarset(LANES);$/  lane_t: 0..LANES-1;/' \
      -e 's/^    next_chunk < CHUNKS & !hosts\[l\]\.busy &$/    next_chunk < CHUNKS \& !hosts[l].busy \& l = next_chunk % LANES \&/' \
      "$work/chunk_round_robin.m"

  # RESUME without reloading the history buffer
  sed -e 's/^      history\[i\] := store\[p % RING\]\.value;/      p := p;/' \
      "$store" >"$work/store_no_reload.m"

  grep -q '!hosts\[l\]\.busy & l = next_chunk % LANES &$' "$work/chunk_round_robin.m" \
    && grep -q '^  lane_t: 0\.\.LANES-1;$' "$work/chunk_round_robin.m" \
    || { echo "FAIL: broken variant of the chunk protocol was not made"; exit 1; }
  grep -q '      p := p;' "$work/store_no_reload.m" \
    || { echo "FAIL: broken variant of the store pipeline was not made"; exit 1; }
  check chunk_round_robin "$work/chunk_round_robin.m" fail || failed=1
  check store_no_reload "$work/store_no_reload.m" fail || failed=1
fi

if [[ $failed -ne 0 ]]; then
  echo "MODELS FAILED"
  exit 1
fi
echo "MODELS PASSED"
