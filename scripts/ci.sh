#!/usr/bin/env bash
# each step logs to build/ci/STEP.log; a step that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 40 "$out/$name.log"
    fi
}

# a step run in the background writes its lines to GROUP.step, alone or
# beside others run one after another; once the group has ended, each named
# step (GROUP itself when none is named) counts, and a step without its own
# PASS line counts as failed
collect() {
    local group=$1 pid=$2 name
    shift 2
    wait "$pid"
    cat "$out/$group.step"
    for name in "${@:-$group}"; do
        if grep -Eq "^PASS $name \([0-9]+ s\)$" "$out/$group.step"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done
}

# signoff exits 0 on OPEN and PARTIAL too, so the last line decides
signoff_step() {
    local text status
    text=$(signoff run signoff/rce.toml -j "${CI_CORES:-8}" "$@" 2>&1)
    status=$?
    echo "$text"
    [ $status -eq 0 ] && tail -n 1 <<<"$text" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

function_checks=${SIGNOFF_FUNCTION:-lock,design,bench,mutants,coverage}

step macro-lib make macro-lib macro-lef
step ring-map make ring-map-check
step ring-map-fails make ring-map-check-bad

# the function checks run beside synthesis and placement, on four cores each
CI_CORES=4 step function signoff_step --only "$function_checks" --out "$out/signoff-function" > "$out/function.step" &
function_pid=$!

# the lockstep runs, one after another, beside synthesis
{
    step alloc-lockstep make alloc-lockstep
    step alloc-lockstep-fails make alloc-lockstep-bad
    step cq-lockstep make cq-lockstep
    step cq-lockstep-fails make cq-lockstep-bad
    step table-lockstep make table-lockstep
    step table-lockstep-fails make table-lockstep-bad
    step regs-lockstep make regs-lockstep
    step regs-lockstep-fails make regs-lockstep-bad
} > "$out/lockstep.step" &
lockstep_pid=$!

# the exchange lockstep builds both units twice, so it runs apart, beside
# synthesis and placement
{
    step exchange-lockstep make exchange-lockstep
    step exchange-lockstep-fails make exchange-lockstep-bad
} > "$out/exchange-lockstep.step" &
exchange_pid=$!

step synth make synth
collect lockstep $lockstep_pid alloc-lockstep alloc-lockstep-fails cq-lockstep cq-lockstep-fails \
    table-lockstep table-lockstep-fails regs-lockstep regs-lockstep-fails

# the constraint check, one mode a job, and the macro inputs' hold and setup
# requirement under the constraints, beside placement
{
    step sdc-check make -j4 sdc-check
    step macro-check make -j2 macro-check
    step macro-check-fails make macro-check-bad
} > "$out/sdc-check.step" &
sdc_pid=$!
step place make place
collect sdc-check $sdc_pid sdc-check macro-check macro-check-fails
collect exchange-lockstep $exchange_pid exchange-lockstep exchange-lockstep-fails
collect function $function_pid
step place-check make place-check
step place-check-fails make place-check-bad
step early signoff_step --early build/pnr/place.odb --out "$out/signoff-early"

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
