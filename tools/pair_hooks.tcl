# Router options for the partition stages

# Bound the clock tree's skew
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set clock_tree_options [list -max_skew $clock_max_skew]
