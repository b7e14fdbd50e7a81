# Lane setup trim settings

include $(dir $(DESIGN_CONFIG))route.mk

# Setup margin at slow
# On lane-eco-6 the final report and sign-off both read -11.1 ps at SS on
# the extracted wires, so the trim aims 2 ps above 0.
export LTM_TRIM_SETUP_MARGIN = 2
export LTM_TRIM_SWAPS = 12

# Hold margin at fast
# Sign-off read the lane's worst hold at FF 4.3 ps above 0 on lane-eco-6.
export LTM_TRIM_HOLD_MARGIN = 5
