# spare cells of the change: the own check with the cells in use allowed, the cases that it must
# fail, and the change's own spare list, which leaves release 1.4's list as released
CECO_SPARES_DEF := $(CECO_FLOW)/6_final.def
CECO_SPARES_OUT := $(CECO)/spares_check
CECO_IN_USE := compact_eco/spares_in_use.txt
ceco_spare_check = $(PYTHON_EXE) scripts/own/spare_cells.py --in-use $(2) $(1) $(CELL_LEFS) $(MACRO_LEFS)

# a case is a layout and a list of cells in use, and the check must fail it for the reason given
ceco_spare_case = mkdir -p $(CECO_SPARES_OUT) && { ! $(call ceco_spare_check,$(1),$(2)) > $(CECO_SPARES_OUT)/$(3).log 2>&1; } && \
    grep "^FAIL $(4)" $(CECO_SPARES_OUT)/$(3).log && echo "case $(3) fails as it should" || \
    { echo "FAIL the check did not fail on the case $(3), see $(CECO_SPARES_OUT)/$(3).log"; false; }

# or a changed copy of the change's layout with the committed list
ceco_spare_copy = mkdir -p $(CECO_SPARES_OUT) && $(1) > $(CECO_SPARES_OUT)/$(2).def && \
    ! cmp -s $(CECO_SPARES_DEF) $(CECO_SPARES_OUT)/$(2).def && \
    $(call ceco_spare_case,$(CECO_SPARES_OUT)/$(2).def,$(CECO_IN_USE),$(2),$(3))

.PHONY: compact-eco-spares-check compact-eco-spares-case compact-eco-spare-list
compact-eco-spares-check: $(CECO_SPARES_DEF) $(CECO_IN_USE)
	@mkdir -p $(CECO_SPARES_OUT)
	@$(call ceco_spare_check,$<,$(CECO_IN_USE)) > $(CECO_SPARES_OUT)/check.log 2>&1; status=$$?; \
	    cat $(CECO_SPARES_OUT)/check.log; exit $$status

# The first untied input of release 1.4's case is the NOR2 now in use on this layout, so the
# untied input here is taken from a tie net. Groups 1_2 and 1_3 move together, as for the part.
CECO_SPARES_MOVED := spare_1_2,spare_1_3
compact-eco-spares-case: $(CECO_SPARES_DEF) $(CECO_IN_USE) $(COMPACT_FLOW)/6_final.def
	@$(call ceco_spare_copy,sed -f tests/cases/spares/unlisted_in_use.sed $<,unlisted_in_use,spare pins: 1 faults.* spare_4_5_inv_1/A is driven)
	@mkdir -p $(CECO_SPARES_OUT) && grep -v "^spare_4_5_nor2_0$$" $(CECO_IN_USE) > $(CECO_SPARES_OUT)/list_short.txt; \
	    ! cmp -s $(CECO_IN_USE) $(CECO_SPARES_OUT)/list_short.txt && \
	    $(call ceco_spare_case,$<,$(CECO_SPARES_OUT)/list_short.txt,list_short,spare pins: .* spare_4_5_nor2_0/)
	@$(call ceco_spare_case,$(COMPACT_FLOW)/6_final.def,$(CECO_IN_USE),listed_tied,spares in use: .* spare_4_5_inv_0/A is still on the tie)
	@$(call ceco_spare_copy,sed -f tests/cases/spares/listed_unconnected.sed $<,listed_unconnected,spares in use: .* spare_4_5_nor2_0/A has no driver)
	@$(call ceco_spare_copy,sed -f tests/cases/spares/untied_unlisted_input.sed $<,untied_input,spare pins: 1 faults.* has no driver)
	@$(call ceco_spare_copy,$(PYTHON_EXE) tests/cases/spares/moved_group.py $< $(CECO_SPARES_MOVED) 60,moved_group,spare reach)
	@$(call ceco_spare_copy,sed "s/spare_/kept_/g" $<,no_spares,spare groups)

CECO_SPARES_NOTE := In release 1.5 the inverter takes the old port signal (eco_port_open_ungated), and the \
    NOR2 takes the inverter's output and the QN output of the CONTROL register's ENABLE flip-flop (_07342_). \
    The NOR2 computes port_open = NOR2(INV(old port signal), CONTROL QN), which is high only while the old \
    port signal is high and ENABLE is 1. It drives the old signal's loads (net1270), so ing_ready and the \
    queue's write are gated by ENABLE.
compact-eco-spare-list: $(CECO_SPARES_DEF) $(CECO_IN_USE)
	$(PYTHON_EXE) scripts/spare_list.py --in-use $(CECO_IN_USE) --note "$(CECO_SPARES_NOTE)" $< \
	    doc/compact_eco_spare_cells.rst compact-eco-spare-list
