# Yola-CEP build, tests and sign-off

SIGNOFF_THREADS ?= 4
PYTHON ?= python3

include flow/Makefile

.PHONY: ci model-test vectors unit bench early lint-cases

# Continuous integration: the test command of the README
ci: model-test unit bench cep_group-check checks-group-placed early

# Check the reference model and the committed vectors
model-test:
	$(PYTHON) -m unittest discover tests/model

# Write the test vectors again from the model
vectors:
	$(PYTHON) model/gen_cases.py

# Run the unit benches of the RTL
unit:
	bash tests/unit/match/run.sh
	bash tests/unit/group/run.sh
	bash tests/unit/front/run.sh
	bash tests/unit/back/run.sh

# Run the top-level bench, coverage and mutants under sign-off
bench:
	signoff run signoff/yola_cep.toml --only lock,design,bench,coverage,mutants --out build/ci/yola_cep -j $(SIGNOFF_THREADS)
	signoff run signoff/cep_group.toml --only lock,design --out build/ci/cep_group -j $(SIGNOFF_THREADS)

# Hold each level's constraints to its limits before routing
early: $(BUILD)/cep_group/place.odb $(BUILD)/yola_cep/synth/1_2_yosys.v
	signoff run signoff/cep_group.toml --early $(BUILD)/cep_group/place.odb --out build/ci/cep_group-early -j $(SIGNOFF_THREADS)
	signoff run signoff/yola_cep.toml --early $(BUILD)/yola_cep/synth/1_2_yosys.v --out build/ci/yola_cep-early -j $(SIGNOFF_THREADS)

# The project's own checks, on the newest database of each level
GROUP_DB ?= $(firstword $(wildcard $(BUILD)/cep_group/final/final.odb) $(BUILD)/cep_group/place.odb)
TOP_DB ?= $(firstword $(wildcard $(BUILD)/yola_cep/final/final.odb) $(BUILD)/yola_cep/place.odb)
CHECKS = $(BUILD)/checks

# The clock tree check reads the final database with its extracted parasitics, or before that the global route,
# which it times on global-route estimates
GROUP_TREE_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/cep_group/,final/final.odb grt.odb cts.odb)) \
	$(BUILD)/cep_group/final/final.odb)
TOP_TREE_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/yola_cep/,final/final.odb grt.odb cts.odb)) \
	$(BUILD)/yola_cep/final/final.odb)
tree_spef = $(if $(filter %/final/final.odb,$(1)),$(foreach corner,slow fast,--spef $(corner)=$(dir $(1))$(2)_$(corner).spef))

.PHONY: checks checks-group checks-group-placed checks-top script-tests

checks: checks-group checks-top

# The checks that a placed partition can take, which CI runs
checks-group-placed:
	$(PYTHON) scripts/check_scan.py --top cep_group --netlist $(GROUP_DB) --work $(CHECKS)
	$(PYTHON) scripts/check_reset_x.py --top cep_group --netlist $(GROUP_DB) --work $(CHECKS)
	$(PYTHON) scripts/check_cells.py --top cep_group --netlist $(GROUP_DB) --work $(CHECKS)

checks-group: checks-group-placed
	$(PYTHON) scripts/check_clock_tree.py --top cep_group --db $(GROUP_TREE_DB) \
		$(call tree_spef,$(GROUP_TREE_DB),cep_group) --work $(CHECKS)

checks-top:
	$(PYTHON) scripts/check_scan.py --top yola_cep --netlist $(TOP_DB) --group $(GROUP_DB) --work $(CHECKS)
	$(PYTHON) scripts/check_reset_x.py --top yola_cep --netlist $(TOP_DB) --group $(GROUP_DB) --work $(CHECKS)
	$(PYTHON) scripts/check_cells.py --top yola_cep --netlist $(TOP_DB) --group $(GROUP_DB) --work $(CHECKS)
	$(PYTHON) scripts/check_sram_enables.py --netlist $(TOP_DB) --group $(GROUP_DB) --work $(CHECKS)
	$(PYTHON) scripts/check_power.py --netlist $(TOP_DB) --group $(GROUP_DB) --work $(CHECKS)
	$(PYTHON) scripts/check_power_density.py --top-db $(TOP_DB) --group-db $(GROUP_DB) --power $(CHECKS)/power --work $(CHECKS)
	$(PYTHON) scripts/check_flat_timing.py --netlist $(TOP_DB) --group $(GROUP_DB) --work $(CHECKS)
	$(PYTHON) scripts/check_clock_tree.py --top yola_cep --db $(TOP_TREE_DB) $(call tree_spef,$(TOP_TREE_DB),yola_cep) \
		--view slow=$(GROUP_VIEWS)/cep_group_slow.lib --view fast=$(GROUP_VIEWS)/cep_group_fast.lib --work $(CHECKS)

# Show that each of those checks fails on a bad input
script-tests:
	bash tests/scripts/run.sh
