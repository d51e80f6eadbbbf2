# PORT REGISTERS
# Finds the registers behind the ports that TRE_PORT_REGISTERS names (a regular expression) and
# leaves them in the dict port_registers (instance name to instance), with is_register defined.
# The caller has the design and its constraints loaded.
set block [ord::get_db_block]
set port_register_pattern $::env(TRE_PORT_REGISTERS)
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# The port registers are the timing endpoints of the inputs and the startpoints of the outputs
# that the pattern names, through whatever logic stands between.
set input_ports {}
set output_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp $port_register_pattern $name] || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_ports [get_ports $name]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend output_ports [get_ports $name]
  }
}
set port_cells {}
if {[llength $input_ports]} {
  lappend port_cells {*}[get_fanout -from $input_ports -endpoints_only -only_cells -flat]
}
if {[llength $output_ports]} {
  lappend port_cells {*}[get_fanin -to $output_ports -startpoints_only -only_cells -flat]
}
set port_registers {}
foreach cell $port_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [is_register $inst]} {
    dict set port_registers [$inst getName] $inst
  }
}
if {![dict size $port_registers]} {
  utl::error FLW 966 "no port registers behind the ports that $port_register_pattern names"
}
