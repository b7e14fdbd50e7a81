# Lane sources

LANE_RTL = $(LTM_ROOT)/rtl/ltm_pkg.sv \
           $(sort $(wildcard $(LTM_ROOT)/rtl/lane_*.sv)) \
           $(LTM_ROOT)/rtl/ltm_lane.sv \
           $(sort $(wildcard $(LTM_ROOT)/rtl/ltm_sram_*.sv)) \
           $(LTM_ROOT)/rtl/ltm_clock_gate.sv \
           $(LTM_ROOT)/rtl/ltm_sync.sv
