# The project's chain and pin check traces the chains and writes chains.txt and pins.txt beside
# DATABASE. Its procs then serve to list every chain's flops in shift order.
source [file join [file dirname [info script]] chains.tcl]

set flop_file [open $out_dir/chain_flops.txt w]
puts $flop_file "chain position flop cell"
for {set chain 0} {$chain < 8} {incr chain} {
  set net [core_net "strobe_sample\[$chain\]"]
  set position 0
  while {$position <= $scan_flops} {
    set next ""
    foreach iterm [loads $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    incr position
    puts $flop_file "$chain $position [plain [$next getName]] [[$next getMaster] getName]"
    set net [[$next findITerm Q] getNet]
  }
}
close $flop_file

# pad cell of each bond pad, whose instance is named after it, and the direction of its pin, which
# pins.txt gives as "clock" on clock ports
set pad_file [open $out_dir/pads.txt w]
puts $pad_file "bond_pad pad direction x_um y_um"
foreach bond $bond_pads {
  set pad [regsub {^IO_BOND_} [$bond getName] ""]
  if {[$block findInst $pad] eq "NULL"} {
    fail "bond pad [$bond getName] names no pad cell"
    continue
  }
  set net [[$bond findITerm pad] getNet]
  set direction [string tolower [expr {[$net getSigType] in {POWER GROUND} ? [$net getSigType] : \
    [[lindex [$net getBTerms] 0] getIoType]}]]
  lassign [centre [$bond getBBox]] x y
  puts $pad_file [format "%s %s %s %.1f %.1f" [$bond getName] $pad $direction $x $y]
}
close $pad_file

if {$failures} {
  exit 1
}
puts "chain flops: $out_dir/chain_flops.txt, pads: $out_dir/pads.txt"
