#!/bin/sh
# ============================================================================
# stamp.sh  Content-hash stamp of a flow stage's inputs
# ============================================================================
# Usage: stamp.sh STAMP WORDS.. -- FILES..
# The stamp holds the words and the SHA-256 of each file. It is rewritten
# only when that content changes, so make redoes a stage on new content
# and never on a new date alone.

set -eu

stamp=$1
shift

new=$(mktemp)
trap 'rm -f "$new"' EXIT

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    printf 'word %s\n' "$1" >> "$new"
    shift
done
[ $# -gt 0 ] && shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
    sha256sum "$file" >> "$new"
done

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    exit 0
fi
cp "$new" "$stamp"
echo "stamp: $(basename "$stamp") changed"
