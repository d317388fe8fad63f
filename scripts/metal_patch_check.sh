#!/bin/sh
# Main's sources against the change's base with the change's patch applied

set -eu
change=$1
shift
base=$(sed -n 's/^base  *commit  *\([^ #]*\).*/\1/p' "$change/change.txt")
if [ -z "$base" ]; then
  echo "metal patch check: $change/change.txt names no base commit" >&2
  exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git archive "$base" "$@" | tar -x -C "$work"
if ! patch -d "$work" -p1 --batch --forward --silent < "$change/rtl.patch"; then
  echo "metal patch check: $change/rtl.patch does not apply to $base" >&2
  exit 1
fi

# This checkout's tracked files, as they stand in the working tree. Files
# that runs leave beside them (a model's __pycache__, for example) are not
# sources and are left out.
mkdir "$work/checkout"
git ls-files -z -- "$@" | xargs -0 cp --parents -t "$work/checkout"

status=0
for folder in "$@"; do
  if ! diff -r -q "$work/$folder" "$work/checkout/$folder"; then
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "metal patch check: $* of $base with $change/rtl.patch equal this checkout's"
else
  echo "metal patch check: $* of this checkout differ from $base with $change/rtl.patch" >&2
fi
exit $status
