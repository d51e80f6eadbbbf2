# Some scan ports reach a flop with no buffer between, since chains are stitched by location
# after global placement. Each gets one.
set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_R
set added 0
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set net [get_nets [[[$block findBTerm [get_name $port]] getNet] getName]]
  if {[get_property $port direction] eq "input"} {
    set neighbours [get_pins -quiet -of_objects $net -filter "direction == input"]
  } else {
    set neighbours [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $neighbours] == 1} {
    set cell [get_cells -of_objects [lindex $neighbours 0]]
    if {[string match BUF* [get_property $cell ref_name]]} {
      continue
    }
  }
  set name [string map {[ _ ] {}} [get_name $port]]
  insert_buffer -buffer_cell $port_buffer -net [get_name $net] -buffer_name repair_${name}_buffer \
    -net_name repair_${name}
  incr added
}
puts "Scan port buffers added: $added"
