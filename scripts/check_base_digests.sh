#!/usr/bin/env bash
# ==============================================================================
# check_base_digests.sh  base layouts against their recorded digests
# ==============================================================================

set -u

record=$1
shift
if [ ! -f "$record" ]; then
    echo "BASE DIGEST FAIL no record $record"
    exit 1
fi
if [ $# -eq 0 ]; then
    echo "BASE DIGEST FAIL no layout named"
    exit 1
fi

failed=0
for def in "$@"; do
    expected=$(awk -v path="$def" '$1 !~ /^#/ && $2 == path { print $1 }' "$record")
    if [ -z "$expected" ]; then
        echo "BASE DIGEST FAIL $def has no digest in $record"
        failed=1
    elif [ ! -f "$def" ]; then
        echo "BASE DIGEST FAIL missing $def"
        failed=1
    else
        actual=$(sha256sum "$def" | cut -d' ' -f1)
        if [ "$actual" = "$expected" ]; then
            echo "BASE DIGEST PASS $def"
        else
            echo "BASE DIGEST FAIL $def differs from its record ($actual, recorded $expected)"
            failed=1
        fi
    fi
done
exit $failed
