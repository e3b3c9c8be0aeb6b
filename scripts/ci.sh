#!/usr/bin/env bash
# ============================================================================
# ci.sh: the landing checks, each as one make target
# ============================================================================
# Every step runs even when an earlier one failed, so that one report shows
# all misses; the exit status is non-zero if any step failed.
set -u
cd "$(dirname "$0")/.."

steps=(
  test
  cases
  function-csu_slice
  function-csu_packer
  function-csu_top
  ci-layout
  check-floorplan-ci
  equiv-ci
  check-scan-csu_packer
  check-slvt-csu_packer
  check-xprop-rtl
  check-bad
  check-framing
  check-framing-bad
  check-framing-bad-done-cycle
  check-framing-bad-enable
  check-framing-bad-scan-out
  check-framing-data
  check-aw-queue
  early-csu_slice
  early-csu_packer
  early-csu_top
)

mkdir -p build/ci
passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  printf '%-4s %-22s %5d s\n' "$result" "$step" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -25 "build/ci/$step.log" | sed 's/^/     | /'
  fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
