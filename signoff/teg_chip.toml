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

# COMMIT counts of 2^31 and more, which the chip bench never programs.
[[extra_bench]]
top = "teg_long_commit_tb"
files = ["tests/long_commit/teg_long_commit_tb.sv"]
# A count of exactly 2^31 is read right by the sign alone, since the COMMIT issues after
# sample c has passed, so only the larger counts can catch a lost far mark.
plusargs = ["+long=80000000", "+long=80000011", "+long=fffffff0", "+long=800005ff", "+long=7ffffff0",
            "+long=80000000 +stop", "+long=fffffff0 +stop"]

# The partition's banks, needed at both levels.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
