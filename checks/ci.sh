#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# SIGNOFF_CORES caps the sign-off command's cores, which default to every core.
cores=${SIGNOFF_CORES:+-j $SIGNOFF_CORES}

passed=0
failed=0
failures=()

started=$SECONDS

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAILED in $((SECONDS - start)) s"
  fi
}

# FUNCTION
step "sign-off configurations" sh -c 'for config in psm psm-122mhz psm-fill psm-compact psm-compact-fill; do signoff validate signoff/$config.toml || exit 1; done'
step "sign-off function checks at 102.4 MHz" signoff run signoff/psm.toml $cores \
  --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out build/signoff/ci_function
step "sign-off function checks at 122.88 MHz" signoff run signoff/psm-122mhz.toml $cores \
  --only "${CI_FUNCTION_CHECKS_122MHZ:-lock,design,bench}" --out build/signoff/ci_function_122mhz

step "lock of the derivative's configurations" sh -c 'for config in psm-compact psm-compact-fill; do \
  signoff run signoff/$config.toml --only lock --out build/signoff/ci_lock_$config || exit 1; done'

# HELD TRIGGER
step "tests of the held trigger at both grades" make trigger-tests
step "tests of the held trigger on the release 1.2 pulse" make trigger-tests-bad

# UNIT BENCHES
step "FFT stage register-file delay lines" make fft-unit
step "FFT stage bench on a bad reference" make fft-unit-bad
step "unit benches" make unit-benches
step "unit benches kill mutants 20, 90, 107, 108, mask3_gate, ingest_start and first_word" make unit-mutants
step "sweeper forward bench on the same-word SRAM model" make forward-tests
step "sweeper forward bench on its two bad copies" make forward-tests-bad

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

# DERIVATIVE THROUGH PLACEMENT
step "derivative: layout through placement" make repair PRODUCT=compact
step "derivative: placed design checks" make check-placed PRODUCT=compact
step "derivative: placed design check on a bad input" make check-placed-bad PRODUCT=compact
step "derivative: rail stubs of the grid" make check-rail-stubs PRODUCT=compact
step "derivative: floorplan and scan targets in the slot" make check-targets PRODUCT=compact
step "derivative: slot check on a die 10 um too tall" make check-slot-bad PRODUCT=compact

# EQUIVALENCE AND EARLY SIGN-OFF
step "placed netlist" make placed-netlist
step "equivalence of the placed netlist" make equivalence EQUIV_NETLIST=build/psm/repair/psm.v
step "equivalence on a bad placed netlist" make equivalence-bad EQUIV_NETLIST=build/psm/repair/psm.v
step "derivative: placed netlist" make placed-netlist PRODUCT=compact
step "derivative: equivalence of its placed netlist" make equivalence EQUIV_NETLIST=build/psm-compact/repair/psm.v
step "early sign-off on the placed design at 102.4 MHz" signoff run signoff/psm.toml $cores \
  --early build/psm/repair/psm.def --out build/signoff/ci_early
step "early sign-off on the placed design at 122.88 MHz" signoff run signoff/psm-122mhz.toml $cores \
  --early build/psm/repair/psm.def --out build/signoff/ci_early_122mhz
step "early sign-off of the density configuration" signoff run signoff/psm-fill.toml $cores \
  --early build/psm/repair/psm.def --out build/signoff/ci_early_fill
step "derivative: early sign-off on its placed design" signoff run signoff/psm-compact.toml $cores \
  --early build/psm-compact/repair/psm.def --out build/signoff/ci_early_compact
step "derivative: early sign-off of its density configuration" signoff run signoff/psm-compact-fill.toml $cores \
  --early build/psm-compact/repair/psm.def --out build/signoff/ci_early_compact_fill

# ROUTED BLOCK AND VIEWS
step "layout to GDS with the post-route repair stage" make layout
step "flow results" make check-flow-results
step "flow results with a met margin listed as missed" make check-flow-results-bad-listed
step "TopMetal2 left to the chip" make check-top-metal2
step "TopMetal2 check on a bad input" make check-top-metal2-bad
step "TopMetal1 density budget" make top-metal1-budget
step "spare cells against the plan" make check-spares
step "spare check on a bad input" make check-spares-bad

step "hand-off views" make views
step "views against the layout" make check-views
step "views checks on bad inputs" make check-views-bad
step "cell census" make census-bad CENSUS_SIGNOFF_REPORT=

if [ "$failed" -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "total $(((SECONDS - started) / 60)) min $(((SECONDS - started) % 60)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
