#!/bin/sh
# RTL with the framer's sector pulse held low, so that a discard record no longer waits for the CRC
# report of its last complete sector.
#   sh tests/cases/framer_no_sector_report.sh build/checks/no_sector_report
# The bench built on that copy instead of rtl/ must end +test=framing in BENCH FAIL, on the sixth
# one-beat framing error taken behind a late in_tlast.
set -e
mkdir -p "$1"
cp rtl/*.sv "$1"/
sed 's/^\( *sector_valid *<= *\)head_pop & writes & (beat == 4.d15);/\11'"'"'b0;/' rtl/ingress_framer.sv > "$1/ingress_framer.sv"
! cmp -s rtl/ingress_framer.sv "$1/ingress_framer.sv"
