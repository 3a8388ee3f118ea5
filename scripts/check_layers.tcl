set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
set tech [[ord::get_db] getTech]
set failures 0

proc check {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# A name that is no routing layer of the kit gives 0, which every check
# takes as above its limit.
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

proc above {name limit} {
  return [expr {[routing_level $name] == 0 || [routing_level $name] > [routing_level $limit]}]
}

proc stage_count {count} {
  return [expr {$count == 1 ? "1 stage" : "$count stages"}]
}

proc highest {names} {
  set top none
  foreach name $names {
    if {[routing_level $name] > 0 && ($top eq "none" || [routing_level $name] > [routing_level $top])} {
      set top $name
    }
  }
  return $top
}

# MAX_LAYER is one layer, LAYER_ADJUSTMENTS pairs of layer and share. A
# value that does not parse comes back whole, so that it fails.
proc setting_layers {name value} {
  if {$name eq "MAX_LAYER"} {
    return [list $value]
  }
  if {[catch {llength $value} count] || $count % 2} {
    return [list $value]
  }
  set layers {}
  foreach {layer share} $value {
    if {![string is double -strict $share]} {
      return [list $value]
    }
    lappend layers $layer
  }
  return $layers
}

# LIMITS
set levels [dict create {*}$::env(LEVEL_DIRS)]
dict for {level dir} $levels {
  set handle [open signoff/$level.limits.toml]
  set text [read $handle]
  close $handle
  foreach key {top_layer top_supply_layer} {
    set pattern [format {\[routing\][^\[]*\m%s\s*=\s*"([^"]*)"} $key]
    if {![regexp $pattern $text -> name] || [routing_level $name] == 0} {
      puts "FAIL no $key in the routing section of signoff/$level.limits.toml"
      exit 1
    }
    dict set limits $level $key $name
  }
}

# STAGE COMMANDS
# Each stage as make would run it. Its settings are the assignments on its
# env command, and its scripts are the flow scripts that it names.
set handle [open $::env(COMMANDS)]
set lines [split [read $handle] \n]
close $handle

set stages [dict create]
foreach line $lines {
  if {![regexp {^\S*stage\.sh (\S+)/stamps/(\S+)\.stamp } $line -> dir stage]} {
    continue
  }
  set level ""
  dict for {name path} $levels {
    if {$path eq $dir} {
      set level $name
    }
  }
  if {$level eq ""} {
    check 0 "stage $stage in $dir belongs to no level"
    continue
  }
  set settings {}
  foreach name {MAX_LAYER LAYER_ADJUSTMENTS} {
    foreach {match value} [regexp -all -inline "(?:^|\\s)$name=(\"\[^\"\]*\"|\\S*)" $line] {
      lappend settings $name [string trim $value \"]
    }
  }
  set scripts [lsort -unique [regexp -all -inline {\mflow/[\w.]+\.tcl\M} $line]]
  dict set stages $level $stage [dict create settings $settings scripts $scripts]
}

# Make's own environment reaches every stage that sets no value of its own.
set inherited {}
foreach name {MAX_LAYER LAYER_ADJUSTMENTS} {
  if {[info exists ::env($name)]} {
    lappend inherited $name $::env($name)
  }
}

# FLOW SCRIPTS
# A layer named in a script's code is a routing setting, except in the power
# grid commands, which are held to the supply limit, and in the RC commands,
# which only set estimates. A stage routes when its script calls the routing
# proc of common.tcl or the global router. The detailed router is given no
# layers and follows the global route's guides.
set supply_commands {define_pdn_grid add_pdn_stripe add_pdn_connect add_pdn_ring}
set estimate_commands {set_wire_rc set_layer_rc}
set routing_commands {routing_layers set_routing_layers global_route}

set flow_scripts [dict create]
foreach file [glob flow/*.tcl] {
  set handle [open $file]
  set physical [split [read $handle] \n]
  close $handle
  set named {}
  set routes 0
  set number 0
  set line ""
  foreach text $physical {
    incr number
    if {$line eq ""} {
      set start $number
    }
    if {[string index $text end] eq "\\"} {
      append line [string range $text 0 end-1] " "
      continue
    }
    append line $text
    if {![string match #* [string trim $line]] && [regexp {^\s*(\S+)} $line -> command]} {
      if {$command in $routing_commands && [file tail $file] ne "common.tcl"} {
        set routes 1
      }
      if {$command ni $estimate_commands} {
        set kind [expr {$command in $supply_commands ? "top_supply_layer" : "top_layer"}]
        foreach name [regexp -all -inline {\mM\d+\M} $line] {
          lappend named [list $kind $name $file:$start]
        }
      }
    }
    set line ""
  }
  dict set flow_scripts $file [dict create named $named routes $routes]
}

# CHECKS
dict for {level dir} $levels {
  if {![dict exists $stages $level]} {
    check 0 "$level has no stage commands in $::env(COMMANDS)"
    continue
  }
  set top_layer [dict get $limits $level top_layer]
  set supply_layer [dict get $limits $level top_supply_layer]

  # Settings of the stages
  set found [dict create MAX_LAYER {} LAYER_ADJUSTMENTS {}]
  set count [dict create MAX_LAYER 0 LAYER_ADJUSTMENTS 0]
  set high [dict create MAX_LAYER {} LAYER_ADJUSTMENTS {}]
  foreach {name value} $inherited {
    foreach layer [setting_layers $name $value] {
      dict lappend found $name $layer
      if {[above $layer $top_layer]} {
        dict lappend high $name "environment $layer"
      }
    }
  }
  set routing {}
  set unset {}
  set used {}
  dict for {stage entry} [dict get $stages $level] {
    set settings [dict get $entry settings]
    foreach name [dict keys $settings] {
      dict incr count $name
    }
    foreach {name value} $settings {
      foreach layer [setting_layers $name $value] {
        dict lappend found $name $layer
        if {[above $layer $top_layer]} {
          dict lappend high $name "$stage $layer"
        }
      }
    }
    set routes 0
    foreach script [dict get $entry scripts] {
      lappend used $script
      if {[dict exists $flow_scripts $script] && [dict get $flow_scripts $script routes]} {
        set routes 1
      }
    }
    if {$routes} {
      lappend routing $stage
      if {![dict exists $settings MAX_LAYER]} {
        lappend unset $stage
      }
    }
  }
  foreach name {MAX_LAYER LAYER_ADJUSTMENTS} {
    set text "$level $name up to [highest [dict get $found $name]] in [stage_count [dict get $count $name]] (limit $top_layer)"
    if {[llength [dict get $high $name]] > 0} {
      append text ", outside it: [join [lsort -unique [dict get $high $name]] {, }]"
    }
    check [expr {[llength [dict get $high $name]] == 0}] $text
  }
  set text "$level routing stages set MAX_LAYER ([stage_count [llength $routing]]"
  if {[llength $unset] > 0} {
    append text ", not in [join $unset {, }]"
  }
  check [expr {[llength $routing] > 0 && [llength $unset] == 0}] "$text)"

  # Layers named in the scripts
  set used [lsort -unique $used]
  set named [dict create top_layer {} top_supply_layer {}]
  set wrong {}
  foreach script $used {
    if {![dict exists $flow_scripts $script]} {
      check 0 "$level stage script $script is missing"
      continue
    }
    foreach entry [dict get $flow_scripts $script named] {
      lassign $entry kind name place
      dict lappend named $kind $name
      if {[above $name [dict get $limits $level $kind]]} {
        lappend wrong "$place $name"
      }
    }
  }
  set text [format "%s layers named in %d flow scripts up to %s, supply up to %s (limits %s, %s)" $level \
    [llength $used] [highest [dict get $named top_layer]] [highest [dict get $named top_supply_layer]] \
    $top_layer $supply_layer]
  if {[llength $wrong] > 0} {
    append text ", outside them: [join $wrong {, }]"
  }
  check [expr {[llength $wrong] == 0}] $text
}

if {$failures > 0} {
  puts "check_layers: $failures failed"
  exit 1
}
puts "check_layers: all passed"
