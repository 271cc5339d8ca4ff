# Top level power grid

# Connect the supplies
# The lanes take VDD_LANE on their VDD pins; every other cell and macro of the top is on VDD. VSS is common.
# The first rule that matches a pin decides its net, so the lanes' rules come first.
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "are_lane"} {
    lappend lanes $inst
    set name_pattern ^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]$
    add_global_connection -net VDD_LANE -inst_pattern $name_pattern -pin_pattern {^VDD$} -power
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_LANE
set supply_nets {VDD VDD_LANE VSS}

# Mesh settings
# Bumps stand 50 um apart on M8 and M9. The mesh interleaves VDD, VSS and VDD_LANE straps of 2.0 um, one of each every
# 9 um, over the whole die, so each 16 um bump pad lies on a strap of its net in both directions and the four lanes'
# rail is one net in metal. M7 straps of 0.544 um carry each supply down to M6.
# 2.0 um is the widest strap that the technology allows on M8, and 1.0 um the spacing it then needs, so 9 um is the
# densest pitch. At 12 um the first sign-off run (are_top_first_signoff) read 4.48% on VDD_LANE and 2.96% on VSS at
# u_lane3; a grid-only run with the lanes at their 61.72 mW (ad hoc) read 3.99% and 2.76% at 12 um, and 2.09% and
# 2.05% at 9 um with the bump assignment of the bump script.
set mesh_width 2.0
set mesh_pitch 9.0
set mesh_spacing [expr {$mesh_pitch / 3 - $mesh_width}]
set m7_width 0.544
set m7_pitch 5.4

# Cell rows and straps of the top
# M1 and M2 follow the rows; M5 and M6 straps as in the platform's grid, then M7 to the mesh.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 \
  -nets {VDD VSS VDD_LANE}
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0 \
  -nets {VDD VSS VDD_LANE}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and pdngen's arrays stand 34 nm apart, and the default V8 arrays break the
# wire rules, so both connections take a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes on VDD_LANE
# Over a lane, M7 straps of VDD_LANE and VSS reach its M6 supply pins and rise to the mesh. The side halos fill the
# channels between the lanes of the south arm, which hold no rows, so no scrap of the top's M7 is left there; the halo
# above and below stays inside the top's row halo.
set west_arm_east [tcl::mathfunc::min {*}[lmap inst $lanes {[$inst getBBox] xMax}]]
set west_lanes {}
set south_lanes {}
foreach inst $lanes {
  if {[[$inst getBBox] xMin] > $west_arm_east} {
    lappend south_lanes [$inst getName]
  } else {
    lappend west_lanes [$inst getName]
  }
}
define_pdn_grid -name lanes -voltage_domains CORE -macro -instances $west_lanes -grid_over_boundary \
  -halo {2.16 0.54 2.16 0.54}
add_pdn_stripe -grid lanes -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch \
  -offset 1.0 -nets {VDD_LANE VSS}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid lanes -layers {M7 M8}

# Denser M7 over the south arm
# PSM draws a lane's current at the middle and the ends of its M6 supply pins, and most of the drop lies on M8, M9
# and M7 on the way there; each via layer takes less than 0.15%. The top routes almost nothing on M7 over u_lane2
# and u_lane3, so their straps stand at half the pitch. On the grid alone VSS went from 1.97% to 1.55% and VDD_LANE
# from 1.84% to 1.79% (VDD 1.30%), and both rails now peak over u_lane0 and u_lane1, which keep their pitch.
set south_m7_pitch 2.7
define_pdn_grid -name south_lanes -voltage_domains CORE -macro -instances $south_lanes -grid_over_boundary \
  -halo {2.16 0.54 2.16 0.54}
add_pdn_stripe -grid south_lanes -layer M7 -width $m7_width -spacing [expr {$south_m7_pitch / 2 - $m7_width}] \
  -pitch $south_m7_pitch -offset 1.0 -nets {VDD_LANE VSS}
add_pdn_connect -grid south_lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid south_lanes -layers {M7 M8}

# History macros from the M5 straps
# Their supply pins are M4 stripes across the full width.
define_pdn_grid -name history -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid history -layers {M4 M5}

# Scale macro from the M5 straps
# It stands upright like the history macros, so its M4 supply stripes cross the M5 straps.
define_pdn_grid -name scale -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid scale -layers {M4 M5}
