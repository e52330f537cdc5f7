#!/usr/bin/env bash
# Lane rate run
set -uo pipefail

bench=$1
log=${2:-build/check_rate.log}

# Run the rate streams
echo "check_rate: $bench +test=rate, log $log"
"$bench" +test=rate +period_ns=1.25 | tee "$log"
if grep -qx "BENCH PASS" "$log"; then
  echo "check_rate: PASS"
  exit 0
fi

# A bench error without a rate item is a fault of its own, which the pending list cannot hold
errors=$(grep -c "^ERROR" "$log")
items=$(grep -c "^ERROR .*: FAIL \(bound\|limit\) " "$log")
if ! grep -q "^BENCH FAIL" "$log" || [ "$errors" -ne "$items" ]; then
  echo "check_rate: FAIL bench ($errors errors, $items of them rate items)"
fi
echo "check_rate: FAIL"
exit 1
