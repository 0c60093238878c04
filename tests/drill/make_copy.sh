#!/bin/bash
# ----------------------------------------------------------------------------
# make_copy.sh : project copy with the drill change applied
# ----------------------------------------------------------------------------

# Usage: tests/drill/make_copy.sh OUT

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 OUT" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$root/tests/drill/drill.patch

if [ -e "$1" ] && [ -n "$(ls -A "$1")" ]; then
    echo "make_copy: $1 exists and is not empty" >&2
    exit 1
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)
trap 'echo "make_copy: failed, $out is incomplete" >&2' ERR

# Committed files
git -C "$root" archive HEAD | tar -x -C "$out"

# Drill change
# Git would apply the patch to an enclosing work tree, so the search for one
# stops above the copy.
cd "$out"
export GIT_CEILING_DIRECTORIES=$(dirname "$out")
git apply -p1 --check "$patch_file"
git apply -p1 "$patch_file"

# Bench scripts from the changed generator
python3 tests/cases/generate.py

echo "make_copy: $out holds commit $(git -C "$root" rev-parse --short HEAD) with tests/drill/drill.patch"
