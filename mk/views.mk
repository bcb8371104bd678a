VIEWS = $(BUILD)/views
VIEW_SCRIPTS = $(SCRIPTS)/load.tcl $(SCRIPTS)/views.tcl
VIEW_FILES = $(addprefix $(VIEWS)/,tfi.gds tfi.lef tfi.v tfi_power.v tfi_slow.lib tfi_fast.lib \
  tfi_slow.spef tfi_fast.spef tfi_func.sdc tfi_shift.sdc)
VIEWS_CHECK_WORK ?= $(BUILD)/views_check

.PHONY: views views-commit views-check views-check-bad

views: $(VIEW_FILES)

# the final layout is read as it stands and never rebuilt from here (make gds builds it),
# but its content joins each step's inputs as in the Makefile's stages
define view_inputs
$(BUILD)/views_$(1).md5: $(3) FORCE
	@mkdir -p $(VIEWS) $(BUILD)/logs
	@for layout in $(2); do test -f $$$$layout || { echo "views: $$$$layout is missing"; exit 1; }; done
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call view_inputs,gds,$(BUILD)/final.gds,))
$(eval $(call view_inputs,extract,$(BUILD)/final.odb,$(SCRIPTS)/load.tcl $(SCRIPTS)/extract.tcl))
$(eval $(call view_inputs,layout,$(BUILD)/final.odb,$(VIEW_SCRIPTS)))
$(eval $(call view_inputs,slow,$(BUILD)/final.odb,$(VIEWS)/tfi_slow.spef $(VIEW_SCRIPTS) $(SDC_FILE)))
$(eval $(call view_inputs,fast,$(BUILD)/final.odb,$(VIEWS)/tfi_fast.spef $(VIEW_SCRIPTS) $(SDC_FILE)))
$(eval $(call view_inputs,func,$(BUILD)/final.odb,$(VIEWS)/tfi_slow.spef $(VIEWS)/tfi_fast.spef $(VIEW_SCRIPTS) $(SDC_FILE)))
$(eval $(call view_inputs,shift,$(BUILD)/final.odb,$(VIEWS)/tfi_slow.spef $(VIEWS)/tfi_fast.spef $(VIEW_SCRIPTS) $(SHIFT_SDC_FILE)))

view = $(OPENROAD) $(SCRIPTS)/views.tcl > $(BUILD)/logs/views_$(1).log 2>&1 \
  || { tail -20 $(BUILD)/logs/views_$(1).log; rm -f $(2); echo "views: $(1) failed, log in $(BUILD)/logs/views_$(1).log"; false; }

$(VIEWS)/tfi.gds: $(BUILD)/views_gds.md5
	cp $(BUILD)/final.gds $@.tmp
	mv $@.tmp $@

# sign-off's RC: extract.tcl writes the nominal SPEF and its slow and fast copies
$(VIEWS)/tfi_slow.spef: $(BUILD)/views_extract.md5
	EXTRACT_DB=final.odb EXTRACT_SPEF=views/tfi.spef $(OPENROAD) $(SCRIPTS)/extract.tcl > $(BUILD)/logs/views_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_extract.log; rm -f $(VIEWS)/tfi*.spef; echo "views: extraction failed"; false; }
	rm $(VIEWS)/tfi.spef
$(VIEWS)/tfi_fast.spef: $(VIEWS)/tfi_slow.spef

$(VIEWS)/tfi.lef: $(BUILD)/views_layout.md5
	VIEW_STEP=layout $(call view,layout,$@ $(VIEWS)/tfi.v $(VIEWS)/tfi_power.v)
$(VIEWS)/tfi.v $(VIEWS)/tfi_power.v: $(VIEWS)/tfi.lef

# one corner a session: with both loaded, the fast model took the slow clock-to-output
$(VIEWS)/tfi_slow.lib: $(BUILD)/views_slow.md5
	VIEW_STEP=timing VIEW_CORNER=slow $(call view,slow,$@)
$(VIEWS)/tfi_fast.lib: $(BUILD)/views_fast.md5
	VIEW_STEP=timing VIEW_CORNER=fast $(call view,fast,$@)

$(VIEWS)/tfi_func.sdc: $(BUILD)/views_func.md5
	VIEW_STEP=constraints VIEW_MODE=func VIEW_SDC=$(SDC_FILE) $(call view,func,$@)
$(VIEWS)/tfi_shift.sdc: $(BUILD)/views_shift.md5
	VIEW_STEP=constraints VIEW_MODE=shift VIEW_SDC=$(SHIFT_SDC_FILE) $(call view,shift,$@)

# copies for the repository, which sign-off compares with the ones built ([[rebuilt]])
views-commit: $(VIEWS)/tfi.lef $(VIEWS)/tfi_slow.lib $(VIEWS)/tfi_fast.lib
	@mkdir -p views
	cp $^ views/

# abstract and timing models read back, against the block's own timing at each corner
views-check: $(VIEWS)/tfi.lef $(VIEWS)/tfi_slow.lib $(VIEWS)/tfi_fast.lib $(VIEWS)/tfi_slow.spef $(VIEWS)/tfi_fast.spef
	@failed=""; \
	for corner in slow fast; do \
	  VIEWS_CHECK_WORK=$(VIEWS_CHECK_WORK) THREADS=$(THREADS) \
	    bash tests/views/run.sh $$corner $(VIEWS)/tfi_$$corner.lib $(VIEWS)/tfi.lef model_$$corner || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed" || { echo "views-check failed at$$failed"; exit 1; }

# the check must fail on the fast model against slow timing, and on a pin moved to TopMetal2
views-check-bad: $(VIEWS)/tfi.lef $(VIEWS)/tfi_slow.lib $(VIEWS)/tfi_fast.lib $(VIEWS)/tfi_slow.spef
	@mkdir -p $(VIEWS_CHECK_WORK)
	@status=0; VIEWS_CHECK_WORK=$(VIEWS_CHECK_WORK) THREADS=$(THREADS) \
	  bash tests/views/run.sh slow $(VIEWS)/tfi_fast.lib $(VIEWS)/tfi.lef fast_model_at_slow || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^VIEWS CHECK FAIL at slow" $(VIEWS_CHECK_WORK)/fast_model_at_slow.log \
	    && grep -q "setup .* over" $(VIEWS_CHECK_WORK)/fast_model_at_slow.log; then \
	  echo "views-check-bad: the fast model fails against slow timing, as it must"; \
	else \
	  echo "views-check-bad: the fast model was not rejected at slow (status $$status)"; exit 1; \
	fi
	sed -f tests/cases/views_pin_on_topmetal2.sed $(VIEWS)/tfi.lef > $(VIEWS_CHECK_WORK)/tfi_topmetal2.lef
	@! cmp -s $(VIEWS)/tfi.lef $(VIEWS_CHECK_WORK)/tfi_topmetal2.lef || { echo "views-check-bad: the sed script changed nothing"; exit 1; }
	@status=0; VIEWS_CHECK_WORK=$(VIEWS_CHECK_WORK) THREADS=$(THREADS) \
	  bash tests/views/run.sh slow $(VIEWS)/tfi_slow.lib $(VIEWS_CHECK_WORK)/tfi_topmetal2.lef pin_on_topmetal2 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL abstract: host_ready on TopMetal2" $(VIEWS_CHECK_WORK)/pin_on_topmetal2.log; then \
	  echo "views-check-bad: a pin on TopMetal2 fails, as it must"; \
	else \
	  echo "views-check-bad: the pin on TopMetal2 was not rejected (status $$status)"; exit 1; \
	fi
