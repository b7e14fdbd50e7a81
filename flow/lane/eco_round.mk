# Lane second ECO round settings

include $(dir $(DESIGN_CONFIG))eco.mk

# Setup margin of the second round
# The second round times every net on its extracted wires but the ones that
# it adds itself, so it aims 5 ps above 0, against the first round's 15.
export LTM_ECO_ROUND_SETUP_MARGIN = 5
