#!/bin/bash
# Netlist copy with one register's RESET_B moved to another net, the bad input of a check
#
# usage: rewire_reset.sh NETLIST REGISTER NET > COPY
# REGISTER is the instance name as written, without the leading backslash.
# NET is a net name, 1'b1, or @OTHER for the net on register OTHER's RESET_B.
set -euo pipefail

netlist=$1
register=$2
net=$3

reset_net_of() {
  REGISTER=$1 perl -0ne 'if (/\\\Q$ENV{REGISTER}\E\s+\([^;]*?\.RESET_B\(([^)]*)\)/) { print $1 }' "$netlist"
}

if [[ $net == @* ]]; then
  net=$(reset_net_of "${net#@}")
  if [[ -z $net ]]; then
    echo "rewire_reset: no RESET_B found on ${3#@}" >&2
    exit 1
  fi
fi

if [[ -z $(reset_net_of "$register") ]]; then
  echo "rewire_reset: no RESET_B found on $register" >&2
  exit 1
fi
echo "rewire_reset: $register RESET_B from $(reset_net_of "$register") to $net" >&2

REGISTER=$register NET=$net perl -0pe 's/(\\\Q$ENV{REGISTER}\E\s+\([^;]*?\.RESET_B\()[^)]*\)/$1$ENV{NET})/' "$netlist"
