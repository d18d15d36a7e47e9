# spare cells of the low-power part: the own check on its layout, the cases that it must fail,
# and the generated list for the integration notes
SPARES_DEF ?= build/lp/flow/6_final.def
SPARES_OUT := $(LP)/spares
spare_check = $(PYTHON_EXE) scripts/own/spare_cells.py $(1) $(CELL_LEFS) $(MACRO_LEFS)

# a case is a changed copy of the layout, and the check must fail it for the reason given
spare_case = mkdir -p $(SPARES_OUT) && $(1) > $(SPARES_OUT)/$(2).def && ! cmp -s $(SPARES_DEF) $(SPARES_OUT)/$(2).def && \
    { ! $(call spare_check,$(SPARES_OUT)/$(2).def) > $(SPARES_OUT)/$(2).log 2>&1; } && \
    grep "^FAIL $(3)" $(SPARES_OUT)/$(2).log && echo "case $(2) fails as it should" || \
    { echo "FAIL the check did not fail on the case $(2), see $(SPARES_OUT)/$(2).log"; false; }

.PHONY: lp-spares lp-spares-case lp-spare-list
lp-spares: $(SPARES_DEF)
	@mkdir -p $(SPARES_OUT)
	@$(call spare_check,$<) > $(SPARES_OUT)/check.log 2>&1; status=$$?; cat $(SPARES_OUT)/check.log; exit $$status

# one input off its tie, a group moved 60 um off its grid point, and no spares at all; on a grid
# whose neighbours reach a moved group's cells, two groups of a channel column move
SPARES_MOVED ?= spare_4_2
lp-spares-case: $(SPARES_DEF)
	@$(call spare_case,sed -f tests/cases/spares/untied_input.sed $<,untied_input,spare pins)
	@$(call spare_case,$(PYTHON_EXE) tests/cases/spares/moved_group.py $< $(SPARES_MOVED) 60,moved_group,spare reach)
	@$(call spare_case,sed "s/spare_/kept_/g" $<,no_spares,spare groups)

lp-spare-list: $(SPARES_DEF)
	$(PYTHON_EXE) scripts/spare_list.py $< doc/spare_cells.rst
