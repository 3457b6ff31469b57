include flow/platform.mk

# each level's sources, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_tl_link := $(call design_files,designs/tl_link.json)
RTL_tl_port := $(call design_files,design.json)
SYNTH_PERIOD_PS := 909

# lvt first; make SYNTH_VTS=LVT keeps slvt out of the netlist if its share grows
SYNTH_VTS ?= LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(call stdcell_libs,$(vt),SS))

BLACKBOXES_tl_link :=
BLACKBOXES_tl_port := tl_link

.PHONY: synth synth-tl_link synth-tl_port
synth: synth-tl_link synth-tl_port
synth-tl_link: $(BUILD)/tl_link/synth.v
synth-tl_port: $(BUILD)/tl_port/synth.v

# every macro's view is read, because slang parses the partition's wrappers
# even where the partition is a black box
$(BUILD)/%/synth.digest: $$(RTL_%) flow/synth.tcl flow/platform.mk
	$(digest)

$(BUILD)/tl_link/synth.v $(BUILD)/tl_port/synth.v: $(BUILD)/%/synth.v: $(BUILD)/%/synth.digest
	@mkdir -p $(@D)
	@echo "synthesizing $* into $@"
	@DESIGN=$* OUT_DIR=$(@D) RTL_FILES="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	  LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(call macro_libs,tl_link) $(call macro_libs,tl_port)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  PERIOD_PS=$(SYNTH_PERIOD_PS) TMPDIR=/tmp \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/synth_report.txt
