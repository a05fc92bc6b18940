#!/bin/sh
# Content stamp of a stage's inputs

set -eu

stamp=$1
shift

# Refuse a missing input
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

# Rewrite the stamp only when the contents or STAMP_WORDS change, so that make
# reruns a stage on a real change and not on a touched file
mkdir -p "$(dirname "$stamp")"
fresh=$stamp.new
{
  printf '%s\n' "${STAMP_WORDS:-}"
  sha256sum "$@"
} > "$fresh"
if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  mv "$fresh" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
