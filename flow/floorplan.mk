# BANK OUTLINE
# 368 rows of 0.27 um keep the reserved M6 tracks (0.256 um period) on the top's reserved
# tracks in every orientation. The width puts the synthesized cells and SRAMs (6702 um2)
# at 54% of the core: 6702 / 0.54 / 99.36 = 124.91 um, rounded to 2313 sites of 0.054 um.
export BANK_WIDTH = 124.902
export BANK_HEIGHT = 99.36

# TOP OUTLINE
# 800 rows make the die 216 um tall and 1.6 times that makes it 345.6 um wide. The banks stand
# in the four corners. The north banks start at 116.48 um, a multiple of the 0.256 um
# reserved-track period, which leaves an arm of 17.12 um between the rows of banks and 0.16 um
# above them. The column between the banks is 345.6 - 2 x 124.902 = 95.796 um wide.
export TOP_WIDTH = 345.6
export TOP_HEIGHT = 216.0
export BANK_NORTH_Y = 116.48

# SPARE CELLS
# Every cell of the logic area must lie within 30 um of a group of each kind. A group serves
# a cell of the lattice at most SPARE_PITCH on a side, whose corners lie SPARE_PITCH / sqrt(2)
# from its middle. The group is 4.3 um long and may stand up to 2 um off the middle to clear
# the taps, so 36 / sqrt(2) + 2.2 + 2 = 29.7 um.
export SPARE_PITCH = 36
