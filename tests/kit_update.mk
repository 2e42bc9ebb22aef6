# KIT UPDATE VIEWS
# The kit's views as the flow reads them, with the banned cells removed and
# M2 to M7 capacitance raised 12%. The file lists come from the flow's
# platform file; the layer RC script and the extraction rules are read from
# the platform folder by the flow stages and by sign-off alike.
.PHONY: kit-update test-kit-update test-kit-views test-kit-views-unscaled test-kit-views-banned \
	test-kit-views-missing check-banned test-check-banned

PYTHON_EXE ?= python3
KIT_UPDATE ?= build/kit_update
KIT_CASES := build/kit_update_cases

kit_query = $(shell echo 'source flow/platform.tcl; $(1)' | tclsh)
KIT_DIR := $(call kit_query,puts $$platform_dir)
KIT_LIBERTY := $(patsubst $(KIT_DIR)/%,%,$(call kit_query,foreach {corner tag} $$corners {puts [corner_libs $$tag]}))
KIT_CELL_LEFS := $(patsubst $(KIT_DIR)/%,%,$(call kit_query,puts $$cell_lefs))
KIT_TECH_LEF := $(patsubst $(KIT_DIR)/%,%,$(call kit_query,puts $$tech_lef))
KIT_FILES = --kit $(KIT_DIR) --liberty $(KIT_LIBERTY) --cell-lef $(KIT_CELL_LEFS) --tech-lef $(KIT_TECH_LEF) \
	--layer-rc setRC.tcl --rcx rcx_patterns.rules --jobs 2

kit-update: $(KIT_UPDATE)/banned_cells.txt

# The banned list is written last, so it stands for the whole set.
$(KIT_UPDATE)/banned_cells.txt: scripts/kit_update.py flow/platform.tcl
	@mkdir -p $(KIT_UPDATE)
	@rm -f $@
	@start=$$(date +%s); $(PYTHON_EXE) scripts/kit_update.py $(KIT_FILES) --out $(KIT_UPDATE) \
		> $(KIT_UPDATE)/kit_update.log 2>&1 || { tail -20 $(KIT_UPDATE)/kit_update.log; exit 1; }; \
		tail -9 $(KIT_UPDATE)/kit_update.log; echo "kit update: $$(( $$(date +%s) - start )) s"

# VIEW TEST
# Each view against the kit's file, and the banned list against the rule.
KIT_CHECK = $(PYTHON_EXE) tests/kit_update/check_views.py $(KIT_FILES) --banned $(KIT_UPDATE)/banned_cells.txt

test-kit-update: test-kit-views test-kit-views-unscaled test-kit-views-banned test-kit-views-missing test-check-banned

test-kit-views: $(KIT_UPDATE)/banned_cells.txt
	@$(KIT_CHECK) --views $(KIT_UPDATE) > $(KIT_UPDATE)/check_views.log 2>&1; status=$$?; \
		grep -v '^ok' $(KIT_UPDATE)/check_views.log; exit $$status

# The test must fail on each spoiled copy, with that fault and no other.
# The cases run one after the other, each on a linked copy of the views.
test-kit-views-unscaled: $(KIT_UPDATE)/banned_cells.txt | test-kit-views
	tests/cases/kit_unscaled_cap.sh $(KIT_DIR) $(KIT_UPDATE) $(KIT_CASES)/unscaled
	@echo 'view test on $(KIT_CASES)/unscaled, expected to fail'
	@! $(KIT_CHECK) --views $(KIT_CASES)/unscaled > $(KIT_CASES)/unscaled.log 2>&1
	grep -A1 '^FAIL' $(KIT_CASES)/unscaled.log
	grep -q 'is not 1.12 x' $(KIT_CASES)/unscaled.log
	[ $$(grep -c '^FAIL' $(KIT_CASES)/unscaled.log) = 1 ]

test-kit-views-banned: $(KIT_UPDATE)/banned_cells.txt | test-kit-views-unscaled
	tests/cases/kit_banned_left.sh $(KIT_DIR) $(KIT_UPDATE) $(KIT_CASES)/banned $<
	@echo 'view test on $(KIT_CASES)/banned, expected to fail'
	@! $(KIT_CHECK) --views $(KIT_CASES)/banned > $(KIT_CASES)/banned.log 2>&1
	grep -A1 '^FAIL' $(KIT_CASES)/banned.log
	grep -q 'banned cells left: INVxp33_ASAP7_75t_SL$$' $(KIT_CASES)/banned.log
	[ $$(grep -c '^FAIL' $(KIT_CASES)/banned.log) = 1 ]

test-kit-views-missing: $(KIT_UPDATE)/banned_cells.txt | test-kit-views-banned
	tests/cases/kit_allowed_missing.sh $(KIT_UPDATE) $(KIT_CASES)/missing
	@echo 'view test on $(KIT_CASES)/missing, expected to fail'
	@! $(KIT_CHECK) --views $(KIT_CASES)/missing > $(KIT_CASES)/missing.log 2>&1
	grep -A1 '^FAIL' $(KIT_CASES)/missing.log
	grep -q 'allowed cells missing: INVx1_ASAP7_75t_R$$' $(KIT_CASES)/missing.log
	[ $$(grep -c '^FAIL' $(KIT_CASES)/missing.log) = 1 ]

# BANNED INSTANCES
# No instance of a banned cell in the placed ECO designs, physical cells
# included; BANNED_DESIGNS takes other DEFs or netlists.
BANNED_DESIGNS ?= build/eco/rrx_lane/final.def build/eco/rrx_top/final.def

check-banned: $(KIT_UPDATE)/banned_cells.txt
	$(PYTHON_EXE) scripts/check_banned_cells.py --banned $< $(BANNED_DESIGNS)

# The check must fail on tests/cases/banned_netlist.v and on
# tests/cases/banned_design.def (a nested AOI gate and an SLVT xp5 filler),
# and pass once their banned cells are swapped for allowed ones.
test-check-banned: $(KIT_UPDATE)/banned_cells.txt | test-kit-views-missing
	@mkdir -p $(KIT_CASES)
	! $(PYTHON_EXE) scripts/check_banned_cells.py --banned $< tests/cases/banned_netlist.v
	sed -e 's/HB1xp67_ASAP7_75t_SL/HB1xp67_ASAP7_75t_R/' -e 's/AOI22xp5_ASAP7_75t_R/AO22x1_ASAP7_75t_R/' \
		tests/cases/banned_netlist.v > $(KIT_CASES)/allowed_netlist.v
	$(PYTHON_EXE) scripts/check_banned_cells.py --banned $< $(KIT_CASES)/allowed_netlist.v
	! $(PYTHON_EXE) scripts/check_banned_cells.py --banned $< tests/cases/banned_design.def > $(KIT_CASES)/banned_design.log
	cat $(KIT_CASES)/banned_design.log
	grep -q "FILLERxp5_ASAP7_75t_SL$$" $(KIT_CASES)/banned_design.log
	grep -q "A2O1A1Ixp33_ASAP7_75t_R$$" $(KIT_CASES)/banned_design.log
	sed -e 's/FILLERxp5_ASAP7_75t_SL/FILLERxp5_ASAP7_75t_L/' -e 's/A2O1A1Ixp33_ASAP7_75t_R/AO21x1_ASAP7_75t_R/' \
		tests/cases/banned_design.def > $(KIT_CASES)/allowed_design.def
	$(PYTHON_EXE) scripts/check_banned_cells.py --banned $< $(KIT_CASES)/allowed_design.def

# UPDATE MARGIN
# The routed level extracted with the kit's rules and with the updated
# ones, and timed at SS: the setup slack and the clock insertion that the
# update costs. The two extractions run side by side, one a session.
.PHONY: kit-margin
KIT_MARGIN_BLOCK ?= rrx_lane
KIT_MARGIN := build/kit_margin/$(KIT_MARGIN_BLOCK)

kit-margin: $(KIT_UPDATE)/banned_cells.txt build/$(KIT_MARGIN_BLOCK)/final.odb
	@rm -rf $(KIT_MARGIN); mkdir -p $(KIT_MARGIN)
	@printf '%s\n' "kit $(KIT_DIR)/rcx_patterns.rules" "update $(KIT_UPDATE)/rcx_patterns.rules" | \
		xargs -P 2 -L 1 sh -c 'BLOCK=$(KIT_MARGIN_BLOCK) RULES_NAME=$$0 RULES=$$1 REPORTS=$(KIT_MARGIN) \
		openroad -no_init -exit scripts/kit_margin.tcl > $(KIT_MARGIN)/$$0.log 2>&1 || tail -5 $(KIT_MARGIN)/$$0.log'
	@[ -s $(KIT_MARGIN)/kit.txt ] && [ -s $(KIT_MARGIN)/update.txt ] || { echo "kit margin: no result"; exit 1; }
	@cat $(KIT_MARGIN)/kit.txt $(KIT_MARGIN)/update.txt | awk '{ slack[$$1] = $$2; latest[$$1] = $$3; mean[$$1] = $$4 } \
		END { printf "$(KIT_MARGIN_BLOCK) at SS: setup %.1f -> %.1f ps, latest clock %.1f -> %.1f ps, mean %.1f -> %.1f ps\n", \
		slack["kit"], slack["update"], latest["kit"], latest["update"], mean["kit"], mean["update"] }' | tee $(KIT_MARGIN)/summary.txt
