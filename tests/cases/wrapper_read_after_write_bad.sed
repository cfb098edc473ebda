# Bad input of the wrapper bench (make wrapper-bench-bad), for both SRAM wrappers: read_done takes
# ~we alone, so the read register also loads in the cycle after an idle cycle with we low. After
# a write, rdata then takes the word that the write's cycle read out of the macro.
s/^    read_done <= ce & ~we;$/    read_done <= ~we;/
