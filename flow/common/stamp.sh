#!/bin/sh
# ---------------------------------------------------------------------------
# stamp.sh : input hash that changes only with content
# ---------------------------------------------------------------------------
# Usage: stamp.sh STAMP FILE..   (settings to include go in STAMP_VALUES)
# STAMP is rewritten only when the hash of the files' contents and of
# STAMP_VALUES differs from the one it holds, so make redoes a step on a
# change of content and never on a change of date alone.
set -eu
stamp=$1
shift
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
new=$( { printf '%s\n' "${STAMP_VALUES:-}"; for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } \
       | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$new" > "$stamp"
  echo "stamp: $stamp changed"
fi
