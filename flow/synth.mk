include flow/platform.mk

RTL_FILES := $(wildcard rtl/*.sv)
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
$(BUILD)/tl_link/synth.v $(BUILD)/tl_port/synth.v: $(BUILD)/%/synth.v: $(RTL_FILES) flow/synth.tcl flow/platform.mk
	@mkdir -p $(@D)
	@echo "synthesizing $* into $@"
	@DESIGN=$* OUT_DIR=$(@D) RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES_$*)" \
	  LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(call macro_libs,tl_link) $(call macro_libs,tl_port)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  PERIOD_PS=$(SYNTH_PERIOD_PS) TMPDIR=/tmp \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	@cat $(@D)/synth_report.txt
