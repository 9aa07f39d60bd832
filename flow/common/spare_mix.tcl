# spare island contents, kind and count
set ::spare_mix {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 1
  sg13g2_tielo 4
}
set ::spare_tie sg13g2_tielo
set ::spare_tie_fanout 8

# every register lies within this Manhattan distance (um) of a full island's centre
set ::spare_reach 150.0

# spare instances are named spare_ISLAND_KIND_INDEX
proc spare_island_of {name} {
  if {[regexp {^spare_([0-9]+)_} $name -> island]} {
    return $island
  }
  return ""
}
