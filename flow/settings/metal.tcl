# PATCH
set patch_file flow/patch/results_pending.txt
set spare_prefix spare_
set spare_library_prefix sg13g2_

# ROUTING
# New and touched nets stay below the supply grid's Metal5 straps, so that
# Metal5 and everything above it keeps release 1.1's masks.
set patch_layers Metal1-Metal4
set patch_route_iterations 64

# MAPPING
set mapping_starts 40
set mapping_seed 1
