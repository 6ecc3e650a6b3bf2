# Extraction of a routed rlu database for the timing ECO

# Extraction rewrites the routed wires in memory and drops the router's patches (all 113,365 of R05's
# routed database), so this session writes no database.
set input $::env(RLU_ECO_INPUT)
set spef $::env(RLU_ECO_SPEF)

read_db $input
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} { utl::error FLW 115 "$input has no routed signal net" }

# The kit has one set of extraction rules with a single model, so one SPEF serves SS and FF, as in
# the hand-off views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
