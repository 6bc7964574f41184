source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl

# The partition's own abstract grows its shapes until they merge, which covers its side pins, and the
# router then finds no access point on them. The top's copy keeps the real shapes near the boundary, where
# the top's wires meet the pins, and closes each busy layer further in.
read_views slow
read_db $env(PAIR_DB)
write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $env(PAIR_TOP_LEF)
