#!/usr/bin/env bash
# =============================================================================
# restamp.sh : tracked files dated by their content
# =============================================================================
# A fresh checkout dates every file now, which would make every kept build
# stage look stale, and a commit's date says nothing of when a stage was
# built from the file. The build folder keeps a record of each tracked file's
# content hash and the date given to it. A file whose content is in the record
# gets that date back; a file whose content changed, or that is new, is dated
# now and recorded so. Make then redoes only the stages whose inputs changed
# in content. A build folder without a record is taken as built from the
# files as they are: each is dated at the start of 2026.
set -eu
cd "$(dirname "$0")/.."

record=build/.restamp
base=$(date -d '2026-01-01 00:00:00 UTC' +%s)
now=$(date +%s)
mkdir -p build

declare -A known_hash known_date
have_record=0
if [ -f "$record" ]; then
    have_record=1
    while read -r hash date path; do
        known_hash[$path]=$hash
        known_date[$path]=$date
    done < "$record"
fi

mapfile -d '' files < <(git ls-files -z)
mapfile -t hashes < <(printf '%s\0' "${files[@]}" | xargs -0 git hash-object --)

new_record=$(mktemp)
changed=0
for i in "${!files[@]}"; do
    file=${files[$i]}
    hash=${hashes[$i]}
    [ -e "$file" ] || continue
    if [ "$have_record" -eq 0 ]; then
        date=$base
    elif [ "${known_hash[$file]:-}" = "$hash" ]; then
        date=${known_date[$file]}
    else
        date=$now
        changed=$((changed + 1))
        echo "restamp: $file changed in content"
    fi
    touch -h -d "@$date" -- "$file"
    printf '%s %s %s\n' "$hash" "$date" "$file" >> "$new_record"
done
mv "$new_record" "$record"
echo "restamp: ${#files[@]} files, $changed changed since the last record"
