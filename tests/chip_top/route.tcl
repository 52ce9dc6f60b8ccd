set_thread_count $::env(CHIP_TOP_THREADS)
read_db $::env(CHIP_TOP_DIR)/floorplan.odb
set reports $::env(CHIP_TOP_DIR)

# signals stay on the block's layers, so that the top's wires reach its pins as they lie
set_routing_layers -signal Metal1-Metal5
global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

write_db $reports/route.odb
write_def $reports/route.def
write_verilog $reports/route.v

# parasitics of the top's wires, on the kit's nominal extraction rules
extract_parasitics -ext_model_file $::env(CHIP_TOP_RULES)
write_spef $reports/route.spef
