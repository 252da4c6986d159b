include = ["signoff/teg_chip.limits.toml", "signoff/teg_chip.impl.toml"]
design = "build/eco/seq_held/src/design.json"
patience = 6

# Release 1.1 is release 1.0's routed chip with the STATUS[20] SEQ_HELD term added by
# hand. The patched copy of the sources, its synthesis and the edited layout are built by
# make seq-held.
[vars]
chip = "build/teg_chip/results/ihp-sg13g2/teg_chip/seq_held"
views = "build/teg_target/views"
target = "build/teg_target/results/ihp-sg13g2/teg_target/eco"

[files]
synth = "$chip/1_2_yosys.v"
odb = "$chip/6_final.odb"
gds = "$chip/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[frozen]
start = "build/teg_chip/results/ihp-sg13g2/teg_chip/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the change is one combinational term in front of an existing register, so every port, pin, clock tree cell and placed cell of release 1.0 stays where it was"

# ECO TARGETS
# Eight cells make the term: the STATUS address decode with the refused access, the
# play_held gate and the OR in front of the register.
[[goal]]
figure = "cells_added"
min = 8
max = 8

[[goal]]
figure = "cells_moved"
max = 0

# A trial round of the edit on release 1.0's routed chip (record 028) rerouted 104 nets:
# the 27 whose pins changed and 77 untouched ones, mostly clock nets, that the detailed
# router redrew at pin access. The bound leaves half as much again for a rebuilt release
# database.
[[goal]]
figure = "nets_rerouted"
max = 156
