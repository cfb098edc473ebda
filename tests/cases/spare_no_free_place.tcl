# Bad input of the spare-cell hook: one placement blockage covers the whole core, so no row has
# a free stretch for the first group.
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [$core yMax]
puts "blocked the core, [ord::dbu_to_microns [$core dx]] by [ord::dbu_to_microns [$core dy]] um"
