# Spare faults for the top's region supply check on a database with spares: the first always-on spare
# moved into the middle of the region's box, and the first spare of the region put on VDD
set moved ""
set unpowered ""
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {$moved eq "" && [regexp {^spare_[0-9]+_[0-9]+$} $name]} {
    set moved $inst
  } elseif {$unpowered eq "" && [regexp "^$region_instance\\.spare_\[0-9\]+_\[0-9\]+\$" $name]} {
    set unpowered $inst
  }
}
if {$moved eq "" || $unpowered eq ""} {
  error "the database holds no spare cells outside and inside the region"
}
set box [region_box]
$moved setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
set term [$unpowered findITerm VDD]
$unpowered setDoNotTouch false
$term disconnect
$term connect [[block] findNet VDD]
