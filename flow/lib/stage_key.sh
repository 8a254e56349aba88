#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stage_key.sh  content key of a flow stage's inputs
# ----------------------------------------------------------------------

# Usage: stage_key.sh KEY ITEM...
# ITEM is a file, FILE:SECTION for one ruled section of a config.mk, or
# =TEXT for a literal setting. KEY is rewritten only when its content
# changes, so make reruns a stage only when an input really changed.

set -euo pipefail

key=$1
shift
mkdir -p "$(dirname "$key")"
# A temporary file of this run's own, since make signoff's parallel
# streams may compute the same key at once.
new=$(mktemp "$key.new.XXXXXX")
trap 'rm -f "$new"' EXIT

for item in "$@"; do
  case $item in
    =*)
      printf '%s  setting\n' "$(printf '%s' "${item#=}" | sha256sum | cut -d' ' -f1)"
      ;;
    *:*)
      file=${item%%:*}
      section=${item#*:}
      [ -f "$file" ] || { echo "stage_key: $file not found" >&2; exit 1; }
      # the lines after the ruled title up to the next ruled title
      awk -v name="$section" '
        /^# -{20,}$/ { rule++; next }
        rule % 2 == 1 { inside = ($0 == "# " name); next }
        inside' "$file" | sha256sum | sed "s|-\$|$item|"
      ;;
    *)
      [ -f "$item" ] || { echo "stage_key: $item not found" >&2; exit 1; }
      sha256sum "$item"
      ;;
  esac
done > "$new"

if cmp -s "$new" "$key"; then
  rm "$new"
else
  mv "$new" "$key"
fi
