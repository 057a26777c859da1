#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and check the protocol models with rumur
# ----------------------------------------------------------------------------
set -u

models=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$models/../build/models}
threads=${MODEL_THREADS:-4}
limit=300

command -v rumur >/dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }
mkdir -p "$build"

check() {
    local name=$1 start end status states

    # generate and compile
    rumur --threads "$threads" --output "$build/$name.c" "$models/$name.m" \
        >"$build/$name.gen.log" 2>&1 || { echo "$name  FAIL  rumur, see $build/$name.gen.log"; return 1; }
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
        >"$build/$name.cc.log" 2>&1 || { echo "$name  FAIL  cc, see $build/$name.cc.log"; return 1; }

    # explore
    start=$(date +%s.%N)
    timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
    status=$?
    end=$(date +%s.%N)

    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
    case $status in
        0)   result=pass ;;
        124) result="FAIL (over $limit s)" ;;
        *)   result="FAIL (see $build/$name.log)" ;;
    esac
    awk -v n="$name" -v r="$result" -v s="${states:-?}" -v a="$start" -v b="$end" \
        'BEGIN { printf "%-9s %10s states %7.1f s  %s\n", n, s, b - a, r }'
    [ "$status" -eq 0 ]
}

failed=0
check messages || failed=1
check pipeline || failed=1
exit $failed
