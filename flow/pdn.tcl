# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed M5 straps, which the M8 straps cross. M8 runs with the
# rails, so the M9 straps carry the current across them, and the block is fed on
# M9. M5 is the only signal layer that carries supply straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_pitch 10.8
set strap_offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset

# Most of the drop arises along the thin M5 straps, so M8 straps cross them every
# 10.8 um. The via stacks from M5 leave M6 pads as tall as the M8 strap is wide,
# and the deck allows M6 at most 0.64 um across (M6.W.2), so the straps are 0.576 um.
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 0.8 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4

# Via arrays up the stack keep the cut spacing of the kit's deck, which pdngen's
# default arrays break on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. M5 straps over each
# macro take them up to the M8 straps. The halo is 0.1 um north and south: with
# more, the halos of stacked macros overlap, and the straps stop short of the bars
# at their facing edges, which are then left without vias.
set macro_halo {2.0 0.1 2.0 0.1}

# The register files and the stays macros draw ten to twenty times the core's
# power per area, so they get wider straps at half the pitch.
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_128x64} \
  -halo $macro_halo
add_pdn_stripe -grid small_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M8} -cut_pitch {0.078 0.078}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

# RAIL ENDS
# The SRAM clock buffers sit where the rows end in front of a macro's pin edge,
# and that end can lie almost a strap pitch past the last core strap. Where it
# lies more than a quarter pitch away, one more M5 pair goes just inside it. Such
# a pair runs the whole height of the core, so only pin edges get one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set pair_width 0.312
set extra_offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set facing_east [expr {[$inst getOrient] eq "MY"}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
    set row_x0 [expr {double([$row_box xMin]) / $dbu - $core_x0}]
    set row_x1 [expr {double([$row_box xMax]) / $dbu - $core_x0}]
    if {$facing_east && abs([$row_box xMin] - [$box xMax]) < 3 * $dbu} {
      set first [expr {ceil(($row_x0 - $strap_offset) / $strap_pitch) * $strap_pitch + $strap_offset}]
      if {$first - $row_x0 > $strap_pitch / 4} {
        lappend extra_offsets [format %.3f [expr {$row_x0 + 0.3}]]
      }
    } elseif {!$facing_east && abs([$box xMin] - [$row_box xMax]) < 3 * $dbu} {
      set last [expr {floor(($row_x1 - $pair_width - $strap_offset) / $strap_pitch) * $strap_pitch + $strap_offset}]
      if {$row_x1 - $last - $pair_width > $strap_pitch / 4} {
        lappend extra_offsets [format %.3f [expr {$row_x1 - 0.3 - $pair_width}]]
      }
    }
  }
}
set extra_offsets [lsort -unique -real $extra_offsets]
foreach offset $extra_offsets {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset -number_of_straps 1
}
puts "pdn: M5 pairs at row ends, offsets $extra_offsets"

pdngen
