#!/bin/sh
# Rawson-AEC own check

# Run one check of the project's own under its key in signoff/pending
# usage: scripts/run_check.sh KEY COMMAND [ARGUMENTS]
key=$1
shift
results=${CHECK_RESULTS:-build/ci/results.txt}
mkdir -p "$(dirname "$results")"

# Look the key up in the pending list
listed=no
if [ -f signoff/pending ] && grep -q "^$key[[:space:]]" signoff/pending; then
  listed=yes
fi

echo "check $key: $*"
if "$@"; then
  if [ $listed = yes ]; then
    echo "check $key: passes, but signoff/pending still lists it; remove the row"
    echo "$key fail" >> "$results"
    exit 1
  fi
  echo "check $key: pass"
  echo "$key pass" >> "$results"
  exit 0
fi

# Let a listed miss through, and say so
if [ $listed = yes ]; then
  echo "check $key: fails, listed in signoff/pending"
  echo "$key listed" >> "$results"
  exit 0
fi
echo "check $key: FAIL"
echo "$key fail" >> "$results"
exit 1
