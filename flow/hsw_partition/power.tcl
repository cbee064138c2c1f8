# Partition power grid

# Supply nets of every instance
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, which are also the partition's supply pins.
# M4 carries no straps over the logic. A horizontal M4 strap lies over an M2
# rail of its own net, and the router's vias can then reach that rail neither
# from M5 nor from the strap, which leaves the rail unconnected.
# The record macros draw most of the power through their M4 supply pins, so
# the strap pitch is set by them. At 5.4 um a macro could be crossed by one
# pair near one side, which left 1.05% of static drop at its other side. A
# pitch of 4.32 um and an offset of 0.72 um put a pair within 3.3 um of every
# point of every macro's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.72
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Record macros, whose M4 supply pins the M5 straps cross
define_pdn_grid -name record_macros -voltage_domains CORE -macro -cells fakeram_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid record_macros -layers {M4 M5}

pdngen
