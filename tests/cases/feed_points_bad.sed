# first VSS feed point with two digits swapped
/^sources\.VSS = /s/\["M9", 20\.624, 58\.800\]/["M9", 20.642, 58.800]/
