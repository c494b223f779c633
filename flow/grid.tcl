source flow/common.tcl
load_stage 4_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the M8/M9 mesh, whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) \
  -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) \
  -pitch $::env(PDN_M9_PITCH) -offset $::env(PDN_M9_OFFSET)

# M8 runs along the rails, so every rail is stacked straight up to M9, two cuts wide to
# block few vertical tracks, and cuts at 0.114 um keep V6 and V8 clear of the deck's
# spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns $::env(PDN_STACK_COLUMNS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks take their supply from the M9 straps through stacks onto their M4 pins
define_pdn_grid -name banks -macro -cells $::env(MACRO_MASTER) -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
# the stacks stay narrow, because M5 to M8 pads as wide as the strap break the deck's
# maximum M7 width of 0.64 um
add_pdn_connect -grid banks -layers {M4 M9} -cut_pitch 0.114 -max_columns $::env(PDN_BANK_STACK_COLUMNS)

pdngen

# every bank must lie under straps of both nets, or its stacks have nothing to land on
foreach inst [bank_macros] {
  lassign [inst_box $inst] x0 y0 x1 y1
  foreach name {VDD VSS} {
    set straps 0
    foreach swire [[[block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
            [to_um [$box xMin]] >= $x0 && [to_um [$box xMax]] <= $x1} {
          incr straps
        }
      }
    }
    if {$straps == 0} {
      error "no $name strap over [$inst getName]"
    }
    puts "[$inst getName]: $straps $name straps"
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_grid
