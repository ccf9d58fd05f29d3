# WHOLE SIGN-OFF RUNS
# A configuration's whole run is redone only when its stamp changes: the
# content of every file that the run reads (scripts/signoff_inputs.py), the
# sign-off command's version and, for a top, the stamp of the partition's
# run, whose report its levels check reads. A run that gave no verdict (a
# crash, or the end of a session) leaves no mark, so the next make in the
# same build folder starts it again and keeps the verdicts of the others.
SIGNOFF_STAMPS := $(BUILD)/signoff-stamps
SIGNOFF_VERSION = $(shell $(SIGNOFF) --version 2>/dev/null)
WHOLE_RUNS := cfe_link cfe_link_1g06 cfe_top cfe_top_1g06
READS_cfe_top := $(SIGNOFF_STAMPS)/cfe_link.sha
READS_cfe_top_1g06 := $(SIGNOFF_STAMPS)/cfe_link_1g06.sha

# SCHEDULE
# A top reads its partition's report in its first minute, so it starts only
# after that run has ended. In run 021 a partition's run took 28 minutes
# alone and left at least 25.4 GB of the 47 free. A top's run left only
# 4.6 GB free in its first twelve minutes (two netlist builds of about 11 GB
# beside the command's own 14 GB, side by side with two jobs too), at least
# 22.7 GB until its DRC check passed, and 29.2 GB in the single-threaded
# clock audits that follow for about 80 minutes. So the tops run one after
# the other, and the grade's partition runs in the base top's clock audits.
JOBS_cfe_link := 4
JOBS_cfe_link_1g06 := 4
JOBS_cfe_top := 4
JOBS_cfe_top_1g06 := 4
SCHEDULE_cfe_link_1g06 := $(SIGNOFF_STAMPS)/cfe_link.done
SCHEDULE_cfe_top_1g06 := $(SIGNOFF_STAMPS)/cfe_top.done
GATE_cfe_link_1g06 := --after cfe_top:drc --memory 26

$(SIGNOFF_STAMPS)/%.sha: FORCE
	@test -n "$(SIGNOFF_VERSION)" || { echo "the sign-off command $(SIGNOFF) does not run"; exit 1; }
	@$(PYTHON) scripts/signoff_inputs.py signoff/$*.toml --stamp $@ --version '$(SIGNOFF_VERSION)' \
	  --also $(READS_$*)
$(SIGNOFF_STAMPS)/cfe_top.sha: $(SIGNOFF_STAMPS)/cfe_link.sha
$(SIGNOFF_STAMPS)/cfe_top_1g06.sha: $(SIGNOFF_STAMPS)/cfe_link_1g06.sha

$(SIGNOFF_STAMPS)/%.done: $(SIGNOFF_STAMPS)/%.sha
	BUILD=$(BUILD) SIGNOFF='$(SIGNOFF)' SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' PYTHON=$(PYTHON) \
	  scripts/whole_run.sh $* $(JOBS_$*) $(SIGNOFF_STAMPS) '$(SIGNOFF_VERSION)' \
	  --also '$(READS_$*)' $(if $(SIGNOFF_SCHEDULE),$(GATE_$*))
$(SIGNOFF_STAMPS)/cfe_link_1g06.done: | $(if $(SIGNOFF_SCHEDULE),$(SCHEDULE_cfe_link_1g06))
$(SIGNOFF_STAMPS)/cfe_top.done: | $(SIGNOFF_STAMPS)/cfe_link.done
$(SIGNOFF_STAMPS)/cfe_top_1g06.done: | $(SIGNOFF_STAMPS)/cfe_link_1g06.done $(if $(SIGNOFF_SCHEDULE),$(SCHEDULE_cfe_top_1g06))

# The machine's memory and busy cores are sampled while the runs go on.
.PHONY: signoff-runs signoff-summary
signoff-runs:
	@mkdir -p $(SIGNOFF_STAMPS)
	@scripts/machine_profile.sh $(SIGNOFF_STAMPS)/profile.txt \
	  $(foreach run,$(WHOLE_RUNS),$(BUILD)/signoff/$(run)) & profile=$$!; \
	$(MAKE) -k -j4 SIGNOFF_SCHEDULE=1 $(foreach run,$(WHOLE_RUNS),$(SIGNOFF_STAMPS)/$(run).done); status=$$?; \
	kill $$profile; exit $$status

# Each run's verdict, and the order and times of the runs. Only PASS and OPEN
# (all that fails is in signoff/pending) let the target pass.
signoff-summary:
	@status=0; \
	for run in $(WHOLE_RUNS); do \
	  done=$(SIGNOFF_STAMPS)/$$run.done; \
	  if [ ! -f $$done ] || ! cmp -s <(head -n 1 $$done) $(SIGNOFF_STAMPS)/$$run.sha; then \
	    echo "$$run: no verdict on the present inputs"; status=1; continue; \
	  fi; \
	  verdict=$$(sed -n 2p $$done); echo "$$run: $$verdict ($$(sed -n 3p $$done))"; \
	  case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	done; \
	cat $(SIGNOFF_STAMPS)/timeline.txt 2>/dev/null; \
	if [ -f $(SIGNOFF_STAMPS)/profile.txt ]; then \
	  sort -t= -k2 -n $(SIGNOFF_STAMPS)/profile.txt | head -n 1 | sed 's/^/lowest memory available: /'; \
	fi; \
	exit $$status
