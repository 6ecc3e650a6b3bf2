# Layer RC with the resistance of M4 to M7 doubled: the RC correlation must fail with it in place of the generated set-up
set_layer_rc -layer M1 -resistance 0.031287 -capacitance 0.133216
set_layer_rc -layer M2 -resistance 0.0297125 -capacitance 0.148197
set_layer_rc -layer M3 -resistance 0.031287 -capacitance 0.160454
set_layer_rc -layer M4 -resistance 0.036073 -capacitance 0.169882
set_layer_rc -layer M5 -resistance 0.0379868 -capacitance 0.165751
set_layer_rc -layer M6 -resistance 0.023759 -capacitance 0.152454
set_layer_rc -layer M7 -resistance 0.025019 -capacitance 0.163859
set_layer_rc -layer M8 -resistance 0.00844656 -capacitance 0.172355
set_layer_rc -layer M9 -resistance 0.00889465 -capacitance 0.143011
set_layer_rc -via V1 -resistance 0.0172
set_layer_rc -via V2 -resistance 0.0172
set_layer_rc -via V3 -resistance 0.0172
set_layer_rc -via V4 -resistance 0.0118
set_layer_rc -via V5 -resistance 0.0118
set_layer_rc -via V6 -resistance 0.0082
set_layer_rc -via V7 -resistance 0.0082
set_layer_rc -via V8 -resistance 0.0063
