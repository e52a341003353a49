# The SRAM clock wire limit lowered to half the repeater spacing, so that
# the tree stage must refuse every chain whose repeaters stand further apart.
set sram_clock_wire_limit 100
