PNR_BUILD ?= $(BUILD)

# kit views from the platform fragment; the partition is an abstract at the top
tl_link_LEFS = $(TECH_LEF) $(STDCELL_LEFS) $(call macro_lefs,tl_link)
tl_port_LEFS = $(TECH_LEF) $(STDCELL_LEFS) $(call macro_lefs,tl_port) \
	$(PNR_BUILD)/tl_link/abstract/tl_link.lef
tl_link_LIBS = $(LIBS_$(1)) $(call macro_libs,tl_link)
tl_port_LIBS = $(LIBS_$(1)) $(call macro_libs,tl_port) $(PNR_BUILD)/tl_link/abstract/tl_link_$(1).lib

# placement settings
tl_link_ROUTING_LAYERS := M2-M5
tl_port_ROUTING_LAYERS := M2-M7
tl_link_PLACE_DENSITY := 0.60
tl_port_PLACE_DENSITY := 0.70

# top-level settings of their own, which may replace those above
-include flow/pnr_tl_port.mk

# inputs from synthesis
tl_link_NETLIST ?= $(BUILD)/tl_link/synth.v
tl_port_NETLIST ?= $(BUILD)/tl_port/synth.v
tl_link_SDC ?= constraints/tl_link_func.sdc
tl_port_SDC ?= constraints/tl_port_func.sdc
SCAN_SWAP ?= flow/scan_swap.tcl
SCAN_STITCH ?= flow/scan_stitch.tcl

pnr_env = LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) OUT=$(PNR_BUILD)/$(1) \
	LEFS="$($(1)_LEFS)" LIBS="$(call $(1)_LIBS,$(or $(4),SS))" CORNER=$(or $(4),SS) SDC=$($(1)_SDC) \
	SCAN_SWAP=$(SCAN_SWAP) SCAN_STITCH=$(SCAN_STITCH) \
	ROUTING_LAYERS=$($(1)_ROUTING_LAYERS) PLACE_DENSITY=$($(1)_PLACE_DENSITY) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
openroad_run = $(call pnr_env,$(1),,,$(4)) openroad -no_init -no_splash -exit \
	-threads $(THREADS) -log $(PNR_BUILD)/$(1)/$(2).log $(3)

.PHONY: place tl_link-floorplan tl_link-pdn tl_link-place tl_link-abstract \
	tl_port-floorplan tl_port-pdn tl_port-place check-floorplan check-floorplan-fails
tl_link-floorplan: $(PNR_BUILD)/tl_link/floorplan.odb
tl_link-pdn: $(PNR_BUILD)/tl_link/pdn.odb
tl_link-place: $(PNR_BUILD)/tl_link/place.odb $(PNR_BUILD)/tl_link/place.png
tl_link-abstract: $(foreach corner,SS TT FF,$(PNR_BUILD)/tl_link/abstract/tl_link_$(corner).lib)
tl_port-floorplan: $(PNR_BUILD)/tl_port/floorplan.odb
tl_port-pdn: $(PNR_BUILD)/tl_port/pdn.odb
tl_port-place: $(PNR_BUILD)/tl_port/place.odb $(PNR_BUILD)/tl_port/place.png
place: tl_link-place tl_port-place

.SECONDEXPANSION:

# floorplan: outline, macros, pins, rows and taps, then the scan flop swap
# each stage reruns when the digest of its inputs changes, not their dates
$(PNR_BUILD)/%/floorplan.digest: $$(%_NETLIST) $$(%_SDC) flow/floorplan_%.tcl $(SCAN_SWAP)
	$(digest)

$(PNR_BUILD)/tl_port/floorplan.digest: $(PNR_BUILD)/tl_link/abstract/tl_link.lef \
	$(PNR_BUILD)/tl_link/abstract/tl_link_SS.lib

$(PNR_BUILD)/%/floorplan.odb: $(PNR_BUILD)/%/floorplan.digest
	mkdir -p $(@D)
	NETLIST=$($*_NETLIST) $(call openroad_run,$*,floorplan,flow/floorplan_$*.tcl)

# power grid
$(PNR_BUILD)/%/pdn.digest: $(PNR_BUILD)/%/floorplan.odb flow/pdn_%.tcl
	$(digest)

$(PNR_BUILD)/%/pdn.odb: $(PNR_BUILD)/%/pdn.digest
	$(call openroad_run,$*,pdn,flow/pdn_$*.tcl)

# placement, scan stitch and timing at the slow corner
$(PNR_BUILD)/%/place.digest: $(PNR_BUILD)/%/pdn.odb flow/place.tcl $(SCAN_STITCH)
	$(digest)

$(PNR_BUILD)/%/place.odb: $(PNR_BUILD)/%/place.digest
	$(call openroad_run,$*,place,flow/place.tcl)

$(PNR_BUILD)/%/place.png: $(PNR_BUILD)/%/place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(PNR_BUILD)/$*/place.def $@ $($*_LEFS)

# partition views for the top, one session a corner; the slow one writes the LEF too
$(PNR_BUILD)/tl_link/abstract/views.digest: $(PNR_BUILD)/tl_link/place.odb flow/abstract.tcl
	$(digest)

$(PNR_BUILD)/tl_link/abstract/tl_link_%.lib: $(PNR_BUILD)/tl_link/abstract/views.digest
	mkdir -p $(@D)
	$(call openroad_run,tl_link,abstract_$*,flow/abstract.tcl,$*)

$(PNR_BUILD)/tl_link/abstract/tl_link.lef: $(PNR_BUILD)/tl_link/abstract/tl_link_SS.lib
	test -f $@

# floorplan and scan targets of the placed levels
check-floorplan: $(PNR_BUILD)/tl_link/place.odb $(PNR_BUILD)/tl_port/place.odb
	openroad -python -no_init -no_splash -exit flow/check_floorplan.py tl_link $(PNR_BUILD)/tl_link
	openroad -python -no_init -no_splash -exit flow/check_floorplan.py tl_port $(PNR_BUILD)/tl_port

# the check must fail on a partition with a window macro turned R270 and a link pin moved west
DAMAGED := $(PNR_BUILD)/pnr_work/damaged
check-floorplan-fails: $(PNR_BUILD)/tl_link/place.odb
	mkdir -p $(DAMAGED)
	echo 'read_db $<' > $(DAMAGED)/damage.tcl
	echo 'set macro [[ord::get_db_block] findInst u_window.u_tag.u_macro]' >> $(DAMAGED)/damage.tcl
	echo '$$macro setPlacementStatus PLACED' >> $(DAMAGED)/damage.tcl
	echo '$$macro setOrient R270' >> $(DAMAGED)/damage.tcl
	echo 'place_pin -pin_name lnk_tx_valid -layer M4 -location {0.096 20.004} -pin_size {0.192 0.024}' \
		>> $(DAMAGED)/damage.tcl
	echo 'write_db $(DAMAGED)/place.odb' >> $(DAMAGED)/damage.tcl
	openroad -no_init -no_splash -exit $(DAMAGED)/damage.tcl
	! openroad -python -no_init -no_splash -exit flow/check_floorplan.py tl_link $(PNR_BUILD)/tl_link \
		$(DAMAGED)/place.odb
