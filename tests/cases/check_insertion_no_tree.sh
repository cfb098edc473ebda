#!/bin/sh
# Insertion on the placed databases, before the clock tree exists. The check must print
# "no clock tree" and FAIL rather than measure the unbuffered clock nets.
#   PNR=... sh tests/cases/check_insertion_no_tree.sh
# PNR is the router's shell of tools/tools.mk. TOP_DB and BANK_DB may name other placed databases.
TOP_DB=${TOP_DB:-build/journal/3_place.odb} BANK_DB=${BANK_DB:-build/journal_bank/3_place.odb} \
    PLATFORM_DIR=build/platform/asap7_product CHECK_DIR=build/checks/insertion_no_tree \
    "${PNR:?PNR names the router shell that wrote the databases}" -exit -no_splash -threads 2 scripts/check_insertion.tcl > build/checks/insertion_no_tree.log 2>&1
status=$?
cat build/checks/insertion_no_tree.log
[ $status -ne 0 ] && grep -q "no clock tree" build/checks/insertion_no_tree.log
