# =============================================================================
# upf_check.tcl
# Power intent of the top against its netlist
# =============================================================================

set upf_file  $::env(UPF_FILE)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set failures  0

proc result {name ok detail} {
  if {$ok} {
    puts [format "PASS %-14s %s" $name $detail]
  } else {
    puts [format "FAIL %-14s %s" $name $detail]
    incr ::failures
  }
}

# Brackets in instance names are literal, but a final index is a bus bit
proc pattern {name} {
  set bus ""
  regexp {^(.*)(\[\d+\])$} $name -> name bus
  return [string map {[ \\[ ] \\]} $name]$bus
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$sram.lef
  read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design -hier cre_top
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supply network
# -----------------------------------------------------------------------------
# OpenROAD reads domains, isolation and level shifting, but not the supply
# commands of IEEE 1801. They are recorded here so that the file is read as
# written, and set_isolation passes on only the options that OpenROAD takes.
array set supply {}
set supply(ports) {}
set supply(nets) {}
set supply(exempt) {}

proc upf_version {version} {
  set ::supply(version) $version
}

proc create_supply_port {name args} {
  lappend ::supply(ports) $name
}

proc create_supply_net {name args} {
  if {[lsearch $::supply(nets) $name] < 0} {
    lappend ::supply(nets) $name
  }
}

proc connect_supply_net {net args} {
  array set options $args
  set ::supply(connect,$net) $options(-ports)
}

proc set_domain_supply_net {domain args} {
  array set options $args
  set ::supply(power,$domain)  $options(-primary_power_net)
  set ::supply(ground,$domain) $options(-primary_ground_net)
}

proc add_port_state {port args} {
  set ::supply(states,$port) $args
}

proc create_pst {name args} {
  set ::supply(pst) $name
}

proc add_pst_state {name args} {
  lappend ::supply(pst_states) $name
}

rename set_isolation openroad_set_isolation

proc set_isolation {name args} {
  set passed {}
  set flags {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set key [lindex $args $i]
    switch -- $key {
      -no_isolation {
        lappend flags $key
      }
      -isolation_power_net -
      -isolation_ground_net -
      -elements {
        incr i
        set ::supply(iso,$name,$key) [lindex $args $i]
      }
      default {
        incr i
        lappend passed $key [lindex $args $i]
      }
    }
  }
  if {[lsearch $flags -no_isolation] >= 0} {
    foreach element $::supply(iso,$name,-elements) {
      lappend ::supply(exempt) $element
    }
    return
  }
  openroad_set_isolation $name {*}$passed
}

read_upf -file $upf_file

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------
set partitions {}
foreach instance [$block getModInsts] {
  if {[regexp {^cre_channel($|_)} [[$instance getMaster] getName]]
      && [string first / [$instance getHierarchicalName]] < 0} {
    lappend partitions [string map {\\ ""} [$instance getHierarchicalName]]
  }
}
set partitions [lsort $partitions]

set domains {}
foreach domain [$block getPowerDomains] {
  dict set domains [$domain getName] [lsort [$domain getElements]]
}
result domains [expr {[lsort [dict keys $domains]] eq {PD_AON PD_CH}}] \
  "[dict keys $domains] (PD_AON and PD_CH expected)"
if {[dict exists $domains PD_AON] && [dict exists $domains PD_CH]} {
  result top_domain [expr {[dict get $domains PD_AON] eq {.}}] "PD_AON holds [dict get $domains PD_AON]"
  set elements [dict get $domains PD_CH]
  result partitions [expr {$elements eq $partitions && [llength $partitions] == 4}] \
    "PD_CH holds {$elements}, netlist has {$partitions}"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set rails {VDD_AON VDD_CH VSS}
result supply_ports [expr {[lsort $supply(ports)] eq $rails}] "ports $supply(ports)"
result supply_nets [expr {[lsort $supply(nets)] eq $rails}] "nets $supply(nets)"
foreach {domain power} {PD_AON VDD_AON PD_CH VDD_CH} {
  set ok [expr {[info exists supply(power,$domain)] && $supply(power,$domain) eq $power
                && $supply(ground,$domain) eq "VSS"}]
  result supply_$domain $ok "primary nets of $domain must be $power and VSS"
}

# -----------------------------------------------------------------------------
# Isolation strategies
# -----------------------------------------------------------------------------
# One strategy covers all outputs and one all inputs. A strategy that names
# ports takes precedence for them, and each port it names must be a partition
# pin of its direction.
set general {}
set named {}
foreach isolation [$block getIsolations] {
  set name [$isolation getName]
  set applies [$isolation getAppliesTo]
  set signal [$isolation getIsolationSignal]
  set settings "[[$isolation getPowerDomain] getName] clamp [$isolation getClampValue]\
    sense [$isolation getIsolationSense] location [$isolation getLocation]\
    supply $supply(iso,$name,-isolation_power_net)"
  set ok [expr {$settings eq "PD_CH clamp 0 sense low location parent supply VDD_AON"}]
  set pins [get_pins -quiet [pattern $signal]]
  set net ""
  if {[llength $pins] != 1 || [get_property $pins direction] ne "output"} {
    set ok 0
    append settings ", signal $signal is no output pin of the netlist"
  } else {
    set net [get_full_name [get_nets -of_objects $pins]]
    append settings ", signal $signal on net $net"
  }

  set elements {}
  if {[info exists supply(iso,$name,-elements)]} {
    set elements $supply(iso,$name,-elements)
  }
  set direction [string trimright $applies s]
  if {[llength $elements]} {
    foreach element $elements {
      set pin [get_pins -quiet [pattern $element]]
      if {[lsearch -exact $partitions [file dirname $element]] < 0 || [llength $pin] != 1
          || [get_property $pin direction] ne $direction} {
        set ok 0
        append settings ", $element is no partition $direction"
      } elseif {[dict exists $named $element]} {
        set ok 0
        append settings ", $element is named twice"
      }
      dict set named $element $net
    }
    append settings ", [llength $elements] ports named"
  } elseif {[dict exists $general $applies]} {
    set ok 0
    append settings ", a second strategy for all $applies"
  } else {
    dict set general $applies $net
  }
  result isolation $ok "$name on $applies: $settings"
}
foreach applies {outputs inputs} {
  if {![dict exists $general $applies]} {
    result isolation 0 "no isolation strategy applies to all PD_CH $applies"
  }
}

set exempt_expected {}
foreach partition $partitions {
  lappend exempt_expected $partition/clk_core $partition/rst_core_n
}
result exempt [expr {[lsort $supply(exempt)] eq [lsort $exempt_expected]}] \
  "pins without isolation: [llength $supply(exempt)] (clock and reset of each partition expected)"

set shifters [$block getLevelShifters]
set no_shift 0
foreach shifter $shifters {
  if {[$shifter isNoShift]} {
    incr no_shift
  }
}
result level_shift [expr {[llength $shifters] == 1 && $no_shift == 1}] \
  "[llength $shifters] strategy, no_shift on $no_shift (both rails 1.2 V)"

# -----------------------------------------------------------------------------
# Clamps in the netlist
# -----------------------------------------------------------------------------
# Every partition output must load only a clamp input, and every partition
# input except the clock and reset must come from a clamp output. Inside the
# clamp the bit meets, through buffers and inverters, a gate of which another
# input is on the clamp enable, and that enable is the isolation signal of the
# strategy that applies to the pin.
proc leaf_pins {net} {
  set result {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} {
      lappend result $pin
    }
  }
  return $result
}

proc buffer_cell {cell} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]
}

proc other_pins {cell direction pin} {
  set result {}
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other direction] eq $direction && [get_full_name $other] ne [get_full_name $pin]} {
      lappend result $other
    }
  }
  return $result
}

# Nets of the enable tree inside one clamp instance
proc enable_nets {clamp} {
  set nets [list [get_nets [pattern $clamp/enable]]]
  set names {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    lappend names [get_full_name $net]
    foreach pin [leaf_pins $net] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "input" && [buffer_cell $cell]} {
        foreach out [other_pins $cell output $pin] {
          lappend nets [get_nets -of_objects $out]
        }
      }
    }
  }
  return $names
}

proc gated {cell pin enables} {
  foreach other [other_pins $cell input $pin] {
    if {[lsearch -exact $enables [get_full_name [get_nets -of_objects $other]]] >= 0} {
      return 1
    }
  }
  return 0
}

# From the clamp's data_in bit forward to the gate
proc clamp_forward {net enables depth} {
  set found 0
  foreach pin [leaf_pins $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[buffer_cell $cell] && $depth < 4} {
      foreach out [other_pins $cell output $pin] {
        if {![clamp_forward [get_nets -of_objects $out] $enables [expr {$depth + 1}]]} {
          return 0
        }
      }
      incr found
    } elseif {[gated $cell $pin $enables]} {
      incr found
    } else {
      return 0
    }
  }
  return [expr {$found > 0}]
}

# From the clamp's data_out bit back to the gate
proc clamp_backward {net enables depth} {
  foreach pin [leaf_pins $net] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[buffer_cell $cell] && $depth < 4} {
      set inputs [other_pins $cell input $pin]
      return [clamp_backward [get_nets -of_objects [lindex $inputs 0]] $enables [expr {$depth + 1}]]
    }
    foreach input [other_pins $cell input $pin] {
      if {[gated $cell $input $enables]} {
        return 1
      }
    }
    return 0
  }
  return 0
}

# Both ends of one bit of a clamp instance, whose bit is "[k]", or "" for a
# clamp of one bit
proc clamp_bit {clamp bit enables} {
  set inside [get_nets -quiet [pattern "$clamp/data_in$bit"]]
  set outside [get_nets -quiet [pattern "$clamp/data_out$bit"]]
  if {[llength $inside] == 0 || [llength $outside] == 0} {
    return 0
  }
  return [expr {[clamp_forward $inside $enables 0] && [clamp_backward $outside $enables 0]}]
}

# Enable net and enable tree of each clamp instance
set clamp_enables {}
proc clamp_bit_of {pin} {
  set name [get_full_name $pin]
  set clamp [file dirname $name]
  if {![regexp {^data_(in|out)(\[\d+\])?$} [file tail $name] -> side bit] || ![get_property $pin is_hierarchical]} {
    return ""
  }
  if {![dict exists $::clamp_enables $clamp]} {
    set enable [get_nets -quiet -of_objects [get_pins -quiet [pattern $clamp/enable]]]
    if {[llength $enable] == 0} {
      dict set ::clamp_enables $clamp [list "" {}]
    } else {
      dict set ::clamp_enables $clamp [list [get_full_name $enable] [enable_nets $clamp]]
    }
  }
  return [list $clamp $bit]
}

proc expected_net {name direction} {
  if {[dict exists $::named $name]} {
    return [dict get $::named $name]
  }
  set applies ${direction}s
  if {[dict exists $::general $applies]} {
    return [dict get $::general $applies]
  }
  return ""
}

set checked 0
set open 0
set bad {}
set clamped {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_cells [pattern $partition]]] {
    set name [get_full_name $pin]
    set port [file tail $name]
    if {$port in {clk_core rst_core_n}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
      incr open
      continue
    }
    set direction [get_property $pin direction]
    set expected [expected_net $name $direction]
    set ok [expr {$expected ne ""}]
    set partners 0
    foreach other [get_pins -of_objects $net] {
      if {[get_full_name $other] eq $name} {
        continue
      }
      set other_direction [get_property $other direction]
      if {$direction eq "output" && $other_direction ne "input"} {
        continue
      }
      if {$direction eq "input" && $other_direction ne "output"} {
        continue
      }
      incr partners
      set found [clamp_bit_of $other]
      if {$found eq ""} {
        set ok 0
        continue
      }
      lassign $found clamp bit
      lassign [dict get $clamp_enables $clamp] enable enables
      if {$enable eq "" || $enable ne $expected} {
        set ok 0
      } else {
        set ok [expr {$ok && [clamp_bit $clamp $bit $enables]}]
      }
    }
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      set ok 0
    }
    if {$partners == 0} {
      incr open
    } else {
      incr checked
      if {!$ok} {
        lappend bad $name
      } else {
        dict incr clamped $expected
      }
    }
  }
}
set enabled {}
dict for {net count} $clamped {
  lappend enabled "$count by $net"
}
result clamps [expr {[llength $bad] == 0 && $checked > 0}] \
  "$checked partition pins ([join $enabled {, }]), $open open, [llength $bad] without their clamp"
foreach name [lrange $bad 0 19] {
  puts "  no clamp: $name"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures == 0} {
  puts "RESULT PASS $upf_file"
} else {
  puts "RESULT FAIL $upf_file ($failures checks)"
  exit 1
}
