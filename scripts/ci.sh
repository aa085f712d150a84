#!/bin/bash
# Runs every CI step, even after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -30 "$log" | sed 's/^/    /'
  fi
}

# signoff prints OPEN or PARTIAL with exit 0 when only listed items fail
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "build/signoff/$out" -j 8
}

step model-sf python3 model/test_sf.py
step model-frame python3 model/test_model.py
step xreset make xreset
step bench-strip signoff_step ci-strip-bench signoff/ofe_strip.toml --only lock,design,bench,coverage,mutants
step bench-top signoff_step ci-top-bench signoff/ofe_top.toml --only lock,design,bench,coverage,mutants
step gpl-strip make gpl-strip
step equiv-strip make equiv-strip
step early-strip signoff_step ci-strip-early signoff/ofe_strip.toml --early build/ofe_strip/global/global.def
step synth-top make synth-top
step early-top signoff_step ci-top-early signoff/ofe_top.toml --early build/ofe_top/synth/ofe_top.v
step targets-strip make check-targets CHECK_LEVELS=ofe_strip CHECK_STAGE=global

echo
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
