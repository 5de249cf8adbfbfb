#!/bin/sh
# Fails a layout stage whose log shows a fault that laypnr reports only as a warning.
#   STA-0349 STA-0351 STA-0361 STA-0363 STA-0366   an instance, clock, net, pin or port that the
#                                                  constraints name and the design lacks
#   STA-0471                                       an exception with an empty list
#   ODB-0212 DPL-0005                              an instance outside the core or over another
#   PDN-0110 PDN-0175 PDN-0179                     a grid that leaves supplies unconnected
log=$1
[ -f "$log" ] || { echo "check_log: no log $log"; exit 1; }
codes='STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471|ODB-0212|DPL-0005|PDN-0110|PDN-0175|PDN-0179'
if grep -E "\[($codes)\]" "$log"; then
  echo "check_log: $log has the faults above"
  exit 1
fi
exit 0
