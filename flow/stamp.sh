#!/bin/sh
stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    files="$files $1"
    shift
done
[ "$1" = "--" ] && shift
for file in $files; do
    [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done
sum=$( { [ -n "$files" ] && sha256sum $files; echo "$*"; } | sha256sum | cut -d' ' -f1)

# Only new content rewrites the stamp, so make redoes a stage on new content and never on a
# new date alone.
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
fi
