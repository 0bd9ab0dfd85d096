#!/usr/bin/env bash
# CI steps in lanes that run side by side, each step logged, ending with the count of steps passed and failed
set -u
mkdir -p build/ci build/full_rate/signoff
: > build/ci/results
started=${CI_STARTED:-$(date +%s)}

# Cores of each lane, 15 in all as on the CI machine. Sign-off's mutant runs keep every core that
# -j gives them busy, so the lanes must not add up to more than the machine. The split is chosen
# so that the four lanes end at about the same time. Note that each sign-off run starts with its
# bench and coverage builds side by side, so the compilers briefly outnumber the cores.
TOP_CORES=5
FULL_RATE_TOP_CORES=5
PARTITION_CORES=3
FLOW_CORES=2

# The full-rate floorplan check places the top's pins, so it takes the partition through routing
# and its views first. It starts once the flow lane has placed the partition and run the early
# checks, when both top lanes are about to end, and runs on their cores beside the equivalence
# proof.
TOP_FLOORPLAN_CORES=6

# Console lines of one step stay together while other lanes print
say() {
  flock 9
  printf '%s\n' "$@"
  flock -u 9
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1 9>&-; then
    echo "PASS $name" >> build/ci/results
    say "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> build/ci/results
    say "FAIL $name ($((SECONDS - start)) s), last lines of $log:" "$(tail -n 25 "$log" | sed 's/^/    /')"
  fi
}

# A lane runs its steps in order, in the background, with a lock handle of its own
lane_pids=()
lane_names=()
lane() {
  (
    exec 9>> build/ci/console.lock
    "$@"
  ) &
  lane_pids+=("$!")
  lane_names+=("$1")
}

# Function and constraints of each top, a lane each
top_function() {
  step lock_design_bench_top signoff run signoff/crinum_slc.toml -j "$TOP_CORES" \
    --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_top_function
}

full_rate_top_function() {
  step full_rate_lock_design_bench_top signoff run signoff/crinum_slc_full_rate.toml -j "$FULL_RATE_TOP_CORES" \
    --only "$SIGNOFF_FUNCTION" --out build/full_rate/signoff/ci_top_function
}

# Function and constraints of both products' partitions
partition_function() {
  step lock_design_bench_partition signoff run signoff/slc_partition.toml -j "$PARTITION_CORES" \
    --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_partition_function
  step full_rate_lock_design_bench_partition signoff run signoff/slc_partition_full_rate.toml -j "$PARTITION_CORES" \
    --only "$SIGNOFF_FUNCTION" --out build/full_rate/signoff/ci_partition_function
}

# Model, scenes and testbenches, then the flow of both products through placement. Both products'
# flows use build/lib and build/pnr/platform, which the first one to need them writes, so they stay
# in this lane and in this order. Synthesis and placement write the same netlists and DEFs at 2
# threads as at their default of 8. The equivalence job asks for 4 threads itself, so the total
# reaches 17 for the 10 s or so of each of its runs, two on the placed partitions and four on
# their bad copies.
flow() {
  step model_self_test make model-test
  step scenes_regenerate make check-scenes
  step internal_bench make bench-internal BENCH_JOBS="$FLOW_CORES"
  step unit_benches make bench-units BENCH_JOBS="$FLOW_CORES"
  step bench_fails_on_other_column_count make bench-columns-bad BENCH_JOBS="$FLOW_CORES"
  step tool_check_fails_on_missing_tool make tools-present-bad

  # 1.x through placement
  step approved_library make approved-lib
  step audit_fails_on_bad_netlist make audit-selftest
  step synthesis make synth SYNTH_THREADS="$FLOW_CORES"
  step audit_netlists make audit-synth
  step partition_placement make partition-place PNR_THREADS="$FLOW_CORES"
  # The top's pin order is checked by the full-rate product here, and by make signoff for both,
  # since placing the top takes the partition through routing
  step floorplan_targets make check-floorplan TOP_PIN_ORDER=
  step floorplan_check_fails_on_bad_input make check-floorplan-bad TOP_PIN_ORDER=
  step stage_guards_fail_on_bad_input make check-stage-guards-bad
  step partition_equivalence make equivalence-partition
  step equivalence_fails_on_bad_input make equivalence-partition-bad
  step early_partition signoff run signoff/slc_partition.toml -j "$FLOW_CORES" \
    --early build/pnr/slc_partition/place.def --out build/signoff/ci_partition_early
  step early_top signoff run signoff/crinum_slc.toml -j "$FLOW_CORES" \
    --early build/synth/crinum_slc/synth.v --out build/signoff/ci_top_early

  # Full-rate product through placement
  step full_rate_synthesis make synth PRODUCT=full_rate SYNTH_THREADS="$FLOW_CORES"
  step full_rate_audit_netlists make audit-synth PRODUCT=full_rate
  step full_rate_partition_placement make partition-place PRODUCT=full_rate PNR_THREADS="$FLOW_CORES"
  step full_rate_placed_spares make check-spares-placed PRODUCT=full_rate CHECK_THREADS="$FLOW_CORES"
  step full_rate_early_partition signoff run signoff/slc_partition_full_rate.toml -j "$FLOW_CORES" \
    --early build/full_rate/pnr/slc_partition/place.def --out build/full_rate/signoff/ci_partition_early
  step full_rate_early_top signoff run signoff/crinum_slc_full_rate.toml -j "$FLOW_CORES" \
    --early build/full_rate/synth/crinum_slc/synth.v --out build/full_rate/signoff/ci_top_early

  # The early top run reads the partition's views where they exist, so they are written only after it
  (
    step full_rate_floorplan_targets make check-floorplan PRODUCT=full_rate PNR_THREADS="$TOP_FLOORPLAN_CORES"
    step full_rate_floorplan_check_fails_on_bad_input make check-floorplan-bad PRODUCT=full_rate
  ) &
  local floorplan=$!
  step full_rate_partition_equivalence make equivalence-partition PRODUCT=full_rate
  step full_rate_equivalence_fails_on_bad_input make equivalence-partition-bad PRODUCT=full_rate
  wait "$floorplan"
}

lane top_function
lane full_rate_top_function
lane partition_function
lane flow

# A lane that ends with an error of its own, or is killed, counts as a failure, since its later
# steps never ran
lane_failures=()
for index in "${!lane_pids[@]}"; do
  wait "${lane_pids[$index]}" || lane_failures+=("${lane_names[$index]}")
done

passed=$(grep -c '^PASS' build/ci/results)
failed=$(($(grep -c '^FAIL' build/ci/results) + ${#lane_failures[@]}))
failed_steps=$(sed -n 's/^FAIL //p' build/ci/results | paste -s -d ' ')
echo
if [ -n "$failed_steps" ]; then
  echo "failed: $failed_steps"
fi
if [ "${#lane_failures[@]}" -gt 0 ]; then
  echo "lanes that stopped early: ${lane_failures[*]}"
fi
seconds=$(($(date +%s) - started))
echo "wall time: $((seconds / 60)) min $((seconds % 60)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
