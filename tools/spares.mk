# Measures of the islands of spare cells on the placements of release 1.2 (with islands) and
# release 1.1 (without), recorded in runs/spares.rst, sections "Clock tree of release 1.2 against
# 1.1" and "Legaliser displacement around the islands".
#
# SPARE_RELEASE_FLOW is the flow folder of the layout with islands, SPARE_BASE_FLOW that of
# release 1.1 (commit 56846c2, flow at ea22c3f), made in a clone of that commit with
# make flow-final FLOW_THREADS=6. Both are only read; every run writes under SPARE_STUDY_DIR.
# The steps run through the flow's make, with its settings and libraries, at SPARE_THREADS
# threads; at 4 threads the tree step writes the same databases as the release runs at 6, and the
# legalisation places the cells where the flow's step at 6 threads placed them, apart from the
# cells that the step's hook moves afterwards.
SPARE_RELEASE_FLOW ?= $(FLOW_WORK)
SPARE_BASE_FLOW ?= build/release11/flow
SPARE_STUDY_DIR ?= build/spares
SPARE_THREADS ?= 4
SPARE_STAGE = results/asap7/gonbad_adr/base
SPARE_STEP_LOG = logs/asap7/gonbad_adr/base/4_1_cts.log
SPARE_STEP_REPORT = reports/asap7/gonbad_adr/base/4_cts_timing.rpt
SPARE_ORFS = $(ORFS) WORK_HOME=$(abspath $(1)) NUM_CORES=$(SPARE_THREADS)
SPARE_TCL = $(LAYOUT_EXE) -exit -no_init -threads 1

.PHONY: spare-tree spare-tree-fault spare-legalise spare-legalise-fault

# Clock tree step on variants of the placement
# Each variant is the flow's tree step (cts) run on a copy of a placed database (3_place.odb)
# whose spare cells are edited by scripts/spare_remove.tcl; the cells of its trees are then
# listed by scripts/clock_tree_cells.tcl.
#   base       release 1.1's placement as made
#   release    release 1.2's placement as made
#   bare       release 1.2's placement with every island removed
#   blocked    the same with a placement blockage on each removed cell
#   noflops    release 1.2's placement without the spare flip-flops
#   one        release 1.2's placement with the islands of SPARE_TREE_ONE alone
#   other      the same with SPARE_TREE_OTHER alone
#   plain      release 1.2's placement, the tree built without regard to the data paths
#   plainbare  bare, the tree built so
#   keep       release 1.2's placement with the islands of SPARE_TREE_KEEP alone (not part of
#              spare-tree; make spare-tree-keep SPARE_TREE_KEEP='patterns' SPARE_TREE_NAME=name)
SPARE_TREE_VARIANTS = base release bare blocked noflops one other plain plainbare
SPARE_TREE_ONE ?= $(SPARE_PREFIX)i08_09_*
SPARE_TREE_OTHER ?= $(SPARE_PREFIX)i08_08_*
SPARE_TREE_KEEP ?= $(SPARE_TREE_ONE)
SPARE_TREE_NAME ?= keep
SPARE_TREE_DIR = $(SPARE_STUDY_DIR)/tree
SPARE_TREE_SOURCE_base = $(SPARE_BASE_FLOW)
SPARE_TREE_REMOVE_bare = SPARE_MATCH='$(SPARE_PREFIX)*'
SPARE_TREE_REMOVE_blocked = SPARE_MATCH='$(SPARE_PREFIX)*' SPARE_BLOCKAGES=1
SPARE_TREE_REMOVE_noflops = SPARE_MATCH='$(SPARE_PREFIX)*_SDFHx1_*'
SPARE_TREE_REMOVE_one = SPARE_MATCH='$(SPARE_PREFIX)*' SPARE_KEEP='$(SPARE_TREE_ONE)'
SPARE_TREE_REMOVE_other = SPARE_MATCH='$(SPARE_PREFIX)*' SPARE_KEEP='$(SPARE_TREE_OTHER)'
SPARE_TREE_REMOVE_keep = SPARE_MATCH='$(SPARE_PREFIX)*' SPARE_KEEP='$(SPARE_TREE_KEEP)'
SPARE_TREE_REMOVE_plainbare = $(SPARE_TREE_REMOVE_bare)
SPARE_TREE_OPTIONS_plain = -no_timing
SPARE_TREE_OPTIONS_plainbare = -no_timing
spare_tree_source = $(or $(SPARE_TREE_SOURCE_$(1)),$(SPARE_RELEASE_FLOW))/$(SPARE_STAGE)

SPARE_TREE_TARGETS = $(addprefix spare-tree-,$(SPARE_TREE_VARIANTS))
.PHONY: $(SPARE_TREE_TARGETS) spare-tree-keep

# one variant: $(1) its name, $(2) its folder name
define spare_tree_variant
	rm -rf $(SPARE_TREE_DIR)/$(2) $(SPARE_TREE_DIR)/$(2).*
	mkdir -p $(SPARE_TREE_DIR)/$(2)/$(SPARE_STAGE)
	cp $(call spare_tree_source,$(1))/3_place.sdc $(SPARE_TREE_DIR)/$(2)/$(SPARE_STAGE)/
	$(if $(SPARE_TREE_REMOVE_$(1)),SPARE_INPUT=$(call spare_tree_source,$(1))/3_place.odb \
	  SPARE_OUTPUT=$(SPARE_TREE_DIR)/$(2)/$(SPARE_STAGE)/3_place.odb SPARE_PREFIX='$(SPARE_PREFIX)' \
	  $(SPARE_TREE_REMOVE_$(1)) $(SPARE_TCL) scripts/spare_remove.tcl \
	  > $(SPARE_TREE_DIR)/$(2).remove.log 2>&1 \
	  || { tail -3 $(SPARE_TREE_DIR)/$(2).remove.log; exit 1; }, \
	  cp $(call spare_tree_source,$(1))/3_place.odb $(SPARE_TREE_DIR)/$(2)/$(SPARE_STAGE)/)
	$(call SPARE_ORFS,$(SPARE_TREE_DIR)/$(2)) $(if $(SPARE_TREE_OPTIONS_$(1)),\
	  CLOCK_TREE_OPTIONS='$(call SPARE_SETTING,CLOCK_TREE_OPTIONS) $(SPARE_TREE_OPTIONS_$(1))') \
	  do-4_1_cts > $(SPARE_TREE_DIR)/$(2).log 2>&1 || { tail -5 $(SPARE_TREE_DIR)/$(2).log; exit 1; }
	TREE_DATABASE=$(SPARE_TREE_DIR)/$(2)/$(SPARE_STAGE)/4_1_clock_tree.odb \
	  TREE_OUT=$(SPARE_TREE_DIR)/$(2).cells.tsv TREE_SPARE_PREFIX='$(SPARE_PREFIX)' \
	  $(SPARE_TCL) scripts/clock_tree_cells.tcl > $(SPARE_TREE_DIR)/$(2).cells.log 2>&1 \
	  || { tail -3 $(SPARE_TREE_DIR)/$(2).cells.log; exit 1; }
	@echo "$(2): $$(grep -c '^cell' $(SPARE_TREE_DIR)/$(2).cells.tsv) tree cells, \
	  $$(grep -cP '\tBUFx24_' $(SPARE_TREE_DIR)/$(2).cells.tsv) BUFx24"
endef

$(SPARE_TREE_TARGETS): spare-tree-%:
	$(call spare_tree_variant,$*,$*)

spare-tree-keep:
	$(call spare_tree_variant,keep,$(SPARE_TREE_NAME))

# the files of a variant: cells, the step's log and its timing report
spare_tree_files = $(SPARE_TREE_DIR)/$(1).cells.tsv,$(SPARE_TREE_DIR)/$(1)/$(SPARE_STEP_LOG),$(SPARE_TREE_DIR)/$(1)/$(SPARE_STEP_REPORT)
SPARE_TREE_PAIRS = base:release bare:base bare:other release:plain one:plainbare bare:plainbare
SPARE_TREE_ARGUMENTS = $(foreach name,$(SPARE_TREE_VARIANTS),--variant $(name)=$(call spare_tree_files,$(name))) \
  --base base --release release --bare bare --single one --single other \
  $(addprefix --same ,$(SPARE_TREE_PAIRS)) --place-base $(SPARE_BASE_FLOW)/$(SPARE_STAGE)/3_place.def \
  --place-release $(SPARE_RELEASE_FLOW)/$(SPARE_STAGE)/3_place.def --flow-home $(FLOW_HOME) \
  --spare-prefix '$(SPARE_PREFIX)'

spare-tree: $(SPARE_TREE_TARGETS)
	python3 scripts/clock_tree_growth.py $(SPARE_TREE_ARGUMENTS) > $(SPARE_TREE_DIR).txt; \
	  status=$$?; cat $(SPARE_TREE_DIR).txt; exit $$status

# The comparison with the log of the release variant cut short of its last tree's figures, and
# with one line of the release variant's cells garbled. Each must fail for its reason.
SPARE_TREE_FAULT_DIR = $(SPARE_STUDY_DIR)/tree_fault

spare-tree-fault:
	mkdir -p $(SPARE_TREE_FAULT_DIR)
	awk '/CTS-0901/ { line = NR } { text[NR] = $$0 } \
	  END { for (i = 1; i <= NR; i++) if (i != line) print text[i]; exit line == 0 }' \
	  $(SPARE_TREE_DIR)/release/$(SPARE_STEP_LOG) > $(SPARE_TREE_FAULT_DIR)/4_1_cts.log
	sed '0,/^cell\t/s/^cell\t\([^\t]*\)\t[^\t]*\t/cell\t\1\t/' $(SPARE_TREE_DIR)/release.cells.tsv \
	  > $(SPARE_TREE_FAULT_DIR)/release.cells.tsv
	for fault in log cells; do \
	  if [ $$fault = log ]; then \
	    files=$(SPARE_TREE_DIR)/release.cells.tsv,$(SPARE_TREE_FAULT_DIR)/4_1_cts.log; reason="lacks latency"; \
	  else \
	    files=$(SPARE_TREE_FAULT_DIR)/release.cells.tsv,$(SPARE_TREE_DIR)/release/$(SPARE_STEP_LOG); reason="not read"; \
	  fi; \
	  python3 scripts/clock_tree_growth.py $(SPARE_TREE_ARGUMENTS) \
	    --variant release=$$files,$(SPARE_TREE_DIR)/release/$(SPARE_STEP_REPORT) > $(SPARE_TREE_FAULT_DIR)/$$fault.txt; \
	  status=$$?; tail -1 $(SPARE_TREE_FAULT_DIR)/$$fault.txt; \
	  [ $$status -eq 1 ] && grep -qF "$$reason" $(SPARE_TREE_FAULT_DIR)/$$fault.txt \
	    || { echo "spare-tree-fault: the comparison did not fail on the broken $$fault"; exit 1; }; \
	  echo "spare-tree-fault: broken $$fault failed as expected"; \
	done

# Legaliser displacement
# The global placement with the islands (3_3_place_gp.odb) and a copy without them are legalised by
# the commands of the flow's detailed placement step (scripts/spare_legalise.tcl, with the
# constraints that the step reads) and then timed at the slow corner for setup and at the fast
# corner for hold with constraints/func.sdc (scripts/spare_slacks.tcl). The same is done on the
# placement after the flow's repairs (3_4_place_resized.odb), which is the step's own input. Release
# 1.1's global placement is legalised too, to compare with the copy without islands.
SPARE_LEGALISE_DIR = $(SPARE_STUDY_DIR)/legalise
SPARE_LEGALISE_STAGES = 3_3_place_gp 3_4_place_resized

# legalise one database: $(1) input, $(2) output stem
define spare_legalise
	LEGALISE_INPUT=$(abspath $(1)) LEGALISE_OUTPUT=$(abspath $(2)).odb \
	  LEGALISE_DEF=$(abspath $(2)).def LEGALISE_POSITIONS=$(abspath $(2)).positions.tsv \
	  LEGALISE_SPARE_PREFIX='$(SPARE_PREFIX)' \
	  LEGALISE_SDC=$(abspath $(SPARE_RELEASE_FLOW)/$(SPARE_STAGE)/2_floorplan.sdc) \
	  $(call SPARE_ORFS,$(SPARE_LEGALISE_DIR)/work) RUN_SCRIPT=$(CURDIR)/scripts/spare_legalise.tcl \
	  RUN_LOG_NAME_STEM=legalise run > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

# time one legal database at one corner: $(1) stem, $(2) corner
define spare_slacks
	SLACKS_INPUT=$(abspath $(1)).odb SLACKS_OUT=$(abspath $(1)).$(2).tsv \
	  SLACKS_SPARE_PREFIX='$(SPARE_PREFIX)' SLACKS_SDC=$(CURDIR)/constraints/func.sdc \
	  $(call SPARE_ORFS,$(SPARE_LEGALISE_DIR)/work) CORNERS=$(2) \
	  RUN_SCRIPT=$(CURDIR)/scripts/spare_slacks.tcl RUN_LOG_NAME_STEM=slacks run > $(1).$(2).log 2>&1 \
	  || { tail -5 $(1).$(2).log; exit 1; }
endef

spare_displacement = --with-islands $(1)_islands.positions.tsv --without $(1)_bare.positions.tsv \
  --setup-with $(1)_islands.slow.tsv --setup-without $(1)_bare.slow.tsv \
  --hold-with $(1)_islands.fast.tsv --hold-without $(1)_bare.fast.tsv

spare-legalise:
	rm -rf $(SPARE_LEGALISE_DIR)
	mkdir -p $(SPARE_LEGALISE_DIR)
	for stage in $(SPARE_LEGALISE_STAGES); do \
	  SPARE_INPUT=$(SPARE_RELEASE_FLOW)/$(SPARE_STAGE)/$$stage.odb \
	    SPARE_OUTPUT=$(SPARE_LEGALISE_DIR)/$${stage}_bare_input.odb SPARE_PREFIX='$(SPARE_PREFIX)' \
	    $(SPARE_TCL) scripts/spare_remove.tcl > $(SPARE_LEGALISE_DIR)/$${stage}_remove.log 2>&1 \
	    || { tail -3 $(SPARE_LEGALISE_DIR)/$${stage}_remove.log; exit 1; }; \
	  $(call spare_legalise,$(SPARE_RELEASE_FLOW)/$(SPARE_STAGE)/$$stage.odb,$(SPARE_LEGALISE_DIR)/$${stage}_islands); \
	  $(call spare_legalise,$(SPARE_LEGALISE_DIR)/$${stage}_bare_input.odb,$(SPARE_LEGALISE_DIR)/$${stage}_bare); \
	  for variant in islands bare; do \
	    for corner in slow fast; do \
	      $(call spare_slacks,$(SPARE_LEGALISE_DIR)/$${stage}_$$variant,$$corner); \
	    done; \
	  done; \
	done
	$(call spare_legalise,$(SPARE_BASE_FLOW)/$(SPARE_STAGE)/3_3_place_gp.odb,$(SPARE_LEGALISE_DIR)/3_3_place_gp_base)
	{ for stage in $(SPARE_LEGALISE_STAGES); do \
	    echo "== $$stage: legalised with and without the islands"; \
	    python3 scripts/spare_displacement.py $(call spare_displacement,$(SPARE_LEGALISE_DIR)/$${stage}) || exit 1; \
	    echo; \
	  done; \
	  echo "== the legalisation against the flow's own step, on $(SPARE_RELEASE_FLOW)"; \
	  python3 scripts/spare_displacement.py --compare $(SPARE_LEGALISE_DIR)/3_4_place_resized_islands.def \
	    $(SPARE_RELEASE_FLOW)/$(SPARE_STAGE)/3_place.def --flow-home $(FLOW_HOME) || exit 1; \
	  echo "== release 1.1's global placement legalised against the copy without islands"; \
	  python3 scripts/spare_displacement.py --compare $(SPARE_LEGALISE_DIR)/3_3_place_gp_base.def \
	    $(SPARE_LEGALISE_DIR)/3_3_place_gp_bare.def --flow-home $(FLOW_HOME) || exit 1; \
	} > $(SPARE_LEGALISE_DIR).txt; \
	  status=$$?; cat $(SPARE_LEGALISE_DIR).txt; exit $$status

# The comparison with the copy without islands swapped for the copy with them, and with a slack
# file that lacks its corner line. Each must fail for its reason.
SPARE_LEGALISE_FAULT_DIR = $(SPARE_STUDY_DIR)/legalise_fault

spare-legalise-fault:
	mkdir -p $(SPARE_LEGALISE_FAULT_DIR)
	sed '/^corner\t/d' $(SPARE_LEGALISE_DIR)/3_3_place_gp_bare.slow.tsv \
	  > $(SPARE_LEGALISE_FAULT_DIR)/3_3_place_gp_bare.slow.tsv
	for fault in islands corner; do \
	  if [ $$fault = islands ]; then \
	    arguments="$(call spare_displacement,$(SPARE_LEGALISE_DIR)/3_3_place_gp) \
	      --without $(SPARE_LEGALISE_DIR)/3_3_place_gp_islands.positions.tsv"; \
	    reason="still holds spare cells"; \
	  else \
	    arguments="$(call spare_displacement,$(SPARE_LEGALISE_DIR)/3_3_place_gp) \
	      --setup-without $(SPARE_LEGALISE_FAULT_DIR)/3_3_place_gp_bare.slow.tsv"; \
	    reason="corner None, slow expected"; \
	  fi; \
	  python3 scripts/spare_displacement.py $$arguments > $(SPARE_LEGALISE_FAULT_DIR)/$$fault.txt; \
	  status=$$?; tail -1 $(SPARE_LEGALISE_FAULT_DIR)/$$fault.txt; \
	  [ $$status -eq 1 ] && grep -qF "$$reason" $(SPARE_LEGALISE_FAULT_DIR)/$$fault.txt \
	    || { echo "spare-legalise-fault: the comparison did not fail on the $$fault fault"; exit 1; }; \
	  echo "spare-legalise-fault: the $$fault fault failed as expected"; \
	done
