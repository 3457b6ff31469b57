CHECKS_BUILD := $(BUILD)/checks
LEVEL ?= tl_link tl_port

.PHONY: check-reset-x check-slvt check-scan checks-fail \
	$(foreach level,tl_link tl_port,check-reset-x-$(level) check-slvt-$(level) check-scan-$(level))
check-reset-x: $(addprefix check-reset-x-,$(LEVEL))
check-slvt: $(addprefix check-slvt-,$(LEVEL))
check-scan: $(addprefix check-scan-,$(LEVEL))

# the kit's models carry the regular flavour's names; the gates that feed only
# their timing checks are dropped, because Icarus runs no timing check and
# they double the run time
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeram7_256x34.v sim/fakeregfile_128x64.v
sim_models = --cells $(CELL_MODELS) --macros $(MACRO_MODELS)

$(CHECKS_BUILD)/cells/asap7_%.v: $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)
	mkdir -p $(@D)
	sed -e '/Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
		$(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v > $@

# four-state reset: the synthesized netlist, and at the top the partition's for its black boxes
check-reset-x-tl_link: $(BUILD)/tl_link/synth.v $(CELL_MODELS)
	python3 flow/check_reset_x.py tl_link --netlist $< $(sim_models) --out $(CHECKS_BUILD)/reset_x_tl_link

check-reset-x-tl_port: $(BUILD)/tl_port/synth.v $(BUILD)/tl_link/synth.v $(CELL_MODELS)
	python3 flow/check_reset_x.py tl_port --netlist $< --partition $(BUILD)/tl_link/synth.v $(sim_models) \
		--out $(CHECKS_BUILD)/reset_x_tl_port

# the layout checks read the placed databases, or with CHECK_STAGE=final the routed ones
CHECK_STAGE ?= place

# slvt share of the cells
check-slvt-tl_link check-slvt-tl_port: check-slvt-%: $(PNR_BUILD)/%/$(CHECK_STAGE).odb
	python3 flow/check_slvt.py $(PNR_BUILD)/$*/$(CHECK_STAGE).def

# scan shift through every chain of the database
check-scan-tl_link: $(PNR_BUILD)/tl_link/$(CHECK_STAGE).odb $(CELL_MODELS)
	python3 flow/check_scan.py tl_link --database $< --stitch-log $(PNR_BUILD)/tl_link/place.log $(sim_models) \
		--out $(CHECKS_BUILD)/scan_tl_link

check-scan-tl_port: $(PNR_BUILD)/tl_port/$(CHECK_STAGE).odb $(PNR_BUILD)/tl_link/$(CHECK_STAGE).odb $(CELL_MODELS)
	python3 flow/check_scan.py tl_port --database $< --stitch-log $(PNR_BUILD)/tl_port/place.log \
		--partition-database $(PNR_BUILD)/tl_link/$(CHECK_STAGE).odb --partition-stitch-log $(PNR_BUILD)/tl_link/place.log \
		$(sim_models) --out $(CHECKS_BUILD)/scan_tl_port

# each check must fail on its bad input, and for the expected reason
CASES := $(CHECKS_BUILD)/cases
checks-fail: $(BUILD)/tl_link/synth.v $(PNR_BUILD)/tl_link/place.odb $(CELL_MODELS)
	mkdir -p $(CASES)
	python3 tests/cases/reset_x_hold.py $(BUILD)/tl_link/synth.v lnk_tx_valid $(CASES)/tl_link_hold.v
	python3 flow/check_reset_x.py tl_link --netlist $(CASES)/tl_link_hold.v $(sim_models) \
		--out $(CASES)/reset_x_tl_link_hold > $(CASES)/reset_x.log 2>&1; \
		status=$$?; cat $(CASES)/reset_x.log; test $$status -eq 1
	grep -qx "FAIL tl_link: unknown after reset: lnk_tx_valid" $(CASES)/reset_x.log

	python3 flow/check_slvt.py tests/cases/slvt_over.def > $(CASES)/slvt.log 2>&1; \
		status=$$?; cat $(CASES)/slvt.log; test $$status -eq 1
	grep -q "^FAIL tests/cases/slvt_over.def: 2 SLVT of 7 standard cells, 28.6%" $(CASES)/slvt.log

	DATABASE=$(PNR_BUILD)/tl_link/place.odb CHAIN=3 POSITION=100 OUT=$(CASES)/tl_link_cut.odb \
		openroad -no_init -no_splash -exit tests/cases/scan_cut.tcl
	python3 flow/check_scan.py tl_link --database $(CASES)/tl_link_cut.odb \
		--stitch-log $(PNR_BUILD)/tl_link/place.log $(sim_models) --out $(CASES)/scan_tl_link_cut \
		> $(CASES)/scan.log 2>&1; status=$$?; cat $(CASES)/scan.log; test $$status -eq 1
	grep -qx "FAIL tl_link: scan_in bits \[3\] do not shift as stitched" $(CASES)/scan.log
	@echo "checks-fail: each check failed on its bad input"
