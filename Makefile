# ==============================================================================
# Makefile : mondego_dec physical flow by stage
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
# The platform's configuration reads the kit's root from the environment
export PDK_ROOT
NUM_CORES ?= 8
CPU_SET   ?= 0-7

# CI places without the timing-driven passes of global placement, which take
# most of the stage. The setting is part of the placement stamp.
PLACE_TIMING ?= 1

BUILD   := build/flow
STAMPS  := $(BUILD)/stamps
VIEWS   := $(BUILD)/views
RESULTS := $(BUILD)/results/sky130hd/mondego_dec/base
VARIANT       ?= eco
FINAL_RESULTS := $(BUILD)/results/sky130hd/mondego_dec/$(VARIANT)
FINAL_DONE    := $(if $(filter base,$(VARIANT)),$(STAMPS)/final.done,$(STAMPS)/eco.done)
REPORTS := $(BUILD)/reports/mondego_dec
CONFIG  := flow/mondego_dec/config.mk
FLOW    := flow/mondego_dec
HANDOFF := build/views
comma   := ,

SRAM      := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB  := $(VIEWS)/$(SRAM).lib
SRAM_LEF  := $(VIEWS)/$(SRAM).lef

PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# ORFS is driven in place, pinned to its own cores so that runs repeat
ORFS     = taskset -c $(CPU_SET) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES) \
           $(if $(filter 0,$(PLACE_TIMING)),GPL_TIMING_DRIVEN=0)
OPENROAD = taskset -c $(CPU_SET) openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place cts route final eco eco-check-bad flow-checks-bad sram-views views views-bad check-floorplan early check-reset-x check-reset-x-bad \
        check-scan check-scan-bad check-clock check-clock-bad check-polarity check-polarity-bad judge-tree check-sram-order check-sram-order-bad port-paths check-gates check-gates-bad \
        sdf switch-sdf switch-sdf-bad signoff view-figures cases pictures tree-pictures cell-counts cell-counts-bad clean-flow FORCE
all: place

# ------------------------------------------------------------------------------
# Run-time views of the SRAM
# ------------------------------------------------------------------------------

# The Liberty copy drops the 0.04 ns pin limit, which no kit cell can meet, so
# that the library default of 0.5 ns binds the SRAM pins in the flow
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04;/d' $< > $@

# The LEF copy gives every input a gate area, so that antenna repair sees it
$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '/^ *PIN /{pin=1} /DIRECTION INPUT/{input=pin} /^ *PORT/{if (input) print "      ANTENNAGATEAREA 0.06 ;"; input=0; pin=0} {print}' $< > $@

sram-views: $(SRAM_LIB) $(SRAM_LEF)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never on dates alone.
# Each stamp holds one hash over its stage's files, the settings of config.mk
# up to the next stage's section and the stamp of the stage before it. It is
# rewritten only when the hash changes or the stage's result is missing.

# The flow reads its own SDC and the files that it sources. The mode SDCs are
# read only by the checks after placement.
FLOW_SDC := $(addprefix constraints/mondego_dec_,flow.sdc clocks.sdc ports.sdc derates.sdc crossings.sdc)
MODE_SDC := $(filter-out $(FLOW_SDC),$(sort $(wildcard constraints/*.sdc)))

synth_inputs     = $(sort $(wildcard rtl/*.v)) $(FLOW_SDC) $(SRAM_LIB) $(SRAM_LEF)
floorplan_inputs = $(addprefix $(FLOW)/,pins.tcl floorplan.tcl scan.tcl macros.tcl tapcell.tcl pdn.tcl) $(STAMPS)/synth.sum
place_inputs     = $(addprefix $(FLOW)/,guides.tcl corner.tcl banks.tcl place.tcl far_lane.tcl wire_length.tcl scan.tcl legalize.tcl checks.tcl picture.py) $(MODE_SDC) $(STAMPS)/floorplan.sum
cts_inputs       = $(addprefix $(FLOW)/,clock.tcl tree.tcl tree_four.tcl tree_root.tcl tree_repeat.tcl tree_inverter.tcl polarity.tcl legalize.tcl) $(STAMPS)/place.sum
route_inputs     = $(addprefix $(FLOW)/,route.tcl antenna.tcl hold.tcl legalize.tcl) $(STAMPS)/cts.sum
final_inputs     = $(FLOW)/final.tcl $(STAMPS)/route.sum
eco_inputs       = $(addprefix $(FLOW)/,eco.tcl eco_repair.tcl eco_check.tcl eco_check.sh extract.tcl hold.tcl legalize.tcl) $(STAMPS)/final.sum

synth_section     = Floorplan
floorplan_section = Placement
place_section     = Clock tree
cts_section       = Routing
route_section     = Final
final_section     = END
eco_section       = END

place_settings   = $(if $(filter 0,$(PLACE_TIMING)),PLACE_TIMING=0)
cts_settings     = $(if $(MONDEGO_TREE),MONDEGO_TREE=$(MONDEGO_TREE)) $(if $(MONDEGO_TREE_ONLY),MONDEGO_TREE_ONLY=$(MONDEGO_TREE_ONLY)) $(if $(MONDEGO_TREE_KNOBS),MONDEGO_TREE_KNOBS=$(MONDEGO_TREE_KNOBS))

synth_result     = $(RESULTS)/1_synth.odb
floorplan_result = $(RESULTS)/2_floorplan.odb
place_result     = $(RESULTS)/3_place.odb
cts_result       = $(RESULTS)/4_cts.odb
route_result     = $(RESULTS)/5_route.odb
final_result     = $(RESULTS)/6_final.gds
eco_result       = $(BUILD)/results/sky130hd/mondego_dec/eco/6_final.gds

$(STAMPS)/%.sum: FORCE | sram-views
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $($*_inputs); awk '/^# $($*_section)$$/{exit} {print}' $(CONFIG); $(if $($*_settings),echo "$($*_settings)";) } | sha256sum > $$new; \
	if [ -f $($*_result) ] && cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# A stage's stamp hashes the stamp of the stage before, which must be done first
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/place.sum:     $(STAMPS)/floorplan.done
$(STAMPS)/cts.sum:       $(STAMPS)/place.done
$(STAMPS)/route.sum:     $(STAMPS)/cts.done
$(STAMPS)/final.sum:     $(STAMPS)/route.done
$(STAMPS)/eco.sum:       $(STAMPS)/final.done

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

# Placement ends with the flow's own checks, which fail the stage on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
# an unconnected supply.
$(STAMPS)/place.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-place
	@mkdir -p $(REPORTS)
	status=0; for mode in flow wide narrow shift; do \
	    MONDEGO_MODE=$$mode MONDEGO_RESULTS=$(RESULTS) MONDEGO_REPORTS=$(REPORTS) MONDEGO_SRAM_LIB=$(SRAM_LIB) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd MONDEGO_FLOW=$(FLOW) MONDEGO_CONGESTION=$(PLACE_TIMING) \
	        $(OPENROAD) $(FLOW)/checks.tcl > $(REPORTS)/checks_$$mode.log 2>&1 || status=1; \
	    tail -n 2 $(REPORTS)/checks_$$mode.log; \
	done; \
	klayout -b -r $(FLOW)/picture.py -rd design=$(REPORTS)/3_place.def -rd out=$(BUILD)/placed.png \
	    -rd lefs="$(PLATFORM_LEFS) $(CURDIR)/$(SRAM_LEF)" || status=1; \
	exit $$status
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.sum $(STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.sum $(STAMPS)/route.done
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
final:     $(STAMPS)/final.done
eco:       $(STAMPS)/eco.done

# ------------------------------------------------------------------------------
# ECO round
# ------------------------------------------------------------------------------

# Hold, slew and capacitance repair on the routed database, with parasitics
# extracted from it at each corner by the kit's rules. The round is written
# as a flow variant of its own, whose final database and GDS are the ones
# signed off. The base variant keeps the database as routed.
ECO_PARASITICS := $(BUILD)/eco
RCX_RULES_KIT  := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# The round fails if any pin is still over a slew, capacitance or fanout
# limit on its result, extracted at each corner in a session of its own.
ECO_CHECK = MONDEGO_PARASITICS=$(ECO_PARASITICS) MONDEGO_RULES=$(RCX_RULES_KIT) MONDEGO_SRAM_LIB=$(SRAM_LIB) \
            MONDEGO_SDC=$(CURDIR)/constraints/mondego_dec_flow.sdc MONDEGO_FLOW=$(FLOW) OPENROAD="$(OPENROAD)" \
            bash $(FLOW)/eco_check.sh

$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/final.done
	@mkdir -p $(ECO_PARASITICS) $(BUILD)/results/sky130hd/mondego_dec/eco $(REPORTS)
	for corner in ss tt ff; do \
	    MONDEGO_DATABASE=$(RESULTS)/6_final.odb MONDEGO_RULES=$(RCX_RULES_KIT).$$(case $$corner in ss) echo max;; tt) echo nom;; ff) echo min;; esac).calibre \
	    MONDEGO_SPEF=$(ECO_PARASITICS)/$$corner.spef $(OPENROAD) $(FLOW)/extract.tcl > $(ECO_PARASITICS)/extract_$$corner.log 2>&1; \
	    test -s $(ECO_PARASITICS)/$$corner.spef; \
	done
	MONDEGO_DATABASE=$(RESULTS)/6_final.odb MONDEGO_OUTPUT=$(BUILD)/results/sky130hd/mondego_dec/eco/6_1_fill.odb MONDEGO_SDC=$(CURDIR)/constraints/mondego_dec_flow.sdc \
	MONDEGO_SRAM_LIB=$(SRAM_LIB) MONDEGO_FLOW=$(FLOW) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	MONDEGO_SPEF_SS=$(ECO_PARASITICS)/ss.spef MONDEGO_SPEF_TT=$(ECO_PARASITICS)/tt.spef MONDEGO_SPEF_FF=$(ECO_PARASITICS)/ff.spef \
	    $(OPENROAD) $(FLOW)/eco.tcl > $(REPORTS)/eco.log 2>&1
	grep -q "^ECO round: done" $(REPORTS)/eco.log
	$(ECO_CHECK) $(BUILD)/results/sky130hd/mondego_dec/eco/6_1_fill.odb final
	cp $(RESULTS)/6_final.sdc $(BUILD)/results/sky130hd/mondego_dec/eco/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

# The routed database before the round must fail the same check
eco-check-bad: $(STAMPS)/final.done
	@mkdir -p $(ECO_PARASITICS)
	! $(ECO_CHECK) $(RESULTS)/6_final.odb routed

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Cells coloured by unit, placed and routed, without wires. RUN names the run
# in the title (make pictures RUN="Run 06").
RUN ?=
UNITS_PICTURE = taskset -c $(CPU_SET) klayout -b -r $(FLOW)/units.py -rd lefs="$(PLATFORM_LEFS) $(CURDIR)/$(SRAM_LEF)"

pictures: $(STAMPS)/place.done $(FINAL_DONE)
	$(UNITS_PICTURE) -rd design=$(REPORTS)/3_place.def -rd out=$(BUILD)/placed.png -rd title="$(if $(RUN),$(RUN)$(comma) )placed"
	$(UNITS_PICTURE) -rd design=$(FINAL_RESULTS)/6_final.def -rd out=$(BUILD)/final.png -rd title="$(if $(RUN),$(RUN)$(comma) )routed"

# The dsp_clk tree by level, alone with flight lines and over the routed layout
TREE_PICTURE = taskset -c $(CPU_SET) klayout -b -r $(FLOW)/tree_picture.py -rd lefs="$(PLATFORM_LEFS) $(CURDIR)/$(SRAM_LEF)" \
               -rd design=$(FINAL_RESULTS)/6_final.def -rd tree=$(BUILD)/tree.txt

tree-pictures: $(FINAL_DONE)
	MONDEGO_DATABASE=$(FINAL_DATABASE) MONDEGO_TREE_OUT=$(BUILD)/tree.txt $(OPENROAD) $(FLOW)/tree_dump.tcl > $(BUILD)/tree_dump.log 2>&1
	$(TREE_PICTURE) -rd mode=tree -rd out=$(BUILD)/tree.png -rd title="$(if $(RUN),$(RUN)$(comma) )dsp_clk tree"
	$(TREE_PICTURE) -rd mode=layout -rd out=$(BUILD)/tree_layout.png -rd title="$(if $(RUN),$(RUN)$(comma) )routed, dsp_clk tree cells"

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

# The area mapping of the lane count, the steps from it to the flow's
# settings, and the flow's own synthesis, by class and unit. The table is
# committed as runs/01_cell_counts.rst. The bad variant checks the area
# netlist against the flow's statistics and must fail.
SIZE      := build/size
SYNTH_STAT = $(BUILD)/reports/sky130hd/mondego_dec/base/synth_stat.txt
STEPS      = dont-use=$(SIZE)/step_1.v:$(SIZE)/step_1.txt adders=$(SIZE)/step_2.v:$(SIZE)/step_2.txt \
             map=$(SIZE)/step_3.v:$(SIZE)/step_3.txt buffering=$(SIZE)/step_4.v:$(SIZE)/step_4.txt

$(SIZE)/mondego_dec.v: scripts/size_synth.ys $(wildcard rtl/*.v)
	@mkdir -p $(@D)
	taskset -c $(CPU_SET) yosys -q -l $(SIZE)/yosys.log -s scripts/size_synth.ys

$(SIZE)/step_4.v: scripts/size_steps.tcl $(wildcard rtl/*.v)
	@mkdir -p $(@D)
	taskset -c $(CPU_SET) yosys -q -l $(SIZE)/steps.log -c scripts/size_steps.tcl

cell-counts: $(SIZE)/mondego_dec.v $(SIZE)/step_4.v $(STAMPS)/synth.done
	python3 scripts/cell_counts.py area=$(SIZE)/mondego_dec.v:$(SIZE)/stat.txt $(STEPS) \
	    flow=$(RESULTS)/1_2_yosys.v:$(SYNTH_STAT) > $(SIZE)/cell_counts.rst
	cp $(SIZE)/cell_counts.rst runs/01_cell_counts.rst

cell-counts-bad: $(SIZE)/mondego_dec.v $(STAMPS)/synth.done
	! python3 scripts/cell_counts.py area=$(SIZE)/mondego_dec.v:$(SYNTH_STAT) flow=$(RESULTS)/1_2_yosys.v \
	    > /dev/null 2> $(SIZE)/cell_counts_bad.log
	grep "cells in" $(SIZE)/cell_counts_bad.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Floorplan and scan targets on the placed design
check-floorplan: $(STAMPS)/place.done
	CHECK_DATABASE=$(RESULTS)/3_place.odb CHECK_CONFIG=$(CONFIG) $(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps of the placed design, as sign-off reads them
early: $(STAMPS)/place.done
	signoff run signoff/mondego_dec.toml --early $(RESULTS)/3_place.odb

# Each check of CI fails on a faulty copy of its input: a mode SDC with a
# line that matches nothing and a database with an SRAM in the notch or a
# cell off its supply (the placement checks), tap cells missing from a
# corner of the L (signoff --early), and a chain one flop short (the
# floorplan check). Run by hand, not in CI.
FLOW_BAD := build/flow_bad
CHECKS_ENV = MONDEGO_REPORTS=$(FLOW_BAD) MONDEGO_SRAM_LIB=$(SRAM_LIB) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd MONDEGO_FLOW=$(FLOW) MONDEGO_CONGESTION=$(PLACE_TIMING)

$(FLOW_BAD)/%/3_place.odb: $(STAMPS)/place.done tests/flow_checks/bad_inputs.tcl
	@mkdir -p $(@D)
	BAD_KIND=$* BAD_DATABASE=$(RESULTS)/3_place.odb BAD_OUTPUT=$@ $(OPENROAD) tests/flow_checks/bad_inputs.tcl > $(@D)/bad_input.log 2>&1
	grep "^bad input" $(@D)/bad_input.log

flow-checks-bad: $(foreach kind,macro supply taps chain,$(FLOW_BAD)/$(kind)/3_place.odb)
	cp constraints/mondego_dec_wide.sdc $(FLOW_BAD)/mondego_dec_wide.sdc
	echo 'set_false_path -to [get_pins u_fir_control/no_such_register/D]' >> $(FLOW_BAD)/mondego_dec_wide.sdc
	! MONDEGO_MODE=wide MONDEGO_RESULTS=$(RESULTS) MONDEGO_SDC_FILE=$(FLOW_BAD)/mondego_dec_wide.sdc $(CHECKS_ENV) \
	    $(OPENROAD) $(FLOW)/checks.tcl > $(FLOW_BAD)/checks_sdc.log 2>&1
	grep -m 3 "^FAIL" $(FLOW_BAD)/checks_sdc.log
	grep -q "^FAIL: mondego_dec_wide.sdc: .*no_such_register" $(FLOW_BAD)/checks_sdc.log
	for kind in macro supply; do \
	    ! MONDEGO_MODE=flow MONDEGO_RESULTS=$(FLOW_BAD)/$$kind $(CHECKS_ENV) \
	        $(OPENROAD) $(FLOW)/checks.tcl > $(FLOW_BAD)/checks_$$kind.log 2>&1 || exit 1; \
	    grep -m 3 "^FAIL" $(FLOW_BAD)/checks_$$kind.log; \
	done
	grep -q "^FAIL: macro .*in the notch" $(FLOW_BAD)/checks_macro.log
	grep -q "^FAIL: supply pin .*VPWR" $(FLOW_BAD)/checks_supply.log
	! signoff run signoff/mondego_dec.toml --early $(FLOW_BAD)/taps/3_place.odb > $(FLOW_BAD)/early_taps.log 2>&1
	grep -E "FAIL|SIGNOFF" $(FLOW_BAD)/early_taps.log | head -n 5
	! CHECK_DATABASE=$(FLOW_BAD)/chain/3_place.odb CHECK_CONFIG=$(CONFIG) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BAD)/floorplan_chain.log 2>&1
	grep "^FAIL" $(FLOW_BAD)/floorplan_chain.log
	grep -q "^FAIL  every scan flop is in one chain" $(FLOW_BAD)/floorplan_chain.log

# Four-state simulation: no control output is unknown after reset. The
# second target must fail, since it never applies the dsp reset.
CHECKS    := build/checks
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The model's run-time copy is quiet and declares its memory before use
$(CHECKS)/sram_model.v: $(SRAM_KIT)/verilog/$(SRAM).v
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
	    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	    -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' $< > $@

$(CHECKS)/reset_x.vvp: tests/reset_x/reset_x_tb.v $(wildcard rtl/*.v) $(CHECKS)/sram_model.v
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o $@ -s reset_x_tb $^ \
	    $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v

check-reset-x: $(CHECKS)/reset_x.vvp
	vvp -n $< | tee $(CHECKS)/reset_x.log
	grep -q "RESET X CHECK PASSED" $(CHECKS)/reset_x.log

check-reset-x-bad: $(CHECKS)/reset_x.vvp
	vvp -n $< +skip_dsp_reset | tee $(CHECKS)/reset_x_bad.log
	! grep -q "RESET X CHECK PASSED" $(CHECKS)/reset_x_bad.log

# Clock gate rule of section 6.4 of the specification, asserted by the bench
# on every gate's enable. Only this build binds probes into the gate cells,
# because the sign-off bench may not reach inside the design. The bad variants
# hold the lane 2 gate open and let the lane drain count wrap, and each must
# fail the rule.
GATE_CHECK = scripts/check_gates.sh

check-gates: $(CHECKS)/sram_model.v
	$(GATE_CHECK) good $(CHECKS)/gates_good $< $(CPU_SET)

check-gates-bad: $(CHECKS)/sram_model.v
	status=0; for variant in lane_gate_open drain_wraps; do \
	    ! $(GATE_CHECK) $$variant $(CHECKS)/gates_$$variant $< $(CPU_SET) || status=1; \
	    grep -l "clock gate open for edge" $(CHECKS)/gates_$$variant/*.log || status=1; \
	done; \
	exit $$status

# Scan shift through every chain of the final netlist with the routed delays of
# the shift mode at ss, entering scan with clk_a stopped and leaving it with
# scan_clk stopped. Each chain must shift exactly as many flops as the database
# stitches. The bad variant bypasses one flop in chain 4 and must fail on that
# chain's length, and an SDF copy that keeps the timing checks, which Icarus
# does not apply, must fail on them.
SCAN_TEST       := tests/scan_shift
SCAN_SDF        := $(CHECKS)/scan_shift_ss.sdf
SCAN_RECORD     := $(BUILD)/logs/sky130hd/mondego_dec/base/3_3_place_gp.log
SCAN_BYPASS_bad := 4
SIM              = taskset -c $(CPU_SET)

.SECONDARY: $(CHECKS)/scan_good.v $(CHECKS)/scan_bad.v

# The shift mode's SDF at ss, with '.' as divider, which the SDF copy reads
$(SCAN_SDF): $(FINAL_DONE) $(HANDOFF)/spef/mondego_dec_ss.spef
	@mkdir -p $(@D)
	{ echo "read_db $(FINAL_RESULTS)/6_final.odb"; \
	  echo "read_liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"; \
	  echo "read_liberty $(SRAM_LIB)"; \
	  echo "set ::clock_tree_built 1"; \
	  echo "read_sdc constraints/mondego_dec_shift.sdc"; \
	  echo "read_spef $(HANDOFF)/spef/mondego_dec_ss.spef"; \
	  echo "write_sdf -divider . -no_timestamp $@"; } > $(CHECKS)/scan_sdf.tcl
	$(OPENROAD) $(CHECKS)/scan_sdf.tcl > $(CHECKS)/scan_sdf.log 2>&1 || { tail -n 5 $(CHECKS)/scan_sdf.log; exit 1; }
	test -s $@

$(CHECKS)/scan_%.v: $(FINAL_DONE) $(SCAN_TEST)/scan_netlist.tcl $(SCAN_TEST)/netlist_groups.py
	@mkdir -p $(@D)
	SCAN_DATABASE=$(FINAL_RESULTS)/6_final.odb SCAN_RECORD=$(SCAN_RECORD) SCAN_BYPASS=$(SCAN_BYPASS_$*) \
	SCAN_NETLIST=$(CHECKS)/scan_$*.flat.v SCAN_LENGTHS=$(CHECKS)/scan_$*.lengths SCAN_WIRES=$(CHECKS)/scan_$*.wires \
	    $(OPENROAD) $(SCAN_TEST)/scan_netlist.tcl > $(CHECKS)/scan_$*_netlist.log 2>&1 || { tail -n 1 $(CHECKS)/scan_$*_netlist.log; exit 1; }
	sed -n '/^chain  *stitched/,/^Wire buffers/p' $(CHECKS)/scan_$*_netlist.log
	$(SIM) python3 $(SCAN_TEST)/netlist_groups.py $(CHECKS)/scan_$*.flat.v $@ $(CHECKS)/scan_$*.groups

$(CHECKS)/scan_%.sdf: $(CHECKS)/scan_%.v $(SCAN_SDF) $(SCAN_TEST)/sdf_copy.py
	$(SIM) python3 $(SCAN_TEST)/sdf_copy.py $(SCAN_SDF) $(CHECKS)/scan_$*.wires $(CHECKS)/scan_$*.groups $@

# The kit's models carry timing checks, which Icarus does not support and
# reports once for each. Any other message stops the build.
$(CHECKS)/scan_%.vvp: $(CHECKS)/scan_%.v $(SCAN_TEST)/scan_shift_tb.v $(CHECKS)/sram_model.v
	$(SIM) iverilog -g2012 -gspecify -Tmax -o $@ -s scan_shift_tb $(SCAN_TEST)/scan_shift_tb.v $< \
	    $(CHECKS)/sram_model.v $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v > $(CHECKS)/scan_$*_build.log 2>&1 \
	    || { tail -n 5 $(CHECKS)/scan_$*_build.log; exit 1; }
	if grep -v -E "warning: Timing checks are not supported\.( Delayed reference and data signals become copies of the original reference and data signals\.)?$$" \
	        $(CHECKS)/scan_$*_build.log > $(CHECKS)/scan_$*_build.unread; then \
	    echo "FAIL: compiler messages in $(CHECKS)/scan_$*_build.log"; head -n 5 $(CHECKS)/scan_$*_build.unread; rm -f $@; exit 1; \
	fi

check-scan: $(FINAL_DONE) $(SCAN_SDF)
	$(MAKE) --no-print-directory $(CHECKS)/scan_good.vvp $(CHECKS)/scan_good.sdf
	$(SIM) vvp -n $(CHECKS)/scan_good.vvp -sdf-warn +sdf=$(CHECKS)/scan_good.sdf +lengths=$(CHECKS)/scan_good.lengths \
	    > $(CHECKS)/scan_good.log 2>&1 || true
	bash $(SCAN_TEST)/scan_log.sh $(CHECKS)/scan_good.log

check-scan-bad: $(FINAL_DONE) $(SCAN_SDF)
	$(MAKE) --no-print-directory $(CHECKS)/scan_bad.vvp $(CHECKS)/scan_bad.sdf $(CHECKS)/scan_good.vvp
	$(SIM) vvp -n $(CHECKS)/scan_bad.vvp -sdf-warn +sdf=$(CHECKS)/scan_bad.sdf +lengths=$(CHECKS)/scan_bad.lengths \
	    > $(CHECKS)/scan_bad.log 2>&1 || true
	! bash $(SCAN_TEST)/scan_log.sh $(CHECKS)/scan_bad.log
	grep -q -E "^chain $(SCAN_BYPASS_bad): [0-9]+ flops, [0-9]+ stitched, length differs$$" $(CHECKS)/scan_bad.log
	$(SIM) python3 $(SCAN_TEST)/sdf_copy.py --keep-checks $(SCAN_SDF) $(CHECKS)/scan_good.wires $(CHECKS)/scan_good.groups \
	    $(CHECKS)/scan_checks.sdf
	$(SIM) vvp -n $(CHECKS)/scan_good.vvp -sdf-warn +sdf=$(CHECKS)/scan_checks.sdf +lengths=$(CHECKS)/scan_good.lengths \
	    +annotate_only > $(CHECKS)/scan_checks.log 2>&1 || true
	! bash $(SCAN_TEST)/scan_log.sh $(CHECKS)/scan_checks.log
	grep -q "TIMINGCHECK not supported" $(CHECKS)/scan_checks.log

# dsp_clk insertion, skew and shortest phase in each mode at ss, on the final
# database with its extracted parasitics. The bad variant reads the placed
# database, whose clock has no tree yet, and must fail.
CLOCK_ENV = MONDEGO_SRAM_LIB=$(SRAM_LIB) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd

check-clock: $(FINAL_DONE) $(HANDOFF)/spef/mondego_dec_ss.spef
	@mkdir -p $(CHECKS)
	status=0; for mode in wide narrow shift; do \
	    MONDEGO_MODE=$$mode MONDEGO_DATABASE=$(FINAL_RESULTS)/6_final.odb MONDEGO_SPEF=$(HANDOFF)/spef/mondego_dec_ss.spef $(CLOCK_ENV) \
	        $(OPENROAD) $(FLOW)/clock_report.tcl > $(CHECKS)/clock_$$mode.log 2>&1 || status=1; \
	    grep -E "^(Tree|wide|narrow|shift|FAIL|Clock report| +(earliest|latest|phase|bb_clk|stages)|          )" $(CHECKS)/clock_$$mode.log; \
	done; \
	exit $$status

# The clock stage's tree on global-route parasitics, with the routing stage's
# layers and rules, to judge a tree before routing (about five minutes). It
# reports; the bounds are judged by check-clock on the routed database.
judge-tree: $(STAMPS)/cts.done
	@mkdir -p $(CHECKS)
	MONDEGO_MODE=wide MONDEGO_DATABASE=$(RESULTS)/4_cts.odb MONDEGO_GLOBAL_ROUTE=1 MONDEGO_FLOW=$(FLOW) $(CLOCK_ENV) \
	    $(OPENROAD) $(FLOW)/clock_report.tcl > $(CHECKS)/clock_judge.log 2>&1 || true
	grep -E "^(Tree|wide|spread|slew|FAIL| +[0-9.]+ ns at| +(earliest|latest|phase))" $(CHECKS)/clock_judge.log
	grep -q "^Clock report:" $(CHECKS)/clock_judge.log

# Inverter count of every path of an inverter tree, on the clock stage's
# database, and the same check failing once a leaf inverter is bypassed
check-polarity: $(STAMPS)/cts.done
	@mkdir -p $(CHECKS)
	MONDEGO_DATABASE=$(RESULTS)/4_cts.odb MONDEGO_FLOW=$(FLOW) $(OPENROAD) $(FLOW)/polarity_check.tcl > $(CHECKS)/polarity.log 2>&1
	grep "^polarity" $(CHECKS)/polarity.log

check-polarity-bad: $(STAMPS)/cts.done
	@mkdir -p $(CHECKS)
	! MONDEGO_POLARITY_BAD=1 MONDEGO_DATABASE=$(RESULTS)/4_cts.odb MONDEGO_FLOW=$(FLOW) $(OPENROAD) $(FLOW)/polarity_check.tcl > $(CHECKS)/polarity_bad.log 2>&1
	grep -E "^bypassed|polarity: " $(CHECKS)/polarity_bad.log

check-clock-bad: $(STAMPS)/place.done
	@mkdir -p $(CHECKS)
	! MONDEGO_MODE=wide MONDEGO_DATABASE=$(RESULTS)/3_place.odb $(CLOCK_ENV) \
	    $(OPENROAD) $(FLOW)/clock_report.tcl > $(CHECKS)/clock_bad.log 2>&1
	grep -E "^FAIL" $(CHECKS)/clock_bad.log

# SRAM clock order at ss and ff on the final database, one corner a session,
# with the flow's extracted parasitics for both. The bad variant clocks the
# first macro late through a delay cell and must fail the input order.
SRAM_ORDER_ENV = MONDEGO_DATABASE=$(FINAL_RESULTS)/6_final.odb \
                 MONDEGO_SRAM_LIB=$(SRAM_LIB) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd

check-sram-order: $(FINAL_DONE) $(HANDOFF)/spef/mondego_dec_ss.spef $(HANDOFF)/spef/mondego_dec_ff.spef
	@mkdir -p $(CHECKS)
	status=0; for corner in ss ff; do \
	    MONDEGO_CORNER=$$corner MONDEGO_SPEF=$(HANDOFF)/spef/mondego_dec_$$corner.spef $(SRAM_ORDER_ENV) $(OPENROAD) $(FLOW)/sram_order.tcl > $(CHECKS)/sram_order_$$corner.log 2>&1 || status=1; \
	    sed -n '/^SRAM clock order at/,$$p' $(CHECKS)/sram_order_$$corner.log; \
	    grep -q "^SRAM clock order: pass" $(CHECKS)/sram_order_$$corner.log || status=1; \
	done; \
	exit $$status

check-sram-order-bad: $(FINAL_DONE) $(HANDOFF)/spef/mondego_dec_ss.spef
	@mkdir -p $(CHECKS)
	! MONDEGO_CORNER=ss MONDEGO_SPEF=$(HANDOFF)/spef/mondego_dec_ss.spef MONDEGO_SRAM_ORDER_BAD=1 $(SRAM_ORDER_ENV) $(OPENROAD) $(FLOW)/sram_order.tcl > $(CHECKS)/sram_order_bad.log 2>&1
	grep -E "^(Bad input|FAIL)" $(CHECKS)/sram_order_bad.log
	grep -q "^FAIL: .* input margin" $(CHECKS)/sram_order_bad.log

# Setup and hold of the port paths by port group in each mode at ss, tt and
# ff, one mode and corner a session, for the run records. A report, not a
# check: it fails only when it cannot run or read a slack.
port-paths: $(FINAL_DONE) $(foreach corner,ss tt ff,$(HANDOFF)/spef/mondego_dec_$(corner).spef)
	@mkdir -p $(CHECKS)
	status=0; for mode in wide narrow shift; do for corner in ss tt ff; do \
	    MONDEGO_MODE=$$mode MONDEGO_CORNER=$$corner MONDEGO_SPEF=$(HANDOFF)/spef/mondego_dec_$$corner.spef $(SRAM_ORDER_ENV) \
	        $(OPENROAD) $(FLOW)/port_paths.tcl > $(CHECKS)/ports_$${mode}_$$corner.log 2>&1 || status=1; \
	    sed -n '/^Port paths,/,/^Worst path/p' $(CHECKS)/ports_$${mode}_$$corner.log | grep -v "^Worst path"; \
	    grep -q "^Port paths: reported" $(CHECKS)/ports_$${mode}_$$corner.log || { echo "FAIL: no port report, $$mode $$corner"; status=1; }; \
	done; done; \
	exit $$status

# SDF of the final database at ss and at ff, one corner a session, each with
# its own extraction
SDF_DIR := $(BUILD)/sdf
SDF_ENV  = MONDEGO_DATABASE=$(FINAL_RESULTS)/6_final.odb MONDEGO_SRAM_LIB=$(SRAM_LIB) MONDEGO_OUT=$(SDF_DIR)

$(SDF_DIR)/mondego_dec_%.sdf: $(FINAL_DONE) $(FLOW)/sdf.tcl $(MODE_SDC) $(FLOW_SDC)
	@mkdir -p $(@D)
	MONDEGO_CORNER=$* $(SDF_ENV) $(OPENROAD) $(FLOW)/sdf.tcl > $(SDF_DIR)/sdf_$*.log 2>&1 || { tail -n 3 $(SDF_DIR)/sdf_$*.log; exit 1; }
	tail -n 1 $(SDF_DIR)/sdf_$*.log

sdf: $(SDF_DIR)/mondego_dec_ss.sdf $(SDF_DIR)/mondego_dec_ff.sdf

# Four wide-narrow-wide switches on the final netlist with each corner's SDF.
# The kit's cell models carry their specify blocks unless FUNCTIONAL is
# defined. The bad variant delays the rate mux enables into their NAND gates
# by 9 ns, so that an enable edge cuts a clock phase, and must fail.
SWITCH      := build/switch
SWITCH_SEED ?= 1
SWITCH_PROBES = --probe 'SINK_0=lanes[0].u_lane/product_ii_high[0]$$_DFF_P_/CLK' \
                --probe 'SINK_1=lanes[1].u_lane/product_ii_high[0]$$_DFF_P_/CLK' \
                --probe 'SINK_2=lanes[2].u_lane/product_ii_high[0]$$_DFF_P_/CLK' \
                --probe 'SINK_3=u_lms/mod_tune[0]$$_SDFFCE_PP0N_/CLK' \
                --probe 'SINK_4=u_capture/word[0]$$_SDFF_PP0_/CLK' \
                --probe 'MUX=u_rate_mux/u_combine/Y' --probe 'ROOT=u_test_mux/u_combine/Y' \
                --probe 'MODE=u_fir_control/narrow$$_DFF_P_/Q'
SWITCH_BAD    = --extra-delay 'u_rate_mux/u_gate_a/B=9.0' --extra-delay 'u_rate_mux/u_gate_b/B=9.0'

switch_netlist = taskset -c $(CPU_SET) python3 scripts/sdf_netlist.py --netlist $(FINAL_RESULTS)/6_final.v --sdf $(1) \
                     --models $(KIT_CELLS)/sky130_fd_sc_hd.v $(CHECKS)/sram_model.v --model-timed $(SRAM) \
                     --out $(@D) $(SWITCH_PROBES) $(2) | tee $(@D)/netlist.log

$(SWITCH)/ss/annotate.vh $(SWITCH)/ff/annotate.vh: $(SWITCH)/%/annotate.vh: $(SDF_DIR)/mondego_dec_%.sdf scripts/sdf_netlist.py $(CHECKS)/sram_model.v Makefile
	@rm -rf $(@D); mkdir -p $(@D)
	$(call switch_netlist,$<)

$(SWITCH)/bad/annotate.vh: $(SDF_DIR)/mondego_dec_ss.sdf scripts/sdf_netlist.py $(CHECKS)/sram_model.v Makefile
	@rm -rf $(@D); mkdir -p $(@D)
	$(call switch_netlist,$<,$(SWITCH_BAD))

$(SWITCH)/%/switch.vvp: $(SWITCH)/%/annotate.vh tests/rate_switch/rate_switch_tb.v
	taskset -c $(CPU_SET) iverilog -g2012 -gspecify -I $(@D) -o $@ -s rate_switch_tb tests/rate_switch/rate_switch_tb.v \
	    $(@D)/*.v $(CHECKS)/sram_model.v $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v > $(@D)/compile.log 2>&1 \
	    || { grep -iv "warning" $(@D)/compile.log | head; exit 1; }

# The SDF messages go to the log only, sorted by the script. A run takes about
# six minutes a corner on one core.
switch_run = timeout 3600 taskset -c $(CPU_SET) vvp -n $(SWITCH)/$(1)/switch.vvp +seed=$(SWITCH_SEED) > $(SWITCH)/$(1)/switch.log 2>&1; \
             grep -v "SDF \(WARNING\|ERROR\)" $(SWITCH)/$(1)/switch.log | grep -v "finish called"; \
             python3 scripts/sdf_warnings.py $(SWITCH)/$(1)/switch.log

switch-sdf: $(SWITCH)/ss/switch.vvp $(SWITCH)/ff/switch.vvp
	status=0; for corner in ss ff; do \
	    echo "== $$corner"; \
	    { $(call switch_run,$$corner); } || status=1; \
	    grep -q "^RATE SWITCH PASS" $(SWITCH)/$$corner/switch.log || status=1; \
	done; \
	exit $$status

switch-sdf-bad: $(SWITCH)/bad/switch.vvp
	{ $(call switch_run,bad); } || true
	! grep -q "^RATE SWITCH PASS" $(SWITCH)/bad/switch.log
	grep -q "^FAIL.*phase under 6.0 ns" $(SWITCH)/bad/switch.log

# Full sign-off: every stage to GDS, the command, and the project's own checks.
# Every check runs, and the target fails if any of them does.
OWN_CHECKS = check-floorplan check-scan check-reset-x check-clock check-sram-order check-gates switch-sdf views

signoff: $(FINAL_DONE)
	status=0; \
	signoff run signoff/mondego_dec.toml -D variant=$(VARIANT) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views for chip integration, from the final database: GDS, abstract LEF,
# netlists, parasitics and Liberty models at each corner, and the mode SDCs.
# The target checks what it wrote and fails on a missing or empty file.
VIEW_CORNERS := ss tt ff
MODES    := wide narrow shift
KIT_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_KIT  := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

cell_lib_ss := $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
cell_lib_tt := $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib
cell_lib_ff := $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The platform has one rules file, for nominal wires. The kit's rules give the
# slow corner maximum RC and the fast corner minimum, as sign-off does.
rules_ss := $(RCX_KIT).max.calibre
rules_tt := $(RCX_KIT).nom.calibre
rules_ff := $(RCX_KIT).min.calibre

HANDOFF_GDS      := $(HANDOFF)/gds/mondego_dec.gds
HANDOFF_LEF      := $(HANDOFF)/lef/mondego_dec.lef
HANDOFF_NETLISTS := $(HANDOFF)/verilog/mondego_dec.v $(HANDOFF)/verilog/mondego_dec_physical.v
HANDOFF_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/spef/mondego_dec_$(corner).spef)
HANDOFF_LIBS     := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/lib/mondego_dec_$(mode)_$(corner).lib))
HANDOFF_SDCS     := $(foreach mode,$(MODES),$(HANDOFF)/sdc/mondego_dec_$(mode).sdc)
HANDOFF_FILES    := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

FINAL_DATABASE := $(FINAL_RESULTS)/6_final.odb
VIEW_LOGS      := $(HANDOFF)/logs
TIMED           = /usr/bin/time -a -o $(VIEW_LOGS)/times.log -f "%e s  $(@F)"
STA             = taskset -c $(CPU_SET) sta -no_init -no_splash -threads $(NUM_CORES) -exit

$(HANDOFF_GDS): $(FINAL_DONE)
	@mkdir -p $(@D) $(VIEW_LOGS)
	$(TIMED) cp $(FINAL_RESULTS)/6_final.gds $@
	test -s $@

$(HANDOFF_LEF): $(FINAL_DONE) $(FLOW)/abstract.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	MONDEGO_DATABASE=$(FINAL_DATABASE) MONDEGO_LEF=$@ \
	    $(TIMED) $(OPENROAD) $(FLOW)/abstract.tcl > $(VIEW_LOGS)/abstract.log 2>&1
	test -s $@

$(HANDOFF_NETLISTS) &: $(FINAL_DONE) $(FLOW)/netlist.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	MONDEGO_DATABASE=$(FINAL_DATABASE) MONDEGO_NETLIST=$(word 1,$(HANDOFF_NETLISTS)) MONDEGO_PHYSICAL_NETLIST=$(word 2,$(HANDOFF_NETLISTS)) \
	    $(TIMED) $(OPENROAD) $(FLOW)/netlist.tcl > $(VIEW_LOGS)/netlist.log 2>&1
	test -s $(word 1,$(HANDOFF_NETLISTS)) && test -s $(word 2,$(HANDOFF_NETLISTS))

$(HANDOFF)/spef/mondego_dec_%.spef: $(FINAL_DONE) $(FLOW)/extract.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	MONDEGO_DATABASE=$(FINAL_DATABASE) MONDEGO_RULES=$(rules_$*) MONDEGO_SPEF=$@ \
	    $(TIMED) $(OPENROAD) $(FLOW)/extract.tcl > $(VIEW_LOGS)/extract_$*.log 2>&1
	test -s $@

# A model's stem is MODE_CORNER, and it reads its corner's parasitics
.SECONDEXPANSION:
$(HANDOFF)/lib/mondego_dec_%.lib: $$(HANDOFF)/spef/mondego_dec_$$(lastword $$(subst _, ,$$*)).spef \
                                  constraints/models/mondego_dec_model_$$(firstword $$(subst _, ,$$*)).sdc $(FLOW)/timing_model.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	MONDEGO_DATABASE=$(FINAL_DATABASE) MONDEGO_MODE=$(firstword $(subst _, ,$*)) MONDEGO_CORNER=$(lastword $(subst _, ,$*)) \
	MONDEGO_CELL_LIB=$(cell_lib_$(lastword $(subst _, ,$*))) MONDEGO_SRAM_LIB=$(SRAM_LIB) MONDEGO_SPEF=$< MONDEGO_LIBERTY=$@ \
	    $(TIMED) $(OPENROAD) $(FLOW)/timing_model.tcl > $(VIEW_LOGS)/timing_model_$*.log 2>&1
	test -s $@

$(HANDOFF)/sdc/mondego_dec_%.sdc: $(HANDOFF)/spef/mondego_dec_tt.spef $(MODE_SDC) $(FLOW_SDC) $(FLOW)/mode_constraints.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	MONDEGO_DATABASE=$(FINAL_DATABASE) MONDEGO_MODE=$* MONDEGO_CELL_LIB=$(cell_lib_tt) MONDEGO_SRAM_LIB=$(SRAM_LIB) MONDEGO_SPEF=$< MONDEGO_SDC=$@ \
	    $(TIMED) $(OPENROAD) $(FLOW)/mode_constraints.tcl > $(VIEW_LOGS)/mode_constraints_$*.log 2>&1
	test -s $@

VIEWS_CHECK_ENV = VIEWS_DATABASE=$(FINAL_DATABASE) VIEWS_FILES="$(HANDOFF_FILES)" VIEWS_SPEFS="$(HANDOFF_SPEFS)" \
                  VIEWS_CELL_LIB=$(cell_lib_tt) VIEWS_SRAM_LIB=$(SRAM_LIB) VIEWS_NETLIST=$(word 1,$(HANDOFF_NETLISTS)) \
                  VIEWS_PHYSICAL_NETLIST=$(word 2,$(HANDOFF_NETLISTS)) VIEWS_SDCS="$(HANDOFF_SDCS)"

views: $(HANDOFF_FILES)
	@status=0; \
	$(VIEWS_CHECK_ENV) VIEWS_LEF=$(HANDOFF_LEF) $(OPENROAD) scripts/check_views.tcl > $(VIEW_LOGS)/check_views.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|Views check)" $(VIEW_LOGS)/check_views.log || status=1; \
	$(VIEWS_CHECK_ENV) VIEWS_MODELS="$(HANDOFF_LIBS)" $(STA) scripts/check_timing_views.tcl > $(VIEW_LOGS)/check_timing_views.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|Timing views check)" $(VIEW_LOGS)/check_timing_views.log || status=1; \
	grep -q "^Views check: pass" $(VIEW_LOGS)/check_views.log || status=1; \
	grep -q "^Timing views check: pass" $(VIEW_LOGS)/check_timing_views.log || status=1; \
	cat $(VIEW_LOGS)/times.log; \
	exit $$status

# Figures of the integration notes: the logical netlist's SPEF annotation
# and the spread of the baseband outputs, at ff in wide mode
view-figures: $(HANDOFF_FILES)
	VIEWS_CELL_LIB=$(cell_lib_ff) VIEWS_SRAM_LIB=$(SRAM_LIB) VIEWS_NETLIST=$(word 1,$(HANDOFF_NETLISTS)) \
	VIEWS_PHYSICAL_NETLIST=$(word 2,$(HANDOFF_NETLISTS)) VIEWS_SPEF=$(HANDOFF)/spef/mondego_dec_ff.spef \
	VIEWS_SDC=constraints/mondego_dec_wide.sdc $(STA) scripts/view_figures.tcl > $(VIEW_LOGS)/view_figures.log 2>&1
	grep -E "^(Logical|Baseband|Found|FAIL)" $(VIEW_LOGS)/view_figures.log
	grep -h "^Forwarded clock" $(VIEW_LOGS)/timing_model_*.log

# The stock abstract obstructs the notch, and a model written from the mode
# SDC has no arc to the clock that its generated clocks come from. Both checks
# must fail on them.
VIEWS_BAD := $(HANDOFF)/bad

views-bad: $(HANDOFF_FILES)
	@mkdir -p $(VIEWS_BAD)
	echo "read_db $(FINAL_DATABASE); write_abstract_lef -bloat_occupied_layers $(VIEWS_BAD)/mondego_dec.lef" > $(VIEWS_BAD)/abstract.tcl
	$(OPENROAD) $(VIEWS_BAD)/abstract.tcl > $(VIEWS_BAD)/abstract.log 2>&1
	MONDEGO_DATABASE=$(FINAL_DATABASE) MONDEGO_MODE=wide MONDEGO_CORNER=tt MONDEGO_CELL_LIB=$(cell_lib_tt) MONDEGO_SRAM_LIB=$(SRAM_LIB) \
	MONDEGO_SPEF=$(HANDOFF)/spef/mondego_dec_tt.spef MONDEGO_LIBERTY=$(VIEWS_BAD)/mondego_dec_wide_tt.lib MONDEGO_MODEL_SDC=constraints/mondego_dec_wide.sdc \
	    $(OPENROAD) $(FLOW)/timing_model.tcl > $(VIEWS_BAD)/timing_model.log 2>&1
	! $(VIEWS_CHECK_ENV) VIEWS_LEF=$(VIEWS_BAD)/mondego_dec.lef $(OPENROAD) scripts/check_views.tcl > $(VIEWS_BAD)/check_views.log 2>&1
	grep -E "^FAIL" $(VIEWS_BAD)/check_views.log
	grep -q "^FAIL  met4 obstruction covers the L" $(VIEWS_BAD)/check_views.log
	! $(VIEWS_CHECK_ENV) VIEWS_MODELS="$(VIEWS_BAD)/mondego_dec_wide_tt.lib" $(STA) scripts/check_timing_views.tcl > $(VIEWS_BAD)/check_timing_views.log 2>&1
	grep -E "^FAIL" $(VIEWS_BAD)/check_timing_views.log
	grep -q "^FAIL  mondego_dec_wide_tt: arcs related to" $(VIEWS_BAD)/check_timing_views.log

# Test vectors from the reference model
cases:
	$(MAKE) -C model cases check

clean-flow:
	rm -rf $(BUILD)
