# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the spine and channels
# The M7 straps run over the whole die and are the top's supply pins. The M5
# straps stand 2.7 um apart, as in the lane, to keep the rail drop down. The
# M7 pairs stand 5.4 um apart, since at 10.8 um the VSS drop inside a lane
# reached the 1.5% limit (top-route-8).
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default M6 to M7 via arrays stand too close for the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Join the lanes
# Each lane's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name lanes -macro -cells ltm_lane -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
