# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name, with its
# enable on scan_en. Scan inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQNx([123])_} $name {SDFHx\1_} twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    error "no scan flop $twin for [$inst getName]"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "SCAN swapped $swapped flops, $left plain flops left"
if {$left > 0} {
  error "$left flops have no scan twin"
}
