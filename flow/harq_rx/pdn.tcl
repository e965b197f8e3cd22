# Power grid of harq_rx

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, mesh on M8 and M9 only, block pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary

# Rails reach M9 by via stacks under the straps
# A stack as wide as the strap takes 30% of the M3 to M7 tracks at this pitch, and global routing overflowed three
# times as often as with stacks of four cuts, so the stacks are held to four cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns

# M8 straps run only over the macros, since over the rows they would cut off the rails of the other supply
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2 - $strap_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_columns
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen
