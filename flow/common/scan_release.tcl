# The scan_en tree, kept whole through timing-driven global placement, is
# handed to repair from here on, so that its paths can be buffered and sized.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    unset_dont_touch [get_cells [$inst getName]]
    incr released
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}
puts "scan enable tree: $released buffers released to repair"
