#!/bin/sh
# Riverain-ILU netlist digest
#
# usage: scripts/netlist_digest.sh NETLIST [RECORD]
set -u

fail() {
  echo "netlist_digest: FAIL, $1"
  exit 1
}

[ $# -ge 1 ] || fail "no netlist given"
netlist=$1
[ -s "$netlist" ] || fail "$netlist is missing or empty"

# Hash the netlist without its src attributes, which hold the checkout's path
digest=$(grep -v '(\* src = ' "$netlist" | sha256sum | cut -d ' ' -f 1)
[ -n "$digest" ] || fail "no digest of $netlist"
echo "netlist_digest: $netlist $digest"
[ $# -ge 2 ] || exit 0

# Compare with the recorded digest
record=$2
[ -f "$record" ] || fail "$record is missing"
expected=$(grep -v '^#' "$record" | awk 'NF {print $1; exit}')
[ -n "$expected" ] || fail "$record holds no digest"
if [ "$digest" != "$expected" ]; then
  fail "$netlist differs from the netlist recorded in $record ($expected)"
fi
echo "netlist_digest: PASS, $netlist equals the netlist recorded in $record"
