#!/bin/sh
set -e

stamp=$1
shift
digest=$(for file in "$@"; do echo "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)

# the stamp keeps its date while the inputs keep their content
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
