# =============================================================================
# packet_parser_baseline.toml
# Sign-off of an owner's baseline on a packet parser start
# =============================================================================

include = ["signoff/packet_parser.limits.toml", "signoff/share_$share.toml"]
name    = "packet_parser-$start-$tag"
design  = "designs/packet_parser.json"

[vars]
start_db   = "build/packet_parser/full/floorplan/results/ihp-sg13g2/packet_parser/base"
share      = "5"
start      = "floorplan"
tag        = "baseline"
result     = "build/fullsize2/parser/floorplan/pgstrap/result"
power_mode = "func"
workload   = "test=workload"

[files]
synth = "$start_db/1_2_yosys.v"
odb   = "$result/6_final.odb"
gds   = "$result/6_final.gds"

[[mode]]
name = "func"
sdc  = ["blocks/packet_parser/flow/packet_parser.sdc"]

[power]
mode     = "$power_mode"
workload = "$workload"

[power.sources]
VDD = [["TopMetal1", 3.76, 303.98], ["TopMetal1", 682.16, 303.98]]
VSS = [["TopMetal1", 10.76, 383.98], ["TopMetal1", 675.16, 383.98]]
