#!/usr/bin/env bash
# =============================================================================
# restamp.sh : tracked files dated by their last commit
# =============================================================================
# A fresh checkout dates every file now, which would make every kept build
# stage look stale. Dating each unmodified file by the commit that last
# changed it lets make redo only the stages whose inputs changed in content.
set -eu
cd "$(dirname "$0")/.."

modified=$(git status --porcelain --untracked-files=no | cut -c4-)

git ls-files -z | while IFS= read -r -d '' file; do
    if grep -qxF -- "$file" <<< "$modified"; then
        continue
    fi
    stamp=$(git log -1 --format=%ct -- "$file")
    if [ -n "$stamp" ]; then
        touch -h -d "@$stamp" -- "$file"
    fi
done
