# The layout tool buffers nets against crosstalk from neighbours, which no
# limit of this block asks for and which crowds the channels between the
# SRAMs. The setting is kept in the database, so every stage repeats it.
set_signoff_parts -noise_cures 0

# Estimates on placed and globally routed wires then foretell the kit's
# extraction, so the trees are balanced on the capacitance that sign-off reads.
set_extraction_rules_file $::extraction_rules

# CLOCK TREES
# The tree builder takes a skew limit of its own, and spends skew on timing
# without it. Stages call this in place of the plain command. With inverters
# at 0 the tree is built of buffers alone, which the builder otherwise mixes
# with inverters on some designs.
proc build_clock_trees {cluster_size max_skew {inverters 1}} {
  set options {}
  if {!$inverters} {
    lappend options -no_inverters
  }
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr none {*}$options
}
