#!/bin/sh
# ===========================================================================
# run_fourstate.sh
# Four-state reset runs of the cluster in Icarus
# ===========================================================================

rtl=${1:-rtl}
build=${2:-build/fourstate}
vectors=tests/cases/reset_symbol
passed=0
failed=0

finish() {
  echo "fourstate: $passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "fourstate: $tool not found"
    failed=1
    finish
  fi
done

mkdir -p "$build"
if ! iverilog -g2012 -s fourstate_tb -o "$build/fourstate.vvp" \
    tests/fourstate/icg_behavioural.sv tests/fourstate/fourstate_tb.sv \
    "$rtl"/models/*.sv "$rtl"/common/*.sv "$rtl"/lane/*.sv "$rtl"/spine/*.sv "$rtl"/siso_cluster.sv \
    > "$build/compile.log" 2>&1; then
  grep -v "cannot be synthesized" "$build/compile.log" | head -20
  failed=1
  finish
fi

# ---------------------------------------------------------------------------
# Scenarios: unknown cycles before reset, reset length
# ---------------------------------------------------------------------------

# Assertions in the RTL print ERROR in Icarus and fail the scenario too.
for scenario in "0 1" "4 1" "4 9"; do
  set -- $scenario
  log="$build/lead$1_pulse$2.log"
  timeout 900 vvp -n "$build/fourstate.vvp" +stimulus=$vectors/stimulus.hex +expected=$vectors/expected.hex \
    +lead=$1 +pulse=$2 > "$log" 2>&1
  status=$?
  grep "^fourstate lead" "$log"
  if [ $status -eq 0 ] && grep -q "^FOURSTATE PASS" "$log" && ! grep -q -e "FOURSTATE FAIL" -e "ERROR" "$log"; then
    passed=$((passed + 1))
  else
    grep -e "^edge" -e "FAIL" -e "ERROR" "$log" | head -12
    failed=$((failed + 1))
  fi
done

finish
