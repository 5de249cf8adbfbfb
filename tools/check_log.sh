#!/bin/sh
# Fails a layout stage whose log shows a fault that laypnr reports only as a warning.
#   STA-0366 .. 0368, STA-0450   a constraint that matches nothing
#   ODB-0212, DPL-0005           an instance outside the core or over another
#   PDN-0110, PDN-0175, PDN-0179 a grid that leaves supplies unconnected
log=$1
[ -f "$log" ] || { echo "check_log: no log $log"; exit 1; }
codes='STA-036[678]|STA-0450|ODB-0212|DPL-0005|PDN-0110|PDN-0175|PDN-0179'
if grep -E "\[($codes)\]" "$log"; then
  echo "check_log: $log has the faults above"
  exit 1
fi
exit 0
