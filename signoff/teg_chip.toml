include = ["signoff/teg_chip.limits.toml", "signoff/teg_chip.impl.toml"]
design = "design.json"
patience = 6

[vars]
chip = "build/teg_chip/results/ihp-sg13g2/teg_chip/eco"
views = "build/teg_target/views"
target = "build/teg_target/results/ihp-sg13g2/teg_target/eco"

[files]
synth = "$chip/1_2_yosys.v"
odb = "$chip/6_final.odb"
gds = "$chip/6_final.gds"

# The partition's banks, needed at both levels.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
