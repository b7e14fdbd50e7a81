# Top sources
# The lane is a hardened block that synthesis takes from its timing view, so
# its own sources stay out.

TOP_RTL = $(LTM_ROOT)/rtl/ltm_pkg.sv \
          $(sort $(filter-out $(LTM_ROOT)/rtl/ltm_pkg.sv $(LTM_ROOT)/rtl/ltm_lane.sv,$(wildcard $(LTM_ROOT)/rtl/ltm_*.sv)))
