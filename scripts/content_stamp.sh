#!/bin/sh
# Content stamp of a group of sources: content_stamp.sh STAMP BUILD FILE...
set -eu

stamp=$1
build=$2
shift 2
if [ $# -eq 0 ]; then
	echo "content stamp $stamp: no files" >&2
	exit 1
fi

mkdir -p "$(dirname "$stamp")"
sums=$stamp.new.$$
trap 'rm -f "$sums"' EXIT
sha256sum -- "$@" > "$sums"

# same sums, same date
if cmp -s "$sums" "$stamp"; then
	exit 0
fi

# Back to the sums before the last change, and nothing in the build written since that change: the
# earlier stamp returns with its date, because the outputs are still those of its sources. Any newer
# file in the build counts, so that a stage built from the changed sources is never taken as current.
if [ -f "$stamp" ] && cmp -s "$sums" "$stamp.previous"; then
	newer=$(find -H "$build" -path "$build/content" -prune -o -type f -newer "$stamp" -print | head -n 1)
	if [ -z "$newer" ]; then
		mv "$stamp" "$sums"
		mv "$stamp.previous" "$stamp"
		mv "$sums" "$stamp.previous"
		exit 0
	fi
fi

# new sums, new date
if [ -f "$stamp" ]; then
	mv "$stamp" "$stamp.previous"
fi
mv "$sums" "$stamp"
