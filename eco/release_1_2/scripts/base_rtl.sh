#!/bin/bash
# usage: base_rtl.sh RTL_DIR OUT_DIR CHECKSUMS PATCH...
# Copies RTL_DIR to OUT_DIR/rtl, reverses the patches there, and fails unless the result holds exactly the
# files and contents that CHECKSUMS lists.
set -euo pipefail
rtl=$1
out=$2
sums_name=$3
sums=$(realpath "$3")
shift 3

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$rtl"/*.sv "$out/rtl/"

for patch in "$@"; do
    if ! patch --quiet --reverse --strip=1 --directory="$out" --input="$(realpath "$patch")" \
        --no-backup-if-mismatch --reject-file=- --batch; then
        echo "$patch does not reverse on $rtl"
        exit 1
    fi
done

cd "$out"
if ! diff <(grep -v '^#' "$sums" | awk '{print $2}' | sort) <(ls rtl/*.sv | sort); then
    echo "$rtl with its patches reversed does not hold the files of $sums_name"
    exit 1
fi
if ! grep -v '^#' "$sums" | sha256sum --check --strict --quiet; then
    echo "$rtl with its patches reversed differs from $sums_name"
    exit 1
fi
echo "$rtl with its patches reversed matches $sums_name"
