read_db $::env(MRE_HANDOFF_DB)

# The kit's technology LEF has no overlap layer, so the abstract is the bounding box, and its
# obstructions cover the notch as well.
write_abstract_lef -bloat_occupied_layers $::env(MRE_HANDOFF_LEF)
