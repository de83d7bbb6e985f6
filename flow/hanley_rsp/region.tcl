# Peer region membership and supply, repeated at every stage that adds or replaces cells

proc region_box {} {
  set region [[[block] findGroup $::region_domain] getRegion]
  return [lindex [$region getBoundaries] 0]
}

proc inside_box {inst box} {
  set bbox [$inst getBBox]
  return [expr {[$inst isPlaced] && [$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] \
    && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
}

proc under_prefix {inst prefix} {
  set name [$inst getName]
  return [expr {[string match "${prefix}.*" $name] || [string match "${prefix}/*" $name]}]
}

# Partition whose pin a band flop drives or reads, directly or through one small gate such as the
# inverter on its output or the AND of its synchronous reset. Nets from ports, as the clock, and
# wide nets, as the reset, are passed over.
proc partition_of {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    if {[llength [$net getITerms]] > $::band_fanout_limit} continue
    set nets [list $net]
    foreach other [[$term getNet] getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} continue
      set pins {}
      foreach pin [$cell getITerms] {
        if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
          lappend pins [$pin getNet]
        }
      }
      if {[llength $pins] <= 3} {
        lappend nets {*}$pins
      }
    }
    foreach net $nets {
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq $::partition_cell} {
          return [$other getInst]
        }
      }
    }
  }
  return ""
}

# Band flops that serve one partition stand above it, the rest anywhere in the band
proc band_group {inst} {
  set partition [partition_of $inst]
  if {$partition eq ""} {
    return band
  }
  return "band_[$partition getName]"
}

# Cells that lost their group, as scan flops swapped in by name, join it again
proc rejoin_groups {} {
  set joined 0
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {[under_prefix $inst $::region_instance]} {
      set group_name $::region_domain
    } elseif {[under_prefix $inst $::band_instance]} {
      set group_name [band_group $inst]
    } elseif {[under_prefix $inst $::port_clamp_instance]} {
      set group_name clamps
    } else {
      continue
    }
    [[block] findGroup $group_name] addInst $inst
    incr joined
  }
  return $joined
}

# Supply net of the region, made once
proc region_supply_net {} {
  set net [[block] findNet $::region_supply]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $::region_supply]
    $net setSpecial
    $net setSigType POWER
  }
  return $net
}

# add_global_connection -region leaves the region's cells on the first rule's supply, so the VDD pin
# of every member of the domain, and of every tap and filler standing in its rows, is set to VDD_PEER
# here. Any other cell goes back to VDD, as one that legal placement moved out of the region.
proc region_supplied {inst box group} {
  if {[$inst getGroup] eq $group} {
    return 1
  }
  return [expr {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock] && [inside_box $inst $box]}]
}

proc connect_region_supply {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  set supply [region_supply_net]
  set always_on [[block] findNet VDD]
  set box [region_box]
  set group [[block] findGroup $::region_domain]
  set moved 0
  foreach inst [[block] getInsts] {
    set term [$inst findITerm VDD]
    if {$term eq "NULL"} continue
    set net [expr {[region_supplied $inst $box $group] ? $supply : $always_on}]
    if {[$term getNet] eq $net} continue
    # A port buffer is held against repair, which also holds its supply pin
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $term disconnect
    $term connect $net
    $inst setDoNotTouch $held
    incr moved
  }
  return $moved
}

# Cells of the domain and cells standing in its rows, by the net on their VDD pin
proc region_supply_counts {} {
  set box [region_box]
  set group [[block] findGroup $::region_domain]
  set counts [dict create]
  foreach inst [[block] getInsts] {
    set member [expr {[$inst getGroup] eq $group}]
    set inside [inside_box $inst $box]
    if {!$member && !$inside} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind tap
    } elseif {[$master isFiller] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      set kind fill
    } else {
      set kind cell
    }
    set term [$inst findITerm VDD]
    set net [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? "none" : [[$term getNet] getName]}]
    dict incr counts "${kind}_$net"
    if {$member && !$inside && [$inst isPlaced]} {
      dict incr counts "outside_region"
    }
    if {!$member && $inside && $kind eq "cell"} {
      dict incr counts "stranger_in_region"
    }
  }

  # Always-on cells anywhere on the region's supply
  set supply [[block] findNet $::region_supply]
  foreach inst [[block] getInsts] {
    set term [$inst findITerm VDD]
    if {$term eq "NULL" || [$term getNet] ne $supply || [region_supplied $inst $box $group]} continue
    dict incr counts "always_on_on_$::region_supply"
  }
  return $counts
}

proc write_region_counts {file} {
  set counts [region_supply_counts]
  set out [open $file w]
  foreach key [lsort [dict keys $counts]] {
    puts $out "$key [dict get $counts $key]"
  }
  close $out
  dict for {key value} $counts {
    if {[string match *_VDD $key] || [string match *_none $key] || $key in {outside_region stranger_in_region} \
      || [string match always_on_on_* $key]} {
      error "peer region supply: $key $value (see $file)"
    }
  }
}

# Buffers and ties that the flow adds join no group and would be legalized outside the region. Such a
# cell is taken into the region when every load it drives is a member, or when members alone drive
# it and it feeds only members and clamp inputs. The region's clock gate and the clamps stay always on.
proc always_on_by_name {inst} {
  foreach prefix [list $::port_clamp_instance $::core_clamp_instance $::region_gate_instance u_clamp_scan] {
    if {[under_prefix $inst $prefix] || [$inst getName] eq $prefix} {
      return 1
    }
  }
  return 0
}

proc clamp_input {term} {
  set inst [$term getInst]
  return [expr {[$term isInputSignal] && ([under_prefix $inst $::port_clamp_instance] \
    || [under_prefix $inst $::core_clamp_instance] || [$inst getName] eq "u_clamp_scan")}]
}

proc serves_region {inst group} {
  set loads 0
  set loads_inside 1
  set loads_inside_or_clamped 1
  set fed_from_inside 1
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$term isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![$other isInputSignal]} continue
        incr loads
        if {[[$other getInst] getGroup] ne $group} {
          set loads_inside 0
          if {![clamp_input $other]} {
            set loads_inside_or_clamped 0
          }
        }
      }
    } else {
      if {[llength [$net getBTerms]] > 0} {
        set fed_from_inside 0
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] getGroup] ne $group} {
          set fed_from_inside 0
        }
      }
    }
  }
  if {$loads == 0} {
    return 0
  }
  return [expr {$loads_inside || ($fed_from_inside && $loads_inside_or_clamped)}]
}

# Only buffers, inverters, ties and delay cells that the flow made can join: cells of the synthesized
# netlist keep the domain of their own hierarchy, and their names carry it or are plain numbers
proc flow_buffer {inst} {
  set name [$inst getName]
  if {[regexp {^_[0-9]+_$} $name] || [string first . $name] >= 0 || [string first {$} $name] >= 0} {
    return 0
  }
  return [regexp {^(BUF|INV|TIE|HB)} [[$inst getMaster] getName]]
}

proc claim_region_cells {} {
  set group [[block] findGroup $::region_domain]
  set claimed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      if {[always_on_by_name $inst] || ![flow_buffer $inst]} continue
      if {[serves_region $inst $group]} {
        $group addInst $inst
        incr claimed
        set changed 1
      }
    }
  }
  return $claimed
}

# Always-on cells that a step left inside the region's box move just outside it, to the nearer of its
# west and south edges, where legal placement can take them
proc evict_strangers {} {
  set box [region_box]
  set group [[block] findGroup $::region_domain]
  set margin [dbu 2.0]
  set moved 0
  foreach inst [[block] getInsts] {
    if {[$inst getGroup] eq $group || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    if {![$inst isPlaced] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    set to_west [expr {$x - [$box xMin]}]
    set to_south [expr {$y - [$box yMin]}]
    if {$to_west < $to_south} {
      $inst setLocation [expr {[$box xMin] - $margin - [[$inst getMaster] getWidth]}] $y
    } else {
      $inst setLocation $x [expr {[$box yMin] - $margin - [[$inst getMaster] getHeight]}]
    }
    incr moved
  }
  return $moved
}

# Cells that the flow made for the region (buffers, clock buffers, and gates that repair rebuilt
# from the region's own logic) are renamed under u_peer, so that the region's cells are exactly
# those named under u_peer, as the power intent gives them
proc name_region_cells {} {
  set group [[block] findGroup $::region_domain]
  set renamed 0
  foreach inst [$group getInsts] {
    if {[under_prefix $inst $::region_instance]} continue
    set name "$::region_instance.[$inst getName]"
    while {[[block] findInst $name] ne "NULL"} {
      append name _r
    }
    $inst rename $name
    incr renamed
  }
  return $renamed
}
