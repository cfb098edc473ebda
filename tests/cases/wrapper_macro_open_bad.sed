# Bad input of the wrapper bench (make wrapper-bench-bad), for both SRAM wrappers: the macro's
# clock gate is enabled at all times, so the macro is clocked in idle cycles too.
/^  clock_gate u_macro_gate ($/,/^  );$/s/^\(    \.enable    (\)ce),$/\11'b1),/
