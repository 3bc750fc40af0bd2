# Partition GDS

# Merge the cell layouts into the final layout
# The kit ships no layout of the fakeram macros, so write_gds leaves them as empty cells.
set build_dir $::env(PAIR_BUILD)
puts "gds: merging $build_dir/final.odb"
read_db $build_dir/final.odb
write_gds -tech $::env(PAIR_GDS_TECH) -cells $::env(PAIR_GDS_CELLS) -allow_empty {fakeram.*} $build_dir/final.gds.new
file rename -force $build_dir/final.gds.new $build_dir/final.gds
puts "gds: wrote $build_dir/final.gds"
