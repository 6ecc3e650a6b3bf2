# Epinal-RLU build: bench, synthesis, floorplan, placement and sign-off
#
# Every stage keeps its result under build/ and runs again only when the
# content of its inputs changes (scripts/stage.sh).

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE := scripts/stage.sh
RTL := rtl/*.v design.json
PNR := build/pnr

.PHONY: tech synth floorplan pdn pdn-check ir-floorplan gpl place cts-tree clock-report cts-setup cts grt-setup grt route eco eco-report eco-reroute final views picture check-floorplan check-tech \
        check-routed scan-shift reset-xcheck rc-correlation wns-correlation check-cases check-cases-routed eco-hold \
        bench function early model lane-equiv ingress-equiv ci signoff clean check-views-case

# technology set-up from the installed kit
tech:
	$(STAGE) tech build/tech/setup.tcl "flow/tech/gen_setup.py flow/tech/rc_fit.csv" python3 flow/tech/gen_setup.py

check-tech: tech
	python3 flow/tech/check_setup.py build/tech/setup.mk build/tech/setup.tcl

# synthesis (ORFS)
synth: tech
	$(STAGE) synth build/synth/rlu.v "$(RTL) flow/synth/* constraints/rlu_flow.sdc constraints/rlu_ports.sdc build/tech/setup.mk" \
	  env NUM_CORES=$(THREADS) flow/synth/run.sh

# floorplan, power grid and IR at the floorplan
floorplan: synth
	$(STAGE) floorplan $(PNR)/2_floorplan.odb "build/synth/rlu.v flow/floorplan.tcl flow/scan_swap.tcl constraints/*.sdc build/tech/setup.tcl" \
	  $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn $(PNR)/2_pdn.odb "$(PNR)/2_floorplan.odb flow/pdn.tcl build/tech/setup.tcl" \
	  $(OPENROAD) flow/pdn.tcl

pdn-check: pdn
	$(STAGE) pdn-check $(PNR)/reports/pdn_check.txt "$(PNR)/2_pdn.odb flow/pdn.tcl build/tech/setup.tcl" \
	  env RLU_PDN_STEP=check $(OPENROAD) flow/pdn.tcl

ir-floorplan: pdn
	$(STAGE) ir-floorplan $(PNR)/reports/ir_floorplan.txt "$(PNR)/2_pdn.odb flow/pdn.tcl build/tech/setup.tcl" \
	  env RLU_PDN_STEP=ir $(OPENROAD) flow/pdn.tcl

# placement: global placement and scan chains, then detailed placement and repair
gpl: pdn
	$(STAGE) gpl $(PNR)/3_1_gpl.odb "$(PNR)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl constraints/*.sdc build/tech/setup.tcl" \
	  env RLU_STOP_AFTER=gpl $(OPENROAD) flow/place.tcl

place: pdn pdn-check ir-floorplan
	$(STAGE) place $(PNR)/3_place.odb "$(PNR)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_chains.tcl constraints/*.sdc build/tech/setup.tcl" \
	  $(OPENROAD) flow/place.tcl

# clock trees, then global and detailed routing
SESSION := flow/session.tcl constraints/*.sdc build/tech/setup.tcl

cts-tree: place
	$(STAGE) cts-tree $(PNR)/4_1_tree.odb "$(PNR)/3_place.odb flow/cts.tcl $(SESSION)" \
	  $(OPENROAD) flow/cts.tcl

# clock tree figures at SS, FF and TT; fails on a missed limit
clock-report: cts-tree
	env RLU_CHECK_DB=$(PNR)/4_1_tree.odb $(OPENROAD) scripts/clock_report.tcl

cts-setup: cts-tree
	$(STAGE) cts-setup $(PNR)/4_2_setup.odb "$(PNR)/4_1_tree.odb flow/cts_setup.tcl flow/scan_restitch.tcl flow/scan_chains.tcl $(SESSION)" \
	  $(OPENROAD) flow/cts_setup.tcl

cts: cts-setup
	$(STAGE) cts $(PNR)/4_cts.odb "$(PNR)/4_2_setup.odb flow/cts_repair.tcl $(SESSION)" \
	  $(OPENROAD) flow/cts_repair.tcl

grt-setup: cts
	$(STAGE) grt-setup $(PNR)/5_1_setup.odb "$(PNR)/4_cts.odb flow/grt.tcl $(SESSION)" \
	  $(OPENROAD) flow/grt.tcl

grt: grt-setup
	$(STAGE) grt $(PNR)/5_1_grt.odb "$(PNR)/5_1_setup.odb flow/grt_hold.tcl $(SESSION)" \
	  $(OPENROAD) flow/grt_hold.tcl

route: grt
	$(STAGE) route $(PNR)/5_2_route.odb "$(PNR)/5_1_grt.odb flow/drt.tcl $(SESSION)" \
	  $(OPENROAD) flow/drt.tcl

# timing ECO on the routed database: flavour swaps for setup at SS and then for hold at FF, chosen in
# sessions whose router estimates destroy the swapped cells' wires, then carried onto the routed
# database by odb alone, saved as 5_4_eco.odb and taken by final; the step logs give slack before and after
ECO := build/pnr/eco
eco: route
	$(STAGE) eco-rc-route $(ECO)/route.spef "$(PNR)/5_2_route.odb flow/eco_extract.tcl" \
	  env RLU_ECO_INPUT=$(PNR)/5_2_route.odb RLU_ECO_SPEF=$(ECO)/route.spef $(OPENROAD) flow/eco_extract.tcl
	$(STAGE) eco-vt $(PNR)/5_3_eco_vt.odb "$(PNR)/5_2_route.odb $(ECO)/route.spef flow/eco.tcl $(SESSION)" \
	  env RLU_ECO_STEP=vt $(OPENROAD) flow/eco.tcl
	$(STAGE) eco $(PNR)/5_3_eco.odb "$(PNR)/5_3_eco_vt.odb $(ECO)/route.spef flow/eco.tcl $(SESSION)" \
	  env RLU_ECO_STEP=vt-hold $(OPENROAD) flow/eco.tcl
	$(STAGE) eco-list $(ECO)/masters.txt "$(PNR)/5_3_eco.odb flow/eco_apply.tcl" \
	  env RLU_ECO_APPLY=list $(OPENROAD) flow/eco_apply.tcl
	$(STAGE) eco-apply $(PNR)/5_4_eco.odb "$(PNR)/5_2_route.odb $(ECO)/masters.txt flow/eco_apply.tcl" \
	  env RLU_ECO_APPLY=apply $(OPENROAD) flow/eco_apply.tcl

# timing of the routed and the ECO database on their own extraction, outside the main line
eco-report: eco
	$(STAGE) eco-timing-route $(PNR)/reports/eco_timing_route.txt "$(PNR)/5_2_route.odb $(ECO)/route.spef flow/eco_timing.tcl $(SESSION)" \
	  env RLU_ECO_INPUT=$(PNR)/5_2_route.odb RLU_ECO_SPEF=$(ECO)/route.spef RLU_ECO_REPORT=$(PNR)/reports/eco_timing_route.txt $(OPENROAD) flow/eco_timing.tcl
	$(STAGE) eco-rc $(ECO)/eco.spef "$(PNR)/5_3_eco.odb flow/eco_extract.tcl" \
	  env RLU_ECO_INPUT=$(PNR)/5_3_eco.odb RLU_ECO_SPEF=$(ECO)/eco.spef $(OPENROAD) flow/eco_extract.tcl
	$(STAGE) eco-timing $(PNR)/reports/eco_timing_eco.txt "$(PNR)/5_3_eco.odb $(ECO)/eco.spef flow/eco_timing.tcl $(SESSION)" \
	  env RLU_ECO_INPUT=$(PNR)/5_3_eco.odb RLU_ECO_SPEF=$(ECO)/eco.spef RLU_ECO_REPORT=$(PNR)/reports/eco_timing_eco.txt $(OPENROAD) flow/eco_timing.tcl

# sizing and buffers with incremental detailed routing, outside the main line: its routing takes about
# two hours and 28 GB alone (run R07's trial)
eco-reroute: eco
	$(STAGE) eco-setup $(PNR)/5_4_eco_setup.odb "$(PNR)/5_2_route.odb $(ECO)/route.spef flow/eco.tcl $(SESSION)" \
	  env RLU_ECO_STEP=setup $(OPENROAD) flow/eco.tcl
	$(STAGE) eco-rc-setup $(ECO)/eco_setup.spef "$(PNR)/5_4_eco_setup.odb flow/eco_extract.tcl" \
	  env RLU_ECO_INPUT=$(PNR)/5_4_eco_setup.odb RLU_ECO_SPEF=$(ECO)/eco_setup.spef $(OPENROAD) flow/eco_extract.tcl
	$(STAGE) eco-hold $(PNR)/5_4_eco_routed.odb "$(PNR)/5_4_eco_setup.odb $(ECO)/eco_setup.spef flow/eco.tcl $(SESSION)" \
	  env RLU_ECO_STEP=hold $(OPENROAD) flow/eco.tcl

# hold misses left after the swaps: a delay cell ahead of each capturing pin, its nets routed again,
# outside the main line: on R18 its incremental detailed route did not converge (runs/r18_rtl.rst)
eco-hold: eco
	$(STAGE) eco-hold-cells $(PNR)/5_5_eco_hold.odb "$(PNR)/5_4_eco.odb $(ECO)/route.spef flow/eco_hold_cells.tcl $(SESSION)" \
	  $(OPENROAD) flow/eco_hold_cells.tcl

# fill, final database, DEF, netlists and GDS
final: eco
	$(STAGE) final $(PNR)/6_final.odb "$(PNR)/5_4_eco.odb flow/final.tcl $(SESSION)" \
	  $(OPENROAD) flow/final.tcl
	$(STAGE) gds $(PNR)/6_final.gds "$(PNR)/6_final.def flow/stream_gds.py" \
	  $(PYTHON_EXE) flow/stream_gds.py $(PNR)/6_final.def $(PNR)/6_final.gds

# hand-off views: GDS, abstract, netlists, SPEF and Liberty at SS and FF, flattened constraints, then
# each one read back by the tool that takes it
VIEWS := build/views
VIEW_INPUTS := $(PNR)/6_final.odb flow/views.tcl
views: final
	python3 flow/flatten_sdc.py constraints/rlu_func.sdc $(VIEWS)/rlu_func.sdc
	python3 flow/flatten_sdc.py constraints/rlu_shift.sdc $(VIEWS)/rlu_shift.sdc
	python3 flow/flatten_sdc.py --drop set_driving_cell constraints/rlu_func.sdc $(VIEWS)/model/rlu_func.sdc
	$(STAGE) views-gds $(VIEWS)/rlu.gds "$(PNR)/6_final.gds" cp $(PNR)/6_final.gds $(VIEWS)/rlu.gds
	$(STAGE) views-abstract $(VIEWS)/rlu.lef "$(VIEW_INPUTS)" \
	  env RLU_VIEW=abstract $(OPENROAD) flow/views.tcl
	$(STAGE) views-spef-SS $(VIEWS)/rlu_SS.spef "$(VIEW_INPUTS) build/tech/setup.tcl" \
	  env RLU_VIEW=parasitics RLU_CORNER=SS $(OPENROAD) flow/views.tcl
	$(STAGE) views-spef-FF $(VIEWS)/rlu_FF.spef "$(VIEW_INPUTS) build/tech/setup.tcl" \
	  env RLU_VIEW=parasitics RLU_CORNER=FF $(OPENROAD) flow/views.tcl
	$(STAGE) views-SS $(VIEWS)/rlu_SS.lib "$(VIEW_INPUTS) $(VIEWS)/rlu_SS.spef $(VIEWS)/model/rlu_func.sdc build/tech/setup.tcl" \
	  env RLU_VIEW=model RLU_CORNER=SS $(OPENROAD) flow/views.tcl
	$(STAGE) views-FF $(VIEWS)/rlu_FF.lib "$(VIEW_INPUTS) $(VIEWS)/rlu_FF.spef $(VIEWS)/model/rlu_func.sdc build/tech/setup.tcl" \
	  env RLU_VIEW=model RLU_CORNER=FF $(OPENROAD) flow/views.tcl
	$(STAGE) views-readback $(VIEWS)/readback.txt "$(VIEWS)/rlu* $(VIEWS)/model/rlu_func.sdc $(PNR)/6_final.def scripts/views_readback.* scripts/views_wrapper.py tests/cases/views_wrapper.v rtl/rlu.v" \
	  $(PYTHON_EXE) scripts/views_readback.py --threads $(THREADS) --report $(VIEWS)/readback.txt

# the readback must fail on a SPEF without one loaded net and on a LEF without one pin
check-views-case: views
	$(PYTHON_EXE) tests/cases/views_broken.py spef-net $(VIEWS) build/views_case/spef
	if $(PYTHON_EXE) scripts/views_readback.py --views build/views_case/spef --corners SS --modes func --threads $(THREADS); then exit 1; fi
	grep -q "loaded drivers without parasitics" build/views_case/spef/readback/timing_func_SS.log
	$(PYTHON_EXE) tests/cases/views_broken.py lef-pin $(VIEWS) build/views_case/lef
	if $(PYTHON_EXE) scripts/views_readback.py --views build/views_case/lef --corners SS --modes func --threads $(THREADS); then exit 1; fi
	grep -q "ptp_time\[0\] of rlu_SS.lib is not in rlu.lef" build/views_case/lef/readback/abstract_SS.log
	$(PYTHON_EXE) tests/cases/views_broken.py lef-notch $(VIEWS) build/views_case/notch
	if $(PYTHON_EXE) scripts/views_readback.py --views build/views_case/notch --corners SS --modes func --threads $(THREADS); then exit 1; fi
	grep -q "an obstruction on M4 reaches into the notch" build/views_case/notch/readback/abstract_SS.log

picture: final
	$(PYTHON_EXE) flow/layout_picture.py $(PNR)/6_final.def doc/layout.png 800

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-gpl: gpl
	env RLU_CHECK_DB=$(PNR)/3_1_gpl.odb RLU_CHECK_STAGE=gpl $(OPENROAD) scripts/check_floorplan.tcl

# function: lock, design.json, bench and mutants
bench:
	signoff run signoff/rlu.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/rlu.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	signoff run signoff/rlu.toml --early $(PNR)/3_place.odb --out build/signoff/early

# protocol models, outside CI
model:
	formal/run_models.sh

# ack lane against the lane of c081d0c, outside CI; the proof must fail on its bad case
lane-equiv:
	formal/ack_lane_equiv/run.sh
	formal/ack_lane_equiv/run.sh --case tests/cases/ack_lane_kept_select.v

# ingress against the ingress of 3ee426e, outside CI; the proof must fail on its bad case
ingress-equiv:
	formal/ingress_ready_equiv/run.sh
	formal/ingress_ready_equiv/run.sh --case tests/cases/ingress_ready_idle_flipped.v

# what CI runs
ci:
	scripts/ci.sh

# own checks of what sign-off doesn't measure
check-routed: final
	env RLU_CHECK_DB=$(PNR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

scan-shift: final
	python3 scripts/scan_shift.py $(PNR)/6_final.v --report $(PNR)/reports/scan_chains.txt

reset-xcheck: final
	python3 scripts/reset_xcheck.py
	python3 scripts/reset_xcheck.py --netlist $(PNR)/6_final.v --work build/reset_xcheck_gates

# after a whole sign-off run, whose folder every run empties
rc-correlation:
	python3 scripts/rc_correlation.py --threads $(THREADS)

wns-correlation:
	python3 scripts/wns_correlation.py

# every own check must fail on its bad case
check-cases: place
	openroad -no_init -no_splash -exit tests/cases/floorplan_moved_macro.tcl
	if env RLU_CHECK_DB=$(PNR)/cases/floorplan_moved_macro.odb $(OPENROAD) scripts/check_floorplan.tcl; then exit 1; fi
	openroad -no_init -no_splash -exit tests/cases/floorplan_slvt_heavy.tcl
	if env RLU_CHECK_DB=$(PNR)/cases/floorplan_slvt_heavy.odb $(OPENROAD) scripts/check_floorplan.tcl; then exit 1; fi
	if python3 scripts/reset_xcheck.py --case tests/cases/reset_xcheck_cmt_valid_unreset.v --work build/reset_xcheck_case; then exit 1; fi
	if python3 scripts/reset_xcheck.py --case tests/cases/reset_xcheck_axil_held_access.v --order core_first --work build/reset_xcheck_axil_case; then exit 1; fi
	if python3 scripts/wns_correlation.py --grt-timing tests/cases/wns_apart_grt_timing.txt --report tests/cases/wns_apart_report.json; then exit 1; fi

check-cases-routed: final
	openroad -no_init -no_splash -exit tests/cases/clock_far_macro_tap.tcl
	if env RLU_CHECK_DB=$(PNR)/cases/clock_far_macro_tap.odb $(OPENROAD) scripts/clock_report.tcl; then exit 1; fi
	if python3 scripts/scan_shift.py $(PNR)/6_final.v --report $(PNR)/reports/scan_chains.txt --case tests/cases/scan_shift_crossed_chains.txt --work build/scan_shift_case; then exit 1; fi
	if python3 scripts/rc_correlation.py --layer-rc tests/cases/rc_doubled_upper_resistance.tcl --out build/corr/case --threads $(THREADS); then exit 1; fi

# whole sign-off run from a clean checkout, then the own checks; each miss is listed in signoff/pending
signoff: final views
	status=0; \
	signoff run signoff/rlu.toml --out build/signoff/rlu -j 8 --record || status=1; \
	for target in check-routed scan-shift reset-xcheck rc-correlation wns-correlation; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*
