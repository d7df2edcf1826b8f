#!/usr/bin/env bash
# Two databases of the same design: identical bytes, equal but for the
# detailed router's pin access data, or different in something else.
# Exit 0, 1 and 2 for those, 3 when the comparison could not run.
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 first.odb second.odb work_folder" >&2
    exit 3
fi
first=$1
second=$2
work=$3
here=$(dirname "$(realpath "$0")")

for file in "$first" "$second"; do
    test -s "$file" || { echo "odb_compare: FAIL $file is missing or empty"; exit 3; }
done
if cmp -s "$first" "$second"; then
    echo "odb_compare: identical $first $second"
    exit 0
fi
echo "odb_compare: bytes differ, $(cmp -l "$first" "$second" 2>/dev/null | wc -l) at equal offsets, sizes $(stat -c %s "$first") and $(stat -c %s "$second")"

# Both copies without pin access data
mkdir -p "$work"
for side in first second; do
    ODB=${!side} OUT=$work/$side.odb openroad -python -exit -threads 1 "$here/odb_strip_pin_access.py" \
        > "$work/$side.log" 2>&1 &
done
wait
for side in first second; do
    grep -h '^odb_strip_pin_access:' "$work/$side.log" || { echo "odb_compare: FAIL no stripped copy of the $side database, see $work/$side.log"; exit 3; }
done
if cmp -s "$work/first.odb" "$work/second.odb"; then
    echo "odb_compare: only the pin access data differs"
    exit 1
fi
echo "odb_compare: other data differs: $(cmp "$work/first.odb" "$work/second.odb" 2>&1)"
exit 2
