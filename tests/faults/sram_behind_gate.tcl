source flow/sram_clocks.tcl

read_db $::env(BUILD)/cts.odb
set block [ord::get_db_block]

# the untouched tree
if {[catch {check_sram_clocks $block} message]} {
  error "sram behind gate: the check fails on the untouched database: $message"
}

# leaf net behind the weight-scale holding gate
set sram [$block findInst u_wsc_ram0.u_mem]
set gate [$block findInst u_weights.u_scale_hold.u_data_gate.u_icg]
if {$sram eq "NULL" || $gate eq "NULL"} {
  error "sram behind gate: u_wsc_ram0.u_mem or the weight-scale holding gate is missing"
}
set leaf [[$gate findITerm GCLK] getNet]
set descending 1
while {$descending} {
  set descending 0
  foreach iterm [$leaf getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
      set leaf [[[$iterm getInst] getFirstOutput] getNet]
      set descending 1
      break
    }
  }
}

# the SRAM clock moved onto it
set pin [$sram findITerm clk]
set free_net [[$pin getNet] getName]
$pin disconnect
$pin connect $leaf
puts "sram behind gate: [$sram getName] moved from $free_net to [$leaf getName] behind [$gate getName]"

if {![catch {check_sram_clocks $block} message]} {
  error "sram behind gate: the check passed with [$sram getName] behind [$gate getName]"
}
if {![string match "*[$sram getName] behind [$gate getName] *" $message]} {
  error "sram behind gate: the check stopped for another reason: $message"
}
puts "sram behind gate: the check stopped as expected: $message"
