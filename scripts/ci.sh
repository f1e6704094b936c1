#!/bin/sh
# ==============================================================================
# ci.sh  Landing check: function, lane placement, early sign-off
# ==============================================================================

mkdir -p build/ci
rm -f build/ci/*.log

step() {
    name=$1
    shift
    "$@" > build/ci/$name.log 2>&1
    status=$?

    # signoff can lose a bench start to a race between its own threads
    # ("Text file busy"); such a step is run once more, and says so.
    if [ $status -ne 0 ] && grep -q "Text file busy" build/ci/$name.log; then
        echo "RERUN $name: signoff could not start a bench (Text file busy)"
        "$@" > build/ci/$name.log 2>&1
        status=$?
    fi

    if [ $status -eq 0 ]; then
        echo "PASS  $name"
        echo pass > build/ci/$name.result
    else
        echo "FAIL  $name (build/ci/$name.log)"
        tail -30 build/ci/$name.log
        echo fail > build/ci/$name.result
    fi
}

rm -f build/ci/*.result

# Function checks of both levels, beside the flow
step function-lane make function-lane &
step function-top  make function-top &
step gate-check    make gate-check &

# Lane through global placement, its landing checks, then early sign-off
(
    step flow-lane  make ci-flow
    step early-lane make early-lane
    step early-top  make early-top
) &

wait

passed=$(grep -l pass build/ci/*.result | wc -l)
failed=$(grep -l fail build/ci/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 6 ]
