# Current density of the met4 and met5 power grid and its via4, from the sign-off IR-drop run
# The including Makefile gives BUILD, FINAL_DEF, VIEWS_DIR and PDK_ROOT.

CURRENT_IR_DIR ?= $(BUILD)/signoff/hongze_caf/ir
CURRENT_DEF ?= $(FINAL_DEF)
CURRENT_LEFS ?= $(wildcard $(VIEWS_DIR)/*.lef)
CURRENT_TECH_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CURRENT_SOURCES ?= signoff/power_sources.toml
CURRENT_DIR ?= $(BUILD)/checks/current_density
CURRENT_DENSITY = python3 scripts/current_density.py --def $(CURRENT_DEF) --tech-lef $(CURRENT_TECH_LEF) \
	$(foreach lef,$(CURRENT_LEFS),--lef $(lef)) --sources $(CURRENT_SOURCES) --ir

# The run's files are read, never made here: as prerequisites they would let make rerun sign-off.

.PHONY: check-current-density test-current-density

check-current-density:
	mkdir -p $(CURRENT_DIR)
	$(CURRENT_DENSITY) $(CURRENT_IR_DIR) > $(CURRENT_DIR)/current_density.txt; \
		status=$$?; cat $(CURRENT_DIR)/current_density.txt; exit $$status

# Bad inputs: the met5 segment at the first VDD feed point set to 100 mA, the VDD current file cut
# once inside a line and once at a line end, and the first VDD feed box of the run moved 100 um east.
CURRENT_RUN_FILES = VDD.tcl VDD.log VSS.tcl VSS.log VSS.current.csv

test-current-density:
	rm -rf $(CURRENT_DIR)/over $(CURRENT_DIR)/cut_line $(CURRENT_DIR)/cut_rows $(CURRENT_DIR)/moved_feed
	mkdir -p $(CURRENT_DIR)/over $(CURRENT_DIR)/cut_line $(CURRENT_DIR)/cut_rows $(CURRENT_DIR)/moved_feed
	for folder in over cut_line cut_rows moved_feed; do \
		cp $(addprefix $(CURRENT_IR_DIR)/,$(CURRENT_RUN_FILES)) $(CURRENT_DIR)/$$folder || exit 1; done
	feed=$$(awk -F '[][,]+' '/^sources.VDD/ { getline; printf "%.4f,%.4f", $$3, $$4; exit }' $(CURRENT_SOURCES)); \
	awk -F, -v OFS=, -v feed="met5,$$feed," \
		'!done && $$1 $$4 == "met5met5" && index($$0, feed) { $$7 = 0.1; done = 1 } 1' \
		$(CURRENT_IR_DIR)/VDD.current.csv > $(CURRENT_DIR)/over/VDD.current.csv
	! cmp -s $(CURRENT_IR_DIR)/VDD.current.csv $(CURRENT_DIR)/over/VDD.current.csv
	! $(CURRENT_DENSITY) $(CURRENT_DIR)/over > $(CURRENT_DIR)/over.out
	cat $(CURRENT_DIR)/over.out
	grep -q "^OVER VDD met5 ratio [0-9.]* (62.500 mA/um, 100.000 mA in 1.600 um" $(CURRENT_DIR)/over.out
	grep -q "^OVER VDD feed ratio [0-9.]* (100.[0-9]* mA into met5 of 1.600 um" $(CURRENT_DIR)/over.out
	grep -q "^FAIL current density: " $(CURRENT_DIR)/over.out
	head -n 100000 $(CURRENT_IR_DIR)/VDD.current.csv | head -c -3 > $(CURRENT_DIR)/cut_line/VDD.current.csv
	! $(CURRENT_DENSITY) $(CURRENT_DIR)/cut_line > $(CURRENT_DIR)/cut_line.out
	cat $(CURRENT_DIR)/cut_line.out
	grep -q "^FAIL current density: cannot run: .*VDD.current.csv ends inside a line" $(CURRENT_DIR)/cut_line.out
	head -n 100000 $(CURRENT_IR_DIR)/VDD.current.csv > $(CURRENT_DIR)/cut_rows/VDD.current.csv
	! $(CURRENT_DENSITY) $(CURRENT_DIR)/cut_rows > $(CURRENT_DIR)/cut_rows.out
	cat $(CURRENT_DIR)/cut_rows.out
	grep -q "^FAIL VDD: 99999 currents but [0-9]* resistors in the log" $(CURRENT_DIR)/cut_rows.out
	cp $(CURRENT_IR_DIR)/VDD.current.csv $(CURRENT_DIR)/moved_feed
	perl -pe 's/(set ::so::sources \[list \[list "met5" \[list )"(\d+)" "(\d+)" "(\d+)"/$$1."\"".($$2 + 100000)."\" \"$$3\" \"".($$4 + 100000)."\""/e' \
		$(CURRENT_IR_DIR)/VDD.tcl > $(CURRENT_DIR)/moved_feed/VDD.tcl
	! cmp -s $(CURRENT_IR_DIR)/VDD.tcl $(CURRENT_DIR)/moved_feed/VDD.tcl
	! $(CURRENT_DENSITY) $(CURRENT_DIR)/moved_feed > $(CURRENT_DIR)/moved_feed.out
	grep "^FAIL" $(CURRENT_DIR)/moved_feed.out
	grep -q "^FAIL VDD: the IR run's 140 feed boxes do not hold the 140 feed points of .* one each" $(CURRENT_DIR)/moved_feed.out
	rm -r $(CURRENT_DIR)/over $(CURRENT_DIR)/cut_line $(CURRENT_DIR)/cut_rows $(CURRENT_DIR)/moved_feed
