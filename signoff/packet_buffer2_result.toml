# =============================================================================
# packet_buffer2_result.toml
# Sign-off of a pgstrap result on a second-release start
# =============================================================================

include = ["signoff/packet_buffer.limits.toml", "signoff/share_$share.toml"]
name    = "packet_buffer2-$size-$start-$tag"
design  = "designs/$design.json"

[vars]
start_db   = "build/packet_buffer2/full/floorplan/results/ihp-sg13g2/packet_buffer/base"
share      = "5"
size       = "full"
design     = "packet_buffer"
start      = "floorplan"
tag        = "result"
result     = "build/fullsize2/full/floorplan/pgstrap/result"
power_mode = "full"
workload   = "test=workload_full"

[files]
synth = "$start_db/1_2_yosys.v"
odb   = "$result/6_final.odb"
gds   = "$result/6_final.gds"

# The tool adds supply metal only, so cells, pins and outline stay as routed.
[frozen]
start  = "$start_db/6_final.odb"
keep   = ["logic", "placement", "pins", "outline"]
reason = "pgstrap adds supply wires and vias and moves nothing"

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
