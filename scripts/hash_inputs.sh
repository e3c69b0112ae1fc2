#!/bin/sh
# Input stamp for make
set -eu

stamp=$1
shift

# Hash the files' contents, then the words after --
hash=$(
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "hash_inputs: $1 is missing" >&2
      exit 1
    fi
    printf '%s ' "$1"
    sha256sum < "$1"
    shift
  done
  if [ $# -gt 0 ]; then
    shift
    for word in "$@"; do
      printf '%s\n' "$word"
    done
  fi
)
hash=$(printf '%s\n' "$hash" | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the hash changes. Its date then moves only with
# the content, so make redoes a stage for a real change and never for a touch.
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "hash_inputs: $stamp changed"
fi
