#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# copy of rtl/ with one mutation applied, for proofs and hand-applied test runs
if [ $# -ne 2 ]; then
  echo "usage: $0 MUTATION DESTINATION" >&2
  exit 2
fi
patch_file=tests/mutants/$1.patch
destination=$2
[ -f "$patch_file" ] || { echo "no mutation $1" >&2; exit 2; }
# the build folder, a folder of the checkout or a link out of it, takes copies; the sources do not
case "$(realpath -m "$destination")" in
  "$(realpath -m build)"/*) ;;
  "$(realpath .)"|"$(realpath .)"/*) echo "the copy must lie outside the sources" >&2; exit 2;;
esac

rm -rf "$destination"
mkdir -p "$destination"
cp -r rtl "$destination/rtl"
patch -s -p1 -d "$destination" < "$patch_file"
echo "$destination/rtl: $1 applied"
