# ECO edits placed and routed by laypnr's own steps

# Open the edit session before the first edit
proc eco_open_edits {} {
  follow_edits
}

# Place the new and changed cells, route the changed nets and close the session
proc eco_place_edits {extraction_rules} {
  set result [follow_edits -detailed -extract_args "-ext_model_file $extraction_rules"]
  puts "eco: placed and routed the edits: $result"
  global_route -end_incremental
}
