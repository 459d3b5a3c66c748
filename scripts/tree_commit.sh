#!/usr/bin/env bash
# Prints the commit that the checkout holds, and fails when the tree differs from it or from the
# commit that the layouts were built at (BUILT_COMMIT, written by make signoff). HANDOFF_ALLOW_DIRTY=1
# lets a working tree through, with -dirty on the commit, for trials outside a release.
set -u
commit=$(git rev-parse HEAD 2>/dev/null) || { echo "tree: FAIL, not a git checkout" >&2; exit 1; }
changes=$(git status --porcelain --untracked-files=all) || { echo "tree: FAIL, git status did not run" >&2; exit 1; }
if [ -n "$changes" ]; then
    if [ "${HANDOFF_ALLOW_DIRTY:-0}" != 1 ]; then
        echo "tree: FAIL, the tree differs from $commit:" >&2
        echo "$changes" | head -20 | sed 's/^/  /' >&2
        exit 1
    fi
    commit=$commit-dirty
fi
if [ -n "${BUILT_COMMIT:-}" ] && [ "$BUILT_COMMIT" != "$commit" ]; then
    echo "tree: FAIL, the layouts were built at $BUILT_COMMIT and the tree holds $commit" >&2
    exit 1
fi
echo "$commit"
