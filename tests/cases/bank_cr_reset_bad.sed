# Bad input of the bank bench (make bank-bench-bad): the bank's cr_valid keeps no reset, so a
# report of a sector written just before a reset leaves in the reset's second cycle.
/^    if (reset)$/{
N
s/^    if (reset)\n      cr_valid <= 1'b0;/    if (1'b0)\n      cr_valid <= 1'b0;/
}
