#!/bin/bash
# ----------------------------------------------------------------------------
# make_copy.sh : project copy with an ECO's patch applied
# ----------------------------------------------------------------------------

# Usage: eco/make_copy.sh PATCH OUT

set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 PATCH OUT" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")

if [ -e "$2" ] && [ -n "$(ls -A "$2")" ]; then
    echo "make_copy: $2 exists and is not empty" >&2
    exit 1
fi

# Locked files
# The sign-off's lock check compares the limits and the testbench with their
# locked copies only in the project itself, so a patch that touched them
# would change a limit or the bench unseen in the copy.
touched=$(git -C "$root" apply -p1 --numstat "$patch_file" | cut -f3)
locked=$(grep -E '^(tb/|signoff/[^/]*\.limits\.toml$)' <<< "$touched" || true)
if [ -n "$locked" ]; then
    echo "make_copy: $1 touches locked files, which a copy cannot hold to the lock:" >&2
    echo "$locked" >&2
    exit 1
fi

mkdir -p "$2"
out=$(cd "$2" && pwd)
trap 'echo "make_copy: failed, $out is incomplete" >&2' ERR

# Committed files
git -C "$root" archive HEAD | tar -x -C "$out"

# Change
# Git would apply the patch to an enclosing work tree, so the search for one
# stops above the copy.
cd "$out"
export GIT_CEILING_DIRECTORIES=$(dirname "$out")
git apply -p1 --check "$patch_file"
git apply -p1 "$patch_file"

# The patch carries the cases that its generator writes, and they must be
# the generator's output
cp -r tests/cases "$out.cases"
python3 tests/cases/generate.py > /dev/null
if ! diff -r -q "$out.cases" tests/cases; then
    rm -rf "$out.cases"
    echo "make_copy: the cases in $1 differ from what its generator writes" >&2
    exit 1
fi
rm -rf "$out.cases"

echo "make_copy: $out holds commit $(git -C "$root" rev-parse --short HEAD) with $1"
