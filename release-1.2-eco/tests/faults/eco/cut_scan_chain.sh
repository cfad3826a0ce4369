#!/bin/sh
# deliberate test bug: scan_in[7] drives nothing in the final netlist, so the pclk chain
# is cut at its head and shifts no data
set -e
netlist=build/mld/eco/final.v
grep -q '(scan_in\[7\])' $netlist
sed -i 's/(scan_in\[7\])/()/g' $netlist
! grep -q '(scan_in\[7\])' $netlist
