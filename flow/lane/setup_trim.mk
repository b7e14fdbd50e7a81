# Lane setup trim settings

include $(dir $(DESIGN_CONFIG))route.mk

# Setup margin at slow
# On lane-eco-6 the final report and sign-off both read -11.1 ps at SS on
# the extracted wires, so the trim aims 2 ps above 0.
export LTM_TRIM_SETUP_MARGIN = 2

# Swaps at most
# On lane-plan-7 the trim started from -13.4 ps and its 12th swap reached
# 0.0 ps, the last ones 0.6 to 1.0 ps each, as several paths lay near the
# worst. The stage then stopped short of the margin.
export LTM_TRIM_SWAPS = 24

# Hold margin at fast
# Sign-off read the lane's worst hold at FF 4.3 ps above 0 on lane-eco-6.
export LTM_TRIM_HOLD_MARGIN = 5
