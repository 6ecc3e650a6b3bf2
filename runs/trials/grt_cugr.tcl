# Trial for doc/correlation.rst: route a global-route database again with OpenROAD's CUGR engine, with
# the layers and adjustment of flow/grt.tcl, for a comparison by scripts/rc_correlation.py --grt-db.
# RLU_TRIAL_DB: the global-route database (R16: build/pnr/5_1_grt.odb); RLU_TRIAL_OUT: the database written.
read_db $::env(RLU_TRIAL_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
grt::set_use_cugr 1
pin_access
global_route -congestion_iterations 50 -verbose
write_db $::env(RLU_TRIAL_OUT)
