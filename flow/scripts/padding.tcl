# =============================================================================
# padding.tcl
# Placement padding of the level's many-pin cells, for every legalization
# =============================================================================

# A level that names place_padding_masters (patterns of master names) and
# place_padding_sites keeps that many empty sites on each side of those
# cells in every detailed_placement after this. The padding lives in the
# session, not in the database, so each stage that legalizes sources this
# file after its settings. In the partition the router left 779 violations,
# 711 of them in a strip at x 19 to 26 um of the west band (part-drt-11),
# where the crossbar's AO22, AO221 and OR4 cells, which have five to seven
# pins, stand abutted; 61% were on M2, where abutting pins leave the least
# room for end-of-line spacing.
if {[info exists place_padding_masters]} {
  set padded {}
  foreach pattern $place_padding_masters {
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[string match $pattern [$master getName]]} {
          lappend padded [$master getName]
        }
      }
    }
  }
  if {[llength $padded] == 0} {
    puts "Error: place_padding_masters matches no master"
    exit 1
  }
  set_placement_padding -masters $padded -left $place_padding_sites -right $place_padding_sites
  puts "padding: $place_padding_sites sites each side of [llength $padded] masters"
}
