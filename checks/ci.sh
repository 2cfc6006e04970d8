#!/usr/bin/env bash
# Continuous integration: the function checks of the sign-off command, the flow through
# placement with its own checks, equivalence of the placed netlist, the early sign-off, the
# flow to GDS with its views and their checks, and the trigger ECO on that layout.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED"
  fi
}

# FUNCTION
step "sign-off configurations" sh -c 'for config in psm psm-fill psm-eco psm-eco-fill; do signoff validate signoff/$config.toml || exit 1; done'
step "sign-off function checks" signoff run signoff/psm.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out build/signoff/ci_function

# ECO PATCHES
# The trigger ECO's patches apply to copies of the frozen RTL and testbench, and the patched
# RTL passes the patched bench.
step "ECO patches apply" make eco-sources
step "patched RTL on the patched bench" signoff run signoff/psm-eco.toml --only lock,design,bench --out build/signoff/ci_eco_bench
step "tests of the held trigger, patched and release 1.2 RTL" make eco-trigger-tests

# UNIT BENCHES
step "FFT stage register-file delay lines" make fft-unit
step "FFT stage bench on a bad reference" make fft-unit-bad
step "unit benches" make unit-benches
step "unit benches kill mutants 19, 20, 90, 107 and 108" make unit-mutants

# MUTANT PROOFS
step "proofs of the surviving mutants" make mutant-proofs
step "mutant proof on a bad input" make mutant-proofs-bad

# FLOW THROUGH PLACEMENT
step "synthesis" make synth
step "layout through placement" make repair
step "placed design checks" make check-placed
step "placed design check on a bad input" make check-placed-bad
step "rail stubs of the grid" make check-rail-stubs
step "rail stub check on a bad input" make check-rail-stubs-bad
step "floorplan and scan targets" make check-targets
step "floorplan target check on a bad input" make check-targets-bad

# EQUIVALENCE AND EARLY SIGN-OFF
step "placed netlist" make placed-netlist
step "equivalence of the placed netlist" make equivalence EQUIV_NETLIST=build/psm/repair/psm.v
step "equivalence on a bad placed netlist" make equivalence-bad EQUIV_NETLIST=build/psm/repair/psm.v
step "early sign-off on the placed design" signoff run signoff/psm.toml --early build/psm/repair/psm.def --out build/signoff/ci_early

# ROUTED BLOCK AND VIEWS
step "layout to GDS with the post-route ECO stage" make layout
step "flow results" make check-flow-results
step "TopMetal2 left to the chip" make check-top-metal2
step "TopMetal2 check on a bad input" make check-top-metal2-bad
step "TopMetal1 density budget" make top-metal1-budget
step "spare cells against the plan" make check-spares
step "spare check on a bad input" make check-spares-bad

# METAL-ONLY ECO
step "trigger ECO on the base's spares" make eco-layout
step "ECO against the frozen base" signoff run signoff/psm-eco.toml --only frozen --out build/signoff/ci_eco_frozen
step "flow results of the ECO'd block" make eco-check-flow-results
step "flow results of the ECO'd block on a broken stage chain" make eco-check-flow-results-bad
step "views of the ECO'd block against its layout" make eco-check-views

step "hand-off views" make views
step "views against the layout" make check-views
step "views checks on bad inputs" make check-views-bad
step "cell census" make census-bad CENSUS_SIGNOFF_REPORT=

if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
