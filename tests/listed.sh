#!/bin/sh
# runs a project check; a failure passes only where signoff/pending lists its key, and a listed key
# whose check passes fails, so that the row is removed
key=$1
shift
listed=no
if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
  listed=yes
fi

if "$@"; then
  if [ "$listed" = yes ]; then
    echo "$key passes but is still listed in signoff/pending: remove the row"
    exit 1
  fi
  exit 0
fi

if [ "$listed" = yes ]; then
  echo "$key fails, listed in signoff/pending:"
  grep "^$key[[:space:]]" signoff/pending
  exit 0
fi
echo "$key fails and is not listed in signoff/pending"
exit 1
