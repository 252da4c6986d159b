[vars]
chip = "build/teg_chip/results/ihp-sg13g2/teg_chip/base"
views = "build/teg_target/views"
target = "build/teg_target/results/ihp-sg13g2/teg_target/eco"

[files]
synth = "$chip/1_2_yosys.v"
odb = "$chip/6_final.odb"
gds = "$chip/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/teg_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teg_chip.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "top registers become scan flops at the floorplan and the four chains are stitched through the partitions after global placement, so the synthesised netlist ties scan_out low"

# The grid is fed at the core supply pads themselves, on the strap that lands on each
# pad's own supply pin: TopMetal2 on every VDD pad and on the west and east VSS pads,
# TopMetal1 on the north and south VSS pads.
[power]
# Each partition draws its own sign-off power at the workload (40.7 mW, partition record 012),
# which the top's grid carries.
macro_mw.teg_target = 40.7
sources.VDD = [["TopMetal2", 289.0, 366.0], ["TopMetal2", 289.0, 1960.75], ["TopMetal2", 289.0, 3288.75], ["TopMetal2", 2771.0, 1213.75], ["TopMetal2", 2771.0, 1960.75], ["TopMetal2", 2771.0, 2624.75], ["TopMetal2", 2771.0, 3371.75], ["TopMetal2", 1590.0, 3995.0], ["TopMetal2", 724.0, 289.0], ["TopMetal2", 2254.0, 289.0]]
sources.VSS = [["TopMetal2", 309.0, 455.65], ["TopMetal2", 309.0, 1783.65], ["TopMetal2", 309.0, 3360.66], ["TopMetal2", 2751.0, 1119.65], ["TopMetal2", 2751.0, 1783.65], ["TopMetal2", 2751.0, 2530.66], ["TopMetal2", 2751.0, 3443.66], ["TopMetal1", 1661.45, 3975.0], ["TopMetal1", 807.0, 309.0], ["TopMetal1", 2337.0, 309.0]]

# The kit's extra rules on the whole 3 x 4.3 mm die ran over 40 minutes in parts of 20 GB
# without finishing, so the chip takes the main and density rules, as a release of this
# size does. The partition's own run keeps the extra rules.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "teg_target"
lef = "$views/teg_target.lef"
gds = "$target/6_final.gds"
lib = { slow = "$views/teg_target_slow.lib", typical = "$views/teg_target_typ.lib", fast = "$views/teg_target_fast.lib" }

[[timing.macro_pin]]
name = ["g_pad_dac*.u_pad_dac_i/pad", "g_pad_dac*.u_pad_dac_q/pad", "u_pad_dac_clk/pad"]
reason = "the DAC's 10 pF board load is above the output pad's Liberty limit, while its tables reach 30 pF"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "g_pad_scan_out*.u_pad_scan_out/pad"]
reason = "the 5 pF board load is above the output pad's Liberty limit, while its tables reach 30 pF"

# In shift the tester strobes the functional outputs on the scan pins' budget and changes
# the functional inputs from 2 ns after its clock edge.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# In operation scan_out shows the chains' last core_clk registers, which nobody samples.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
