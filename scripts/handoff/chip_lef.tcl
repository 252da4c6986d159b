read_db $::env(HANDOFF_ODB)

# Every occupied layer is blocked over the whole die, so the view carries the outline and
# the bond pad pins only.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
