# Lane setup trim settings

include $(dir $(DESIGN_CONFIG))route.mk

# Setup margin at slow
# On lane-eco-6 the final report and sign-off both read -11.1 ps at SS on
# the extracted wires, so the trim reads the slack that sign-off reads and
# keeps only a small cushion above 0. On lane-plan-7 several paths lay
# within a fraction of a picosecond of the worst from +1.4 ps up, so that
# after 20 swaps no single swap raised the worst slack past +1.8 ps; a
# margin of 2 ps could not be reached by this stage, 1.5 ps can.
export LTM_TRIM_SETUP_MARGIN = 1.5

# Swaps at most
# On lane-plan-7 the trim started from -13.4 ps and its 12th swap reached
# 0.0 ps, the last ones 0.6 to 1.0 ps each, as several paths lay near the
# worst. The stage then stopped short of the margin.
export LTM_TRIM_SWAPS = 24

# Hold margin at fast
# Sign-off read the lane's worst hold at FF 4.3 ps above 0 on lane-eco-6.
export LTM_TRIM_HOLD_MARGIN = 5
