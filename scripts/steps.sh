# Counted steps for scripts/ci.sh and scripts/signoff.sh: each sets $out before sourcing this file.
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "$tag: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "$tag: $name FAILED ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 30 "$out/$name.log"
    fi
}

finish() {
    if [ "$failed" -ne 0 ]; then
        echo "$tag: failed:$failures"
    fi
    echo "$tag: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
