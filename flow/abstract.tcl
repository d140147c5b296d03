# Abstract of the final layout

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Add pins on the M8 straps. The grid places the supply pins on M9
# alone, and a top grid may drop onto either layer.
set m8 [[[ord::get_db] getTech] findLayer M8]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m8} {
        odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "abstract: $::env(ABSTRACT_LEF)"
