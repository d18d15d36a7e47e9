#!/bin/sh
# Write a patched copy of the RTL and testbench with its design description into DEST, and
# replace DEST only when the new copy differs from it, so that a folder that another make stream
# reads is never emptied when its content would not change. The copy is made in a new folder
# beside DEST and moved into place.
#
# copy_source.sh DEST DESIGN PATCH...
#   DESIGN is CORE_PS,CFG_PS for grade/design_json.py at those clock periods, or "names" for the
#   design description with every path under DEST and the periods unchanged.
set -eu
if [ $# -lt 2 ]; then echo "usage: copy_source.sh DEST DESIGN PATCH..." >&2; exit 2; fi
dest=$1
design=$2
shift 2
mkdir -p "$(dirname "$dest")"
new=$(mktemp -d "$dest.new.XXXXXX")
trap 'rm -rf "$new"' EXIT
mkdir -p "$new/tests"
cp -r rtl "$new/rtl"
cp -r tests/bench "$new/tests/bench"
for patch in "$@"; do
    patch -s -p1 --no-backup-if-mismatch -d "$new" < "$patch"
done
case $design in
    names)
        python3 -c 'import json, sys; d = json.load(open("design.json")); src = sys.argv[1]; \
            d["files"] = [src + "/" + f for f in d["files"]]; \
            d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
            json.dump(d, open(sys.argv[2], "w"), indent=2)' "$dest" "$new/design.json" ;;
    *,*)
        python3 grade/design_json.py design.json "$dest" "${design%,*}" "${design#*,}" > "$new/design.json" ;;
    *)
        echo "copy_source.sh: DESIGN must be CORE_PS,CFG_PS or names, not $design" >&2; exit 2 ;;
esac
if [ -d "$dest" ] && diff -r -q "$new" "$dest" > /dev/null 2>&1; then
    echo "$dest unchanged"
    exit 0
fi
old=$(mktemp -d "$dest.old.XXXXXX")
rmdir "$old"
if [ -e "$dest" ]; then mv "$dest" "$old"; fi
mv "$new" "$dest"
rm -rf "$old"
echo "$dest written"
