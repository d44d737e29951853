#!/bin/sh
# Copy of a plane netlist with its module renamed, for slow_plane.sv to wrap: rename.sh NETLIST OUT
set -e
grep -q '^module cresset_plane ' "$1"
sed 's/^module cresset_plane /module cresset_plane_routed /' "$1" > "$2"
