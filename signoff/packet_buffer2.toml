# =============================================================================
# packet_buffer2.toml
# Sign-off of the packet buffer's second-release starts
# =============================================================================

# size full is the 64-queue pre-drop start, size drop the netlist drop with
# design packet_buffer_drop.
include = ["signoff/packet_buffer.limits.toml", "signoff/share_$share.toml"]
name    = "packet_buffer2-$size-$start"
design  = "designs/$design.json"

[vars]
share      = "5"
size       = "full"
design     = "packet_buffer"
start      = "floorplan"
power_mode = "full"
workload   = "test=workload_full"

[files]
synth = "build/packet_buffer2/$size/$start/results/ihp-sg13g2/packet_buffer/base/1_2_yosys.v"
odb   = "build/packet_buffer2/$size/$start/results/ihp-sg13g2/packet_buffer/base/6_final.odb"
gds   = "build/packet_buffer2/$size/$start/results/ihp-sg13g2/packet_buffer/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x8_c3_bm_bist"

[[mode]]
name = "full"
sdc  = ["blocks/packet_buffer/flow/packet_buffer.sdc"]

[[mode]]
name = "half"
sdc  = ["blocks/packet_buffer/flow/packet_buffer.sdc"]

[power]
mode     = "$power_mode"
workload = "$workload"

[power.sources]
VDD = [["TopMetal1", 3.76, 411.71], ["TopMetal1", 1583.12, 411.71]]
VSS = [["TopMetal1", 10.76, 491.71], ["TopMetal1", 1576.12, 491.71]]
