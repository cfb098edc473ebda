# Padded masters of the product rules, before every placement or legalization.
source $::env(PRODUCT_PADDING_TCL)
