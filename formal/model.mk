MODEL_BUILD := $(BUILD)/model
MODEL_SECONDS := 300
MODEL_RUMUR := rumur --threads $(THREADS) --deadlock-detection stuck --pack-state off

# Each check is a model with an edit of its constants. The first three must
# pass. Each of the others reverts one rule and must fail with the error
# named, which shows that the check sees the fault the rule is there for.
MODEL_CHECKS := link_protocol link_protocol_two_faults rx_pipeline \
  link_no_restart link_no_flush link_nak_duplicates \
  rx_head_sees_writes rx_no_egress_room rx_no_admission rx_credit_surplus

link_protocol.source := formal/link_protocol.m
link_protocol.edit :=
link_protocol.expect := pass

# the liveness pass alone takes over five minutes with two faults
link_protocol_two_faults.source := formal/link_protocol.m
link_protocol_two_faults.edit := -e 's/^  FAULTS: 1;/  FAULTS: 2;/' -e '/^liveness /d'
link_protocol_two_faults.expect := pass

rx_pipeline.source := formal/rx_pipeline.m
rx_pipeline.edit :=
rx_pipeline.expect := pass

link_no_restart.source := formal/link_protocol.m
link_no_restart.edit := -e 's/^  INIT_RESTART: true;/  INIT_RESTART: false;/'
link_no_restart.expect := "traffic can always finish" violated

link_no_flush.source := formal/link_protocol.m
link_no_flush.edit := -e 's/^  RESET_FLUSH: true;/  RESET_FLUSH: false;/'
link_no_flush.expect := ack outside the window

link_nak_duplicates.source := formal/link_protocol.m
link_nak_duplicates.edit := -e 's/^  NAK_DUPLICATES: false;/  NAK_DUPLICATES: true;/'
link_nak_duplicates.expect := "a nak only follows a lost or corrupted flit" failed

rx_head_sees_writes.source := formal/rx_pipeline.m
rx_head_sees_writes.edit := -e 's/^  HEAD_SEES_WRITES: false;/  HEAD_SEES_WRITES: true;/'
rx_head_sees_writes.expect := entry read in the edge that writes it

rx_no_egress_room.source := formal/rx_pipeline.m
rx_no_egress_room.edit := -e 's/^  EGRESS_ROOM_CHECK: true;/  EGRESS_ROOM_CHECK: false;/'
rx_no_egress_room.expect := read registers overwritten

rx_no_admission.source := formal/rx_pipeline.m
rx_no_admission.edit := -e 's/^  ADMISSION_CHECK: true;/  ADMISSION_CHECK: false;/'
rx_no_admission.expect := bank entry overwritten before release

rx_credit_surplus.source := formal/rx_pipeline.m
rx_credit_surplus.edit := -e 's/^  CREDIT_SURPLUS: 0;/  CREDIT_SURPLUS: 1;/'
rx_credit_surplus.expect := flit lost at the boundary

# One check, run in the shell of the recipe below. A run that times out, does
# not build or ends without rumur's verdict fails, whatever it expected.
define model_check
name=$(1); \
model=$(MODEL_BUILD)/$$name; \
sed -e '' $($(1).edit) $($(1).source) > $$model.m; \
if [ -n "$(strip $($(1).edit))" ] && cmp -s $($(1).source) $$model.m; then \
  printf "%-26s FAIL  the edit changed nothing\n" $$name; failed=1; \
elif ! $(MODEL_RUMUR) -o $$model.c $$model.m > $$model.rumur.log 2>&1 \
  || ! cc -O2 -mcx16 -o $$model $$model.c -lpthread >> $$model.rumur.log 2>&1; then \
  printf "%-26s FAIL  does not build, see %s\n" $$name $$model.rumur.log; failed=1; \
else \
  start=$$(date +%s); \
  timeout $(MODEL_SECONDS) $$model > $$model.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  states=$$(grep -oE '^[[:space:]]*[0-9]+ states' $$model.log | tail -1 | tr -dc 0-9); \
  found=$$(awk '/violated/ { print; exit } /error trace for/ { seen = 1; next } seen && NF { print; exit }' $$model.log \
    | sed -e 's/^[[:space:]]*/ /' -e 's/Assertion failed: //' -e 's/[^ ]*\.m:[0-9.-]*: //' -e 's/:$$//'); \
  if [ $$status -eq 124 ]; then \
    verdict="FAIL  over $(MODEL_SECONDS) s"; failed=1; \
  elif [ '$($(1).expect)' = pass ]; then \
    if [ $$status -eq 0 ] && grep -q 'No error found' $$model.log; then verdict=PASS; \
    else verdict="FAIL $$found"; failed=1; fi; \
  elif [ $$status -ne 0 ] && grep -qF '$($(1).expect)' $$model.log; then \
    verdict="PASS  fails as it must,$$found"; \
  else \
    verdict="FAIL  expected $($(1).expect), got$${found:- no error}"; failed=1; \
  fi; \
  printf "%-26s %10s states %4d s  %s\n" $$name "$${states:-?}" $$seconds "$$verdict"; \
fi;
endef

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	$(foreach check,$(MODEL_CHECKS),$(call model_check,$(check))) \
	exit $$failed
