#!/bin/sh
# ------------------------------------------------------------------
# stamp.sh
# Content hash of a stage's inputs and settings
# ------------------------------------------------------------------

set -eu

stamp=$1
shift

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: $file is missing" >&2
    exit 1
  fi
done

hash=$(
  {
    for file in "$@"; do
      printf '%s\n' "$file"
      cat "$file"
    done
    printf '%s\n' "${STAMP_TEXT:-}"
  } | sha256sum | cut -d ' ' -f 1
)

# The stamp keeps its date while the hash holds, so make reruns a
# stage only when the content of an input or setting has changed
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$hash" > "$stamp"
fi
