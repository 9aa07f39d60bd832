#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 DEST" >&2
  exit 2
fi

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../.." && pwd)"
dest="$1"

rm -rf "$dest"
mkdir -p "$dest"
cp -r "$root/rtl" "$root/model" "$root/tb" "$dest/"

# no fuzz, so that a tree that has drifted from release 1.3 fails here instead of being patched at a nearby match
for part in rtl model tb; do
  patch -d "$dest" -p1 --no-backup-if-mismatch --forward --fuzz=0 -i "$here/$part.patch"
done
