#!/usr/bin/env bash
# make -n of a makefile's targets, with stubs for the tools and BUILD in an empty temporary folder
# usage: scripts/dry_run_check.sh MAKEFILE 'STUB...' TARGET_REGEX
set -uo pipefail

makefile=$1
stubs=$2
pattern=$3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
build=$work/build
mkdir -p "$build" "$work/stubs" "$work/logs"

# Stubs record their call and fail.
for stub in $stubs; do
  printf '#!/bin/sh\necho "%s $*" >> "%s/calls"\nexit 1\n' "$stub" "$work" > "$work/stubs/$stub"
  chmod +x "$work/stubs/$stub"
done
export PATH=$work/stubs:$PATH

# DRY_RUN_DIRS (NAME=path, relative to the build folder) moves folders that do not follow BUILD.
for pair in ${DRY_RUN_DIRS:-}; do
  export "${pair%%=*}=$build/${pair#*=}"
done

# Each dry run starts as a top-level make, not as a sub-make of the caller.
unset MAKEFLAGS MFLAGS MAKELEVEL

# targets from make's database
targets=$(make -pRrn -f "$makefile" BUILD="$build" --eval 'dry-run-none:' dry-run-none 2> /dev/null \
  | awk '/^# Files/ { files = 1 } /^# files hash-table stats/ { files = 0 }
         /^# Not a target:/ { skip = 1; next }
         files && !skip && /^[a-z0-9][a-z0-9_.-]*:/ { sub(/:.*/, ""); print } { skip = 0 }' \
  | sort -u | grep -E "$pattern")
if [ -z "$targets" ]; then
  echo "FAIL dry run: no target of $makefile matches $pattern"
  exit 1
fi

status=0
count=0
lines=0
for target in $targets; do
  make -n -f "$makefile" BUILD="$build" "$target" > "$work/logs/$target.log" 2>&1
  result=$?
  count=$((count + 1))
  lines=$((lines + $(wc -l < "$work/logs/$target.log")))
  if [ $result -ne 0 ]; then
    echo "FAIL make -n $target: exit $result"
    tail -n 5 "$work/logs/$target.log" | sed 's/^/  /'
    status=1
  fi
done

echo "targets dry-run: $count, lines printed: $lines"
echo "$targets" | fmt -w 110 | sed 's/^/  /'

if [ -s "$work/calls" ]; then
  echo "stubs called: $(cut -d' ' -f1 "$work/calls" | sort -u | tr '\n' ' ' | sed 's/ $//')"
  head -n 10 "$work/calls" | sed 's/^/  /'
  status=1
else
  echo "stubs called: none"
fi

if [ ! -d "$build" ]; then
  echo "files written: the build folder itself was removed"
  status=1
elif [ -n "$(find "$build" -mindepth 1 -print -quit)" ]; then
  echo "files written: $(cd "$build" && find . -mindepth 1 | sed 's|^\./||' | sort | head -n 10 | tr '\n' ' ' | sed 's/ $//')"
  status=1
else
  echo "files written: none"
fi

if [ $status -eq 0 ]; then echo "dry run: PASS"; else echo "dry run: FAIL"; fi
exit $status
