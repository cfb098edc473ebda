# HOLD REPAIR OF THE ROUTED BANK
# Only ends that miss the hold margin get buffers (-hold_missed_only). Without it the router's
# repair keeps slack in hand at every end near the margin, and spent 150 buffers and 53 sizes on
# two ends that missed by 0.2 ps.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
