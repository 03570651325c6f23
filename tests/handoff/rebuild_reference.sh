#!/usr/bin/env bash
set -euo pipefail

# RELEASE 1.2
# The abstract is rebuilt from the commit's own make targets in a worktree of its own, with a
# build folder beside it. REFERENCE_WORK may name that place; it is removed at the end unless
# KEEP_REFERENCE_WORK=1.
kept=${1:-tests/handoff/mac_engine_release_1.2.lef}
commit=a895761
threads=${THREADS:-4}
work=${REFERENCE_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/mac_engine_reference.XXXXXX")}
tree=$work/tree
build=$work/build

cleanup() {
    git worktree remove --force "$tree" 2>/dev/null || true
    if [ "${KEEP_REFERENCE_WORK:-0}" != 1 ]; then rm -rf "$work"; fi
}
trap cleanup EXIT

mkdir -p "$work"
git worktree add --detach "$tree" "$commit"
make -C "$tree" BUILD="$build" THREADS="$threads" "$build/mac_engine/views/mac_engine.lef"

# COMPARISON
rebuilt=$build/mac_engine/views/mac_engine.lef
sha256sum "$rebuilt" "$kept"
if cmp -s "$rebuilt" "$kept"; then
    echo "handoff-reference: the rebuilt abstract of $commit equals $kept: PASS"
elif [ "${UPDATE_REFERENCE:-0}" = 1 ]; then
    cp "$rebuilt" "$kept"
    echo "handoff-reference: $kept replaced by the rebuilt abstract of $commit"
else
    echo "handoff-reference: the rebuilt abstract of $commit differs from $kept: FAIL"
    exit 1
fi
