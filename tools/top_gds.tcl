# Top GDS

# Merge the cell and partition layouts into the final layout
# The partition's GDS holds port_pair as a cell of its own, which the top's instances then place.
set build_dir $::env(TOP_BUILD)
puts "gds: merging $build_dir/final.odb"
read_db $build_dir/final.odb
write_gds -tech $::env(TOP_GDS_TECH) -cells $::env(TOP_GDS_CELLS) -allow_empty {fakeram.*} $build_dir/final.gds.new
file rename -force $build_dir/final.gds.new $build_dir/final.gds
puts "gds: wrote $build_dir/final.gds"
