#!/usr/bin/env bash
# Sets each tracked file that is unchanged since its last commit to that commit's
# time. A new checkout gives every file the time of the checkout, which would make
# the flow run every stage again on a kept build folder; with commit times a stage
# runs again only where one of its inputs has been changed since it was built.
set -euo pipefail
cd "$(dirname "$0")/.."
git rev-parse --is-inside-work-tree >/dev/null 2>&1 || exit 0

declare -A modified
while IFS= read -r -d '' file; do
  modified["$file"]=1
done < <(git diff -z --name-only HEAD)

declare -A seen
count=0
stamp=
while IFS= read -r line; do
  if [[ $line =~ ^@([0-9]+)$ ]]; then
    stamp=${BASH_REMATCH[1]}
    continue
  fi
  [ -n "$line" ] || continue
  [ -z "${seen[$line]:-}" ] || continue
  seen["$line"]=1
  [ -z "${modified[$line]:-}" ] || continue
  [ -f "$line" ] || continue
  touch -h -d "@$stamp" "$line"
  count=$((count + 1))
done < <(git log --format=@%ct --name-only HEAD)
echo "restore_times.sh: $count files set to their commit times"
