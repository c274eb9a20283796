# =============================================================================
# packet_parser.toml
# Sign-off of the packet parser starts
# =============================================================================

include = ["signoff/packet_parser.limits.toml", "signoff/share_$share.toml"]
name    = "packet_parser-$start"
design  = "designs/packet_parser.json"

[vars]
share      = "5"
start      = "floorplan"
power_mode = "func"
workload   = "test=workload"

[files]
synth = "build/packet_parser/full/$start/results/ihp-sg13g2/packet_parser/base/1_2_yosys.v"
odb   = "build/packet_parser/full/$start/results/ihp-sg13g2/packet_parser/base/6_final.odb"
gds   = "build/packet_parser/full/$start/results/ihp-sg13g2/packet_parser/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["blocks/packet_parser/flow/packet_parser.sdc"]

[power]
mode     = "$power_mode"
workload = "$workload"

[power.sources]
VDD = [["TopMetal1", 3.76, 303.98], ["TopMetal1", 682.16, 303.98]]
VSS = [["TopMetal1", 10.76, 383.98], ["TopMetal1", 675.16, 383.98]]
