#!/usr/bin/env bash
# Stand-in for the rtl check's 'tool:' rows in signoff/pending: the sign-off command's own rtl and
# equiv checks, alone in a run of their own, on the same database as the whole run.
#
#   scripts/rtl_standin.sh OUT CONFIG THREADS [signoff run options ...]
#
# The whole run lists the rtl items as pending, under which a failing item leaves the verdict OPEN, so
# this run reads a pending list without the rtl rows: any rtl or equiv item that fails makes it fail. It runs from a scratch root under OUT that links every entry of the project except signoff/,
# whose configuration files are linked and whose pending list is the filtered copy. Exit 0 only on
# SIGNOFF PARTIAL with both checks passed.
set -euo pipefail

[ $# -ge 3 ] || { echo "usage: $0 OUT CONFIG THREADS [signoff run options ...]" >&2; exit 2; }
out=$1 config=$2 threads=$3
shift 3
project=$(pwd)
[ -f "$project/$config" ] || { echo "rtl-standin: no configuration at $config" >&2; exit 1; }
[ -f "$project/signoff/pending" ] || { echo "rtl-standin: no signoff/pending" >&2; exit 1; }

mkdir -p "$out"
out=$(cd "$out" && pwd)
root=$out/root
rm -rf "$root" "$out/signoff"
mkdir -p "$root/signoff"
for entry in "$project"/*; do
  name=$(basename "$entry")
  case $name in
    signoff) ;;
    build) ln -s "$(readlink -f "$entry")" "$root/build" ;;
    *) ln -s "$entry" "$root/$name" ;;
  esac
done
for file in "$project"/signoff/*.toml; do
  ln -s "$file" "$root/signoff/$(basename "$file")"
done
grep -v '^[^ ]*:rtl[: ]' "$project/signoff/pending" > "$root/signoff/pending" || true
if grep -q '^[^ ]*:rtl' "$root/signoff/pending"; then
  echo "rtl-standin: the scratch pending list still holds an rtl row" >&2
  exit 1
fi

log=$out/signoff.log
status=0
(cd "$root" && signoff run "$config" "$@" --only rtl,equiv --out "$out/signoff" -j "$threads") > "$log" 2>&1 || status=$?
cat "$log"
verdict=$(tail -n 1 "$log")
if [ "$status" != 0 ]; then
  echo "rtl-standin: FAIL, signoff exited with $status"
  exit 1
fi
for check in rtl equiv; do
  if ! grep -Eq "^ *PASS +$check " "$log"; then
    echo "rtl-standin: FAIL, no passing $check check in the run"
    exit 1
  fi
done
case $verdict in
  "SIGNOFF PARTIAL"*) echo "rtl-standin: PASS, rtl and equiv passed alone ($config)" ;;
  *) echo "rtl-standin: FAIL, unexpected verdict: $verdict"; exit 1 ;;
esac
