#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci_steps.sh
# Runs the landing checks and counts the results
# ------------------------------------------------------------------

set -u
log_dir=${1:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0

# A step passes on exit status 0 alone
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# ------------------------------------------------------------------
# Function and flow side by side
# ------------------------------------------------------------------

# The bench checks use Verilator and the flow uses OpenROAD, so they run at once
step_function() {
    signoff run signoff/echo_dpd.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff/ci-function
}
step_function > "$log_dir/function.log" 2>&1 &
function_pid=$!

# The model checks run for minutes in Python alone, so they also go aside
make check-model > "$log_dir/model.log" 2>&1 &
model_pid=$!

step global-place make global-place THREADS=8
step early signoff run signoff/echo_dpd.toml --early build/echo_dpd/3_2_global_place.odb \
    --out build/signoff/ci-early
step check-floorplan make check-floorplan

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

# A background step passes on its exit status alone
collect() {
    local name=$1
    local pid=$2
    if wait "$pid"; then
        passed=$((passed + 1))
        echo "pass  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name, last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
    grep -E '^(PASS|FAIL|SIGNOFF)' "$log_dir/$name.log" | sed 's/^/    /'
}

collect function "$function_pid"
collect model "$model_pid"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
