pp_reset_sync.sv
pp_skid.sv
pp_walk.sv
pp_classify.sv
pp_vector.sv
pp_config.sv
packet_parser.sv
packet_parser_small.sv
