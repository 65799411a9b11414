# ----------------------------------------------------------------------
# Makefile    Build targets of the mhe block
# ----------------------------------------------------------------------

ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
OPENROAD   ?= openroad
NUM_CORES  := 8

WORK       := $(ROOT)/build/flow
RESULTS    := $(WORK)/results/asap7/mhe/base
LOGS       := $(WORK)/logs/asap7/mhe/base
STAMPS     := $(WORK)/stamps
OUTLINE_MK := $(WORK)/outline.mk

export TMPDIR := /tmp

# ----------------------------------------------------------------------
# Design sources
# ----------------------------------------------------------------------

DESIGN_JSON  := $(ROOT)/design.json
json_list     = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); print(" ".join("$(ROOT)/"+f for f in (d.get("$(1)") or [])))' 2>/dev/null)
RTL_FILES    := $(call json_list,files)
RTL_INCLUDES := $(call json_list,inc)

# ----------------------------------------------------------------------
# Flow invocation
# ----------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it is given on the command
# line. DFFHQx4 has no scan twin. Synthesis maps to LVT only.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*
DONT_USE_SYNTH := $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       MHE_ROOT=$(ROOT) \
       MHE_RTL_FILES="$(RTL_FILES)" \
       MHE_RTL_INCLUDES="$(RTL_INCLUDES)" \
       MHE_OUTLINE_MK=$(OUTLINE_MK) \
       WORK_HOME=$(WORK) \
       NUM_CORES=$(NUM_CORES)

include $(ROOT)/flow/droute.mk
include $(ROOT)/flow/eco.mk

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage runs again when the hash of its inputs changes, whatever the
# files' dates. Each hash includes the one of the stage before it.
COMMON_INPUTS    := $(ROOT)/flow/config.mk $(ROOT)/flow/set_rc.tcl
NETLIST_INPUTS   := $(DESIGN_JSON) $(RTL_FILES) $(ROOT)/flow/synth.mk
SYNTH_INPUTS     := $(ROOT)/constraints/mhe_func.sdc
OUTLINE_INPUTS   := $(ROOT)/flow/floorplan.py $(ROOT)/flow/floorplan.mk
FLOORPLAN_INPUTS := $(addprefix $(ROOT)/flow/,pins.tcl scan_replace.tcl macros.tcl blockages.tcl tapcell.tcl pdn.tcl)
GPLACE_INPUTS    := $(ROOT)/flow/place.mk $(ROOT)/flow/post_gpl.tcl $(ROOT)/flow/spares.tcl $(ROOT)/flow/scan_stitch.tcl
PLACE_INPUTS     :=
CTS_INPUTS       := $(ROOT)/flow/cts.mk $(ROOT)/flow/pre_cts.tcl $(ROOT)/flow/post_cts.tcl $(ROOT)/flow/clock_tree.tcl
ROUTE_INPUTS     := $(ROOT)/flow/route.mk $(ROOT)/flow/pre_grt.tcl $(ROOT)/flow/post_grt.tcl
DROUTE_INPUTS    := $(ROOT)/flow/droute.mk
ECO_INPUTS       := $(ROOT)/flow/eco.mk $(ROOT)/flow/eco.tcl
FINAL_INPUTS     := $(ROOT)/flow/grid_vias.tcl
VIEWS_INPUTS     := $(ROOT)/flow/views.tcl $(ROOT)/scripts/check_views.py \
                    $(ROOT)/constraints/mhe_func.sdc $(ROOT)/constraints/mhe_shift.sdc

define content_stamp
$(STAMPS)/$(1).hash: FORCE $(if $(2),$(STAMPS)/$(2).hash)
	@mkdir -p $(STAMPS)
	@cd $(ROOT) && { cat $(if $(2),$(STAMPS)/$(2).hash) /dev/null && \
	  sha256sum $(patsubst $(ROOT)/%,%,$(COMMON_INPUTS) $(3)) && \
	  echo "$(DONT_USE) $(NUM_CORES)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call content_stamp,netlist,,$(NETLIST_INPUTS)))
$(eval $(call content_stamp,synth,netlist,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,outline,synth,$(OUTLINE_INPUTS)))
$(eval $(call content_stamp,floorplan,outline,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,gplace,floorplan,$(GPLACE_INPUTS)))
$(eval $(call content_stamp,place,gplace,$(PLACE_INPUTS)))
$(eval $(call content_stamp,cts,place,$(CTS_INPUTS)))
$(eval $(call content_stamp,grt,cts,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,route,grt,$(DROUTE_INPUTS)))
$(eval $(call content_stamp,eco,route,$(ECO_INPUTS)))
$(eval $(call content_stamp,final,eco,$(FINAL_INPUTS)))
$(eval $(call content_stamp,views,final,$(VIEWS_INPUTS)))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: all synth floorplan gplace place cts grt route swap final views eco eco-copy-test eco-signoff eco-summary eco-test triage handoff ci ci-place check-floorplan check-layout check-spares check-dropin scan-sim four-state-sim signoff image clean FORCE

all: final

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
gplace:    $(STAMPS)/gplace.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
swap:      $(STAMPS)/eco.done
final:     $(STAMPS)/final.done
views:     $(STAMPS)/views.done

$(STAMPS)/netlist.done: $(STAMPS)/netlist.hash
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys
	touch $@

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/netlist.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-1_synth
	touch $@

$(STAMPS)/outline.done: $(STAMPS)/outline.hash $(STAMPS)/synth.done
	MHE_ODB=$(RESULTS)/1_synth.odb MHE_OUTLINE_MK=$(OUTLINE_MK) \
	  $(OPENROAD) -no_init -no_splash -exit -python $(ROOT)/flow/floorplan.py
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/outline.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	touch $@

$(STAMPS)/gplace.done: $(STAMPS)/gplace.hash $(STAMPS)/floorplan.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/gplace.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-cts
	touch $@

# Global route with its repairs, and detailed route with fill cells, are
# stages of their own, so that a stopped detailed route restarts from the
# global-route database.
$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(DR_CORES) \
	  DETAILED_ROUTE_END_ITERATION=$(DR_END_ITER) \
	  SKIP_ANTENNA_REPAIR_POST_DRT=$(DR_SKIP_ANTENNA_POST) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The grid's via trim runs on the routed database before the final
# database and DEF are written. It is set here rather than in config.mk,
# whose hash every earlier stage carries. The GDS is streamed by do-gds,
# since the flow's own gds target follows file dates back to synthesis.
# Hold and slew repair by threshold-voltage swaps on the routed
# database's own extraction (flow/eco.tcl). It reads the filled database
# and writes 5_route.odb again, so a rerun starts from the router's result.
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' \
	  MHE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) MHE_ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) \
	  MHE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) MHE_ECO_HOLD_KEEP=$(ECO_HOLD_KEEP) \
	  RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	grep -q '^MHE-ECO done' $(LOGS)/5_4_eco.log
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/eco.done
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' PRE_FINAL_REPORT_TCL=$(ROOT)/flow/grid_vias.tcl do-finish do-gds
	touch $@

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The SS and FF models, the abstract and the SDC of each mode, each view
# in a session of its own (view:corner), then the final stage's GDS,
# netlist and SPEF. The flow's run target pipes its log through tee, so
# each session's end is read from its log.
VIEWS := $(WORK)/views

$(STAMPS)/views.done: $(STAMPS)/views.hash $(STAMPS)/final.done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for session in slow:slow fast:fast func:slow shift:slow; do \
	  view=$${session%:*}; \
	  $(ORFS) CORNERS=$${session#*:} MHE_VIEW=$$view MHE_FINAL=$(RESULTS)/6_final MHE_VIEWS=$(VIEWS) \
	    RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$view run && \
	  grep -q "^MHE-VIEWS done $$view" $(LOGS)/7_views_$$view.log || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/mhe.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/mhe.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/mhe.spef
	$(PYTHON) $(ROOT)/scripts/check_views.py --views $(VIEWS) --outline $(OUTLINE_MK) \
	  --config $(ROOT)/flow --report $(VIEWS)/views.rst
	touch $@

# ----------------------------------------------------------------------
# Metal-only ECO
# ----------------------------------------------------------------------

# make eco ECO=NAME: the patches and mapping script of eco/NAME applied
# to a copy and to the base's final database, which must be the released
# one (eco/base.sha256). The ECO's results are the flow variant eco_NAME
# under build/eco/NAME/flow.
ECO         ?=
ECO_RECORD   = $(ROOT)/build/eco/$(ECO)/eco_record.json

eco: $(STAMPS)/final.done
	@test -n "$(ECO)" || { echo "eco: FAIL no ECO named, give ECO=NAME"; exit 1; }
	$(PYTHON) $(ROOT)/scripts/eco_flow.py --eco $(ECO) --cores $(NUM_CORES) \
	  --dont-use '$(DONT_USE)' --dont-use-synth '$(DONT_USE_SYNTH)'

# The ECO's own sign-off, from the patched copy, whose build/ and runs/
# lead back to this project's. The sign-off command runs git in the copy;
# git's search for a repository stops at the copy's parent, as in make
# eco, so that the copy is a plain folder to git wherever build/ lies.
eco-signoff:
	@test -n "$(ECO)" || { echo "eco-signoff: FAIL no ECO named, give ECO=NAME"; exit 1; }
	@test -f $(ECO_RECORD) || { echo "eco-signoff: FAIL no ECO record, run make eco ECO=$(ECO) first"; exit 1; }
	cd $(ROOT)/build/eco/$(ECO)/src && GIT_CEILING_DIRECTORIES=$$(realpath $(ROOT)/build/eco/$(ECO)) \
	  signoff run eco/$(ECO)/mhe_$(ECO).toml $(SIGNOFF_ARGS)

# The copy step of make eco in a checkout of its own, with build/ an
# ordinary folder and with build/ a link to a folder outside: each file
# that the ECO's patches name must differ in the copy from the committed
# one. It needs no base.
eco-copy-test:
	$(PYTHON) $(ROOT)/scripts/eco_copy_test.py --eco $(or $(ECO),$(TRIAL_ECO))

# Sign-off figures of the base and the ECO side by side, and the ECO's
# targets: nets rerouted, run time, verdict
eco-summary:
	@test -n "$(ECO)" || { echo "eco-summary: FAIL no ECO named, give ECO=NAME"; exit 1; }
	$(PYTHON) $(ROOT)/scripts/eco_flow.py --eco $(ECO) --summary

# The ECO's directed test: it fails on the base and passes on the ECO, on
# the RTL and on the netlists. The two netlist runs go side by side.
ECO_SRC  = $(ROOT)/build/eco/$(ECO)/src
ECO_TEST = $(ROOT)/build/eco/$(ECO)/test

eco-test:
	@test -n "$(ECO)" || { echo "eco-test: FAIL no ECO named, give ECO=NAME"; exit 1; }
	@mkdir -p $(ECO_TEST)
	$(PYTHON) $(ROOT)/scripts/eco_test.py --rtl-root $(ROOT) --bench-root $(ECO_SRC) --expect fail --work $(ECO_TEST)/rtl_base
	$(PYTHON) $(ROOT)/scripts/eco_test.py --rtl-root $(ECO_SRC) --bench-root $(ECO_SRC) --expect pass --work $(ECO_TEST)/rtl_eco
	$(PYTHON) $(ROOT)/scripts/eco_test.py --netlist $(RESULTS)/6_final.v --bench-root $(ECO_SRC) \
	  --expect fail --work $(ECO_TEST)/netlist_base > $(ECO_TEST)/netlist_base.log 2>&1 & base=$$!; \
	$(PYTHON) $(ROOT)/scripts/eco_test.py --netlist $(ROOT)/build/eco/$(ECO)/flow/results/asap7/mhe/eco_$(ECO)/6_final.v \
	  --bench-root $(ECO_SRC) --expect pass --work $(ECO_TEST)/netlist_eco > $(ECO_TEST)/netlist_eco.log 2>&1 & eco=$$!; \
	wait $$base; base_code=$$?; wait $$eco; eco_code=$$?; \
	tail -n 3 $(ECO_TEST)/netlist_base.log $(ECO_TEST)/netlist_eco.log; \
	test $$base_code -eq 0 -a $$eco_code -eq 0

# ----------------------------------------------------------------------
# Timing triage
# ----------------------------------------------------------------------

# Worst slack and driver fanout of the stall-enable and broadcast paths
# on the routed database, setup at the slow corner and hold at the fast
# corner, each corner in a session of its own
TRIAGE := $(WORK)/triage

triage: $(STAMPS)/final.done
	@mkdir -p $(TRIAGE)
	rm -f $(TRIAGE)/triage_slow.txt $(TRIAGE)/triage_fast.txt $(TRIAGE)/triage.rst
	for corner in slow fast; do \
	  $(ORFS) NUM_CORES=4 CORNERS=$$corner RUN_SCRIPT=$(ROOT)/scripts/triage.tcl RUN_LOG_NAME_STEM=triage_$$corner \
	    MHE_TRIAGE_ODB=$(RESULTS)/6_final.odb MHE_TRIAGE_SPEF=$(RESULTS)/6_final.spef \
	    MHE_TRIAGE_OUT=$(TRIAGE)/triage_$$corner.txt run || exit 1; \
	done
	$(PYTHON) $(ROOT)/scripts/triage.py --slow $(TRIAGE)/triage_slow.txt \
	  --fast $(TRIAGE)/triage_fast.txt --out $(TRIAGE)/triage.rst

# ----------------------------------------------------------------------
# Hand-off package
# ----------------------------------------------------------------------

# The views, the triage report and the scan chain list in one folder,
# with a manifest of sizes, checksums, commit and run (RUN=rNN names the
# run that built the database)
HANDOFF := $(ROOT)/build/handoff
RUN     ?=

handoff: $(STAMPS)/views.done
	@test -n "$(RUN)" || { echo "handoff: FAIL no run named, give RUN=rNN"; exit 1; }
	$(MAKE) --no-print-directory triage
	$(PYTHON) $(ROOT)/scripts/handoff.py --views $(VIEWS) --triage $(TRIAGE) --chains $(RESULTS) \
	  --out $(HANDOFF) --run $(RUN)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The landing checks: sign-off's source groups, the flow through global
# placement with its checks, and sign-off's early constraint and tap run
# on that placement. Every step runs, and any failure fails the target.
SIGNOFF_CONFIG := signoff/mhe.toml
SIGNOFF_ARGS   ?=

ci:
	@passed=0; failed=0; \
	for step in "signoff run $(SIGNOFF_CONFIG) --only lock,design,bench" \
	            "$(MAKE) --no-print-directory eco-copy-test" \
	            "$(MAKE) --no-print-directory ci-place" \
	            "$(MAKE) --no-print-directory four-state-sim" \
	            "signoff run $(SIGNOFF_CONFIG) --early $(patsubst $(ROOT)/%,%,$(RESULTS))/3_3_place_gp.odb"; do \
	  echo "ci: $$step"; \
	  if (cd $(ROOT) && eval "$$step"); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Global placement, then the constraint, macro and supply checks (each
# mode's SDC as sign-off reads it, and the SDC that the flow carries) and
# the floorplan targets.
ci-place: $(STAMPS)/gplace.done
	$(PYTHON) $(ROOT)/scripts/check_place.py --odb $(RESULTS)/3_3_place_gp.odb \
	  --sdc func=$(ROOT)/constraints/mhe_func.sdc --sdc shift=$(ROOT)/constraints/mhe_shift.sdc \
	  --flow-sdc $(RESULTS)/2_floorplan.sdc --log $(WORK)/check_place.log
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb \
	  --config $(ROOT)/flow --outline $(OUTLINE_MK) --chains $(RESULTS)/scan_chains.json

# The project's own checks of the final layout: utilization, SLVT share,
# skew and insertion, the M7 reservation, pins and macros, and the shift
# of every scan chain on the final netlist
FINAL_ODB := $(RESULTS)/6_final.odb

check-layout: $(STAMPS)/final.done
	$(PYTHON) $(ROOT)/scripts/check_layout.py --odb $(FINAL_ODB) \
	  --config $(ROOT)/flow --outline $(OUTLINE_MK) --work $(WORK)/check_layout

# Spare groups of the final database ready for a metal-only ECO: members,
# masters and flavour, fixing, ties, scan chains and coverage
check-spares: $(STAMPS)/final.done
	$(PYTHON) $(ROOT)/scripts/check_spares.py --odb $(FINAL_ODB) \
	  --chains $(RESULTS)/scan_chains.json --config $(ROOT)/flow

# The abstract against the released ones (1.1's and 1.2's): size, pins
# and their shapes
check-dropin: $(STAMPS)/views.done
	$(PYTHON) $(ROOT)/scripts/check_dropin.py --reference $(ROOT)/views/v1.1/mhe.lef \
	  --lef $(VIEWS)/mhe.lef
	$(PYTHON) $(ROOT)/scripts/check_dropin.py --reference $(ROOT)/views/v1.2/mhe.lef \
	  --lef $(VIEWS)/mhe.lef

# Four-state reset run of the synthesized netlist: the handshake outputs
# are 0 in reset and known after it
four-state-sim: $(STAMPS)/netlist.done
	$(PYTHON) $(ROOT)/scripts/four_state_sim.py --netlist $(RESULTS)/1_2_yosys.v \
	  --work $(WORK)/four_state_sim

scan-sim: $(STAMPS)/final.done
	$(PYTHON) $(ROOT)/scripts/scan_shift_sim.py --odb $(FINAL_ODB) \
	  --chains $(RESULTS)/scan_chains.json --work $(WORK)/scan_sim

# The whole flow to GDS, then sign-off, the hand-off views, the triage
# report and the project's own checks, then the trial ECO on the base
# with its own sign-off and test. Every step runs, and any failure fails
# the target.
TRIAL_ECO := trial

signoff: $(STAMPS)/final.done
	@passed=0; failed=0; \
	for step in "signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)" \
	            "$(MAKE) --no-print-directory views" \
	            "$(MAKE) --no-print-directory triage" \
	            "$(MAKE) --no-print-directory check-layout" \
	            "$(MAKE) --no-print-directory check-spares" \
	            "$(MAKE) --no-print-directory check-dropin" \
	            "$(MAKE) --no-print-directory scan-sim" \
	            "$(MAKE) --no-print-directory four-state-sim" \
	            "$(MAKE) --no-print-directory eco-copy-test ECO=$(TRIAL_ECO)" \
	            "$(MAKE) --no-print-directory eco ECO=$(TRIAL_ECO)" \
	            "$(MAKE) --no-print-directory eco-signoff ECO=$(TRIAL_ECO) SIGNOFF_ARGS='$(SIGNOFF_ARGS)'" \
	            "$(MAKE) --no-print-directory eco-summary ECO=$(TRIAL_ECO)" \
	            "$(MAKE) --no-print-directory eco-test ECO=$(TRIAL_ECO)"; do \
	  echo "signoff: $$step"; \
	  if (cd $(ROOT) && eval "$$step"); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Small layout picture of the placed design
image: $(STAMPS)/gplace.done
	$(OPENROAD) -no_init -no_splash -exit -python $(ROOT)/scripts/layout_image.py \
	  $(RESULTS)/3_3_place_gp.odb $(WORK)/mhe_placed.png

clean:
	rm -rf $(WORK)
