# Lane power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
# The M6 straps are the lane's supply pins, which the top's M7 straps cross.
# The M5 straps stand 2.7 um apart, half the platform's pitch, because most of
# the drop is in the M1 and M2 rails between two M5 straps.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Join the macros
# The M5 straps pass over every macro and drop onto its M4 supply rails.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}
