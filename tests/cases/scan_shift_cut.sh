#!/bin/sh
# Bank netlist with the scan input of its first stitched flop tied low, for scripts/scan_shift.py.
#   sh tests/cases/scan_shift_cut.sh build/checks/journal_bank/netlist.v build/checks/scan_cut/netlist.v
#   python3 scripts/scan_shift.py --top journal_bank --netlist build/checks/scan_cut/netlist.v \
#       --chains build/journal_bank/flow.log --model rtl/models/fakeram_256x128.sv --build build/checks/scan_cut
# The chain holding that flop must report wrong bits, and the script must print FAIL.
set -e
mkdir -p "$(dirname "$2")"
sed "0,/\.SI([^()]*)/s//.SI(1'b0)/" "$1" > "$2"
! cmp -s "$1" "$2"
