read_db $::env(INPUT)
set_thread_count $::env(NUM_CORES)
set logs [file dirname $::env(OUTPUT)]/logs

# signals stay on m2 to m7 below the m8 and m9 grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $logs/5_3_route_drc.rpt -output_maze $logs/5_3_route_maze.log -verbose 1

check_antennas
write_db $::env(OUTPUT)
