source $::env(PRODUCT_PADDING_TCL)
