#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
dest=$(realpath -m "${1:-$root/build/b0/rtl}")
source_rtl=$(realpath -m "${A0_RTL:-$root/rtl}")
patch_file=$root/eco/b0_rtl.patch

fail() {
    echo "apply_b0: FAIL: $*" >&2
    exit 1
}

[[ -f $patch_file ]] || fail "no patch at $patch_file"
[[ -d $source_rtl ]] || fail "no A0 RTL at $source_rtl"
[[ $dest != "$source_rtl" ]] || fail "the target folder is the A0 RTL itself"
command -v patch > /dev/null || fail "patch is not installed"

# patch a fresh copy of the A0 RTL
# The copy is patched beside the target and moved in only when every hunk applies, so a failed
# run never leaves a half-patched or unpatched folder that looks like B0.
mkdir -p "$(dirname "$dest")"
stage=$(mktemp -d "$(dirname "$dest")/.apply_b0.XXXXXX")
trap 'rm -rf "$stage"' EXIT
cp "$source_rtl"/*.sv "$stage"/

# no fuzz
# A hunk that needs fuzz means the A0 text has moved away from the patch, which a metal-only
# change must not absorb silently.
if ! patch -p2 -d "$stage" --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
        < "$patch_file"; then
    fail "eco/b0_rtl.patch does not apply to $source_rtl"
fi

mkdir -p "$dest"
cp -f "$stage"/*.sv "$dest"/
echo "apply_b0: B0 RTL in $dest"
