# Equivalence of each release's routed netlist with that release's RTL
# The including Makefile gives the layouts, sources and synthesis stages of the releases (flow/flow.mk,
# flow/eco.mk, flow/eco2.mk, flow/eco3.mk) and the proof macros (tools/tools.mk).

EQUIV_FINAL_DIR ?= $(BUILD)/equiv
EQUIV_FINAL_RELEASES ?= base eco eco2 eco3
final_netlist = $(EQUIV_FINAL_DIR)/final_$(1)/$(TOP)_final.v
FINAL_NETLISTS := $(foreach release,base eco eco2 eco3,$(call final_netlist,$(release)))

$(call final_netlist,base): FINAL_LAYOUT = $(FLOW_RESULTS)/6_final.odb
$(call final_netlist,eco): FINAL_LAYOUT = $(ECO_FINAL)
$(call final_netlist,eco2): FINAL_LAYOUT = $(ECO2_FINAL)
$(call final_netlist,eco3): FINAL_LAYOUT = $(ECO3_FINAL)

# The netlists are written afresh on every call, from the layouts as they stand. A prerequisite on a
# layout would start that layout's flow wherever its inputs look newer, as after a fresh checkout.
# The database is copied first, because an ECO stage may rewrite it meanwhile.
.PHONY: $(FINAL_NETLISTS)

$(FINAL_NETLISTS):
	@test -f $(FINAL_LAYOUT) || { echo "no layout $(FINAL_LAYOUT)"; exit 1; }
	mkdir -p $(@D)
	cp $(FINAL_LAYOUT) $(@D)/final.odb
	echo "$$(sha256sum < $(@D)/final.odb | cut -d ' ' -f 1)  $(FINAL_LAYOUT)" > $(@D)/layout.sha256
	$(call write_layout_netlist,$(@D)/final.odb,$@,$(@D)/write_netlist.log)
	rm $(@D)/final.odb

# A proof passes only where the checker proves every compare point. The summary is printed in every
# case, and the target ends with the proof's status.
# $(1) netlist, $(2) synthesis stages, $(3) work folder, $(4) RTL sources
prove_final = $(if $(strip $(4)),,echo "no RTL sources for the proof in $(3)"; exit 1;) \
	mkdir -p $(3); $(call prove_layout,$(1),$(2),$(3)/proof,$(TOP),$(SYNTH_PARAMETERS),$(4)) > $(3)/proof.log 2>&1; \
	status=$$?; $(call proof_summary,$(3)/proof.log); echo "log: $(3)/proof.log"

.PHONY: equiv-final equiv-final-base equiv-final-eco equiv-final-eco2 equiv-final-eco3 test-equiv-final

equiv-final: $(addprefix equiv-final-,$(EQUIV_FINAL_RELEASES))

# release 1.0
equiv-final-base: $(call final_netlist,base)
	$(call prove_final,$<,$(SYNTH_DIR)/stages,$(<D),$(RTL_FILES)); exit $$status

# release 1.1, the functional ECO
equiv-final-eco: $(call final_netlist,eco)
	$(call prove_final,$<,$(ECO_SYNTH_DIR)/stages,$(<D),$(ECO_RTL_FILES)); exit $$status

# release 1.2, metal only, on release 1.1's RTL
equiv-final-eco2: $(call final_netlist,eco2)
	$(call prove_final,$<,$(ECO_SYNTH_DIR)/stages,$(<D),$(ECO_RTL_FILES)); exit $$status

# release 1.3, the functional ECO on release 1.2
equiv-final-eco3: $(call final_netlist,eco3)
	$(call prove_final,$<,$(ECO3_SYNTH_DIR)/stages,$(<D),$(ECO3_RTL_FILES)); exit $$status

# Bad inputs: release 1.2's netlist against release 1.0's RTL, and release 1.0's netlist with one AND
# gate turned into an OR gate. Each must end with the status of a difference.
EQUIV_FINAL_BAD = $(EQUIV_FINAL_DIR)/final_bad

test-equiv-final: $(call final_netlist,base) $(call final_netlist,eco2)
	$(call prove_final,$(call final_netlist,eco2),$(SYNTH_DIR)/stages,$(EQUIV_FINAL_BAD)/eco2_on_base,$(RTL_FILES)); \
		test $$status -eq $(EQUIV_DIFFERENT_STATUS)
	mkdir -p $(EQUIV_FINAL_BAD)
	python3 tests/equiv/change_gate.py --from and2 --to or2 $(call final_netlist,base) \
		$(EQUIV_FINAL_BAD)/base_and_to_or.v > $(EQUIV_FINAL_BAD)/change_gate.txt
	cat $(EQUIV_FINAL_BAD)/change_gate.txt
	$(call prove_final,$(EQUIV_FINAL_BAD)/base_and_to_or.v,$(SYNTH_DIR)/stages,$(EQUIV_FINAL_BAD)/changed_gate,$(RTL_FILES)); \
		test $$status -eq $(EQUIV_DIFFERENT_STATUS)
