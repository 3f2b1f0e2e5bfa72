#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and ends with
# the plain count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - started)) s; last lines of $out/$name.log:"
    tail -25 "$out/$name.log"
  fi
}

# A sign-off run passes here on SIGNOFF PASS, OPEN or PARTIAL, which exit 0.
step lock signoff lock
step function-slice signoff run signoff/atu_slice.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff-ci/atu_slice
step function-top signoff run signoff/atu_top.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff-ci/atu_top
step flow-slice make --no-print-directory ci-flow THREADS="$threads"
step early-slice signoff run signoff/atu_slice.toml --early build/atu_slice/placed.def -j "$threads" --out build/signoff-ci/atu_slice.early
step synth-top make --no-print-directory synth-top THREADS="$threads"
step early-top signoff run signoff/atu_top.toml --early build/atu_top/synth.v -j "$threads" --out build/signoff-ci/atu_top.early
step own-checks make --no-print-directory check-xprop check-gating check-slvt checks-bad

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
