# The layout tool buffers nets against crosstalk from neighbours, which no
# limit of this block asks for and which crowds the channels between the
# SRAMs. The setting is kept in the database, so every stage repeats it.
set_signoff_parts -noise_cures 0

# Estimates on placed and globally routed wires then foretell the kit's
# extraction, so the trees are balanced on the capacitance that sign-off reads.
set_extraction_rules_file $::extraction_rules
