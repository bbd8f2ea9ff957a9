# The engine's LEF abstract keeps the shapes within the given depth of its
# edge as drawn and closes the rest of each layer.
proc write_edge_abstract {file depth} {
  write_abstract_lef -edge_detail $depth $file
}
