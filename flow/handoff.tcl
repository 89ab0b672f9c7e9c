# Hand-off views

source [file join [file dirname [info script]] settings.tcl]

foreach name {HANDOFF_STEP HANDOFF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set step $::env(HANDOFF_STEP)
set out_dir $::env(HANDOFF_DIR)
set corner_map [dict create slow {_SS_ _SS_} fast {_SS_ _FF_}]

# Read the kit's cells and macros at one corner
proc read_corner_libs {corner} {
  if {![dict exists $::corner_map $corner]} {
    error "handoff: unknown corner $corner (slow or fast)"
  }
  foreach lib $::slow_libs {
    read_liberty [string map [dict get $::corner_map $corner] $lib]
  }
}

switch -- $step {

  views {
    puts "handoff: views of $::env(HANDOFF_DB)"
    read_db $::env(HANDOFF_DB)
    set_thread_count $thread_count

    # Abstract
    # Block every layer that the layout uses over the whole die, because the block fills M1 to M7 with signals
    # and M8 and M9 with its grid, so the top may route nothing across it.
    write_abstract_lef -bloat_occupied_layers $out_dir/rfc.lef

    # Netlists
    # Fill and taps have no timing view, so the logic netlist leaves them out. The physical netlist keeps
    # every cell and its supply pins for LVS at the top.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out_dir/rfc.v
    write_verilog -include_pwr_gnd $out_dir/rfc_physical.v

    puts "handoff: views written to $out_dir"
  }

  liberty {
    set corner $::env(HANDOFF_CORNER)
    puts "handoff: $corner Liberty of $::env(HANDOFF_DB)"
    read_corner_libs $corner
    read_db $::env(HANDOFF_DB)
    set_thread_count $thread_count

    # Time the layout on its own wires
    # The wires come before the constraints, which pick the register that port budgets count from as they are read,
    # and again after them, since their output loads are timed wrongly until then.
    source $platform_dir/setRC.tcl
    read_spef $out_dir/rfc_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $out_dir/rfc_$corner.spef

    # Stop on a loaded net without wires
    # Tie cells and pins that drive nothing have no wires, so they are the only drivers allowed without them.
    tee -quiet -variable annotation [list report_parasitic_annotation -report_unannotated]
    set missing 0
    set bare 0
    foreach name [split $annotation "\n"] {
      set name [string trim $name]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      incr bare
      set pin [get_pins $name]
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] > 0 && ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        puts "handoff: $name drives [llength $loads] pins and has no parasitics"
        incr missing
      }
    }
    if {$missing > 0} {
      error "handoff: $missing loaded nets lack parasitics in $out_dir/rfc_$corner.spef"
    }
    puts "handoff: $bare drivers without wires, each a tie cell or driving nothing"

    # Stop on an output behind another output
    # Every output has a buffer of its own (floorplan, section Pins), so the model times each output on its own
    # pin. An output fed from another output's net would get arcs timed with a load that the writer chooses.
    set ahead {}
    foreach port [all_outputs] {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
      if {[llength $loads] == 0} {
        continue
      }
      set ends [lsearch -all -inline -not [lmap end [get_fanout -from $loads -endpoints_only] {get_full_name $end}] */*]
      foreach other [get_ports -quiet $ends] {
        if {[get_property $other direction] eq "output" && [get_full_name $other] ne [get_full_name $port]} {
          dict lappend ahead [get_full_name $other] [get_full_name $port]
        }
      }
    }
    if {[dict size $ahead] > 0} {
      error "handoff: [dict size $ahead] outputs behind another output: [join [lmap {name first} $ahead {
        format "%s behind %s" $name [join $first ", "]}] "; "]"
    }
    puts "handoff: no output behind another output"

    # Write the model
    set model $out_dir/rfc_$corner.lib
    write_timing_model -library_name rfc_$corner $model
    puts "handoff: wrote $model"
  }

  check_abstract {
    set lef $::env(HANDOFF_LEF)
    puts "handoff: $lef against $::env(HANDOFF_DEF)"
    read_lef $tech_lef
    foreach cell_lef $cell_lefs {
      read_lef $cell_lef
    }
    foreach cell $macro_cells {
      read_lef $platform_dir/lef/$cell.lef
    }
    read_def $::env(HANDOFF_DEF)
    read_lef $lef
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster [$block getName]]
    if {$master eq "NULL"} {
      error "handoff: $lef has no macro named [$block getName]"
    }
    set faults {}

    # Compare the outline
    set die [$block getDieArea]
    set width [$die dx]
    set height [$die dy]
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
      lappend faults [format "size %.3f x %.3f um, the DEF's die is %.3f x %.3f um" \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
    }

    # Compare every pin, its use, direction and shapes
    set pins 0
    set sides {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        lappend faults "pin $name is missing"
        continue
      }
      incr pins
      if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend faults "pin $name is [$mterm getSigType] [$mterm getIoType], the DEF has\
          [$bterm getSigType] [$bterm getIoType]"
      }
      set def_shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend def_shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
            [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
      }
      set lef_shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend lef_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[lsort $def_shapes] ne [lsort $lef_shapes]} {
        lappend faults "pin $name has [llength $lef_shapes] shapes that differ from the DEF's [llength $def_shapes]"
      }

      # Signal pins must reach the outline
      if {[$bterm getSigType] eq "SIGNAL"} {
        set edge ""
        foreach shape $lef_shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$x0 == 0} {
            set edge west
          } elseif {$x1 == $width} {
            set edge east
          } elseif {$y0 == 0} {
            set edge south
          } elseif {$y1 == $height} {
            set edge north
          }
        }
        if {$edge eq ""} {
          lappend faults "pin $name does not reach the outline"
          continue
        }

        # Note the edge, layers and extent of each port
        set port [regsub {\[\d+\]$} $name ""]
        set along [expr {($edge in {north south} ? $x0 + $x1 : $y0 + $y1) / 2.0 / $dbu}]
        if {![dict exists $sides $port]} {
          dict set sides $port [list $edge {} $along $along 0]
        }
        lassign [dict get $sides $port] first layers low high bits
        if {$edge ne $first} {
          lappend faults "port $port has pins on the $first and the $edge edge"
        }
        dict set sides $port [list $first [lsort -unique [concat $layers $layer]] [expr {min($low, $along)}] \
          [expr {max($high, $along)}] [incr bits]]
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend faults "pin [$mterm getName] is not in the DEF"
      }
    }

    # Every metal layer of the layout must be blocked over the whole die
    set covered {}
    foreach box [$master getObstructions] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      if {$layer ni $covered} {
        lappend faults "layer $layer is not blocked over the whole die"
      }
    }

    # Count the physical netlist's instances against the DEF
    if {[info exists ::env(HANDOFF_PHYSICAL)] && $::env(HANDOFF_PHYSICAL) ne ""} {
      set masters {}
      foreach lib [[ord::get_db] getLibs] {
        foreach cell [$lib getMasters] {
          dict set masters [$cell getName] 1
        }
      }
      set count 0
      set netlist [open $::env(HANDOFF_PHYSICAL)]
      while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> cell] && [dict exists $masters $cell]} {
          incr count
        }
      }
      close $netlist
      set expected [llength [$block getInsts]]
      if {$count != $expected} {
        lappend faults "$::env(HANDOFF_PHYSICAL) has $count instances, the DEF $expected"
      }
      puts "handoff: $count instances in $::env(HANDOFF_PHYSICAL)"
    }

    if {[llength $faults] > 0} {
      puts "handoff: [join $faults "\nhandoff: "]"
      error "handoff: [llength $faults] faults in $lef"
    }

    # Write the ports by edge, west to east and south to north
    set file [open $::env(HANDOFF_PINS) w]
    puts $file [format "%-18s %-6s %5s  %-8s %9s %9s" port edge bits layers "from um" "to um"]
    foreach edge {north south east west} {
      set rows {}
      dict for {port side} $sides {
        lassign $side where layers low high bits
        if {$where eq $edge} {
          lappend rows [list $port $where $bits [join $layers ,] $low $high]
        }
      }
      foreach row [lsort -real -index 4 $rows] {
        puts $file [format "%-18s %-6s %5d  %-8s %9.3f %9.3f" {*}$row]
      }
    }
    close $file
    puts [format "handoff: %s matches the DEF, %.3f x %.3f um, %d pins, M1 to M9 blocked" $lef \
      [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $pins]
  }

  check_liberty {
    set corner $::env(HANDOFF_CORNER)
    set model $::env(HANDOFF_LIB)
    set record $::env(HANDOFF_RECORD)
    puts "handoff: $model against $::env(HANDOFF_NETLIST)"
    read_liberty $model
    set cell [get_lib_cells */rfc]
    if {[llength $cell] != 1} {
      error "handoff: $model has no cell rfc"
    }
    set library [get_name [$cell liberty_library]]

    # List the model's pins, bus bits apart from their bus
    set model_pins {}
    foreach pin [get_lib_pins $library/rfc/*] {
      if {![$pin is_bus]} {
        dict set model_pins [get_name $pin] [get_property $pin direction]
      }
    }

    # Count the arcs by role
    set roles {}
    set launch ""
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [$arcs role]
      set from [$arcs from]
      set to [$arcs to]
      if {$launch eq "" && [$arcs role] eq "Reg Clk to Q" && [$from name] eq "clk" && ![$to is_bus_bit]} {
        set launch [$to name]
      }
    }
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $roles $role]} {
        error "handoff: $model has no $role arc"
      }
    }
    if {$launch eq ""} {
      error "handoff: $model has no scalar output launched by clk"
    }

    # Time one output through the model
    # Propagate the clock, because the model adds its own clock tree delay only then.
    set wrapper [file rootname $record]_wrapper.v
    set file [open $wrapper w]
    puts $file "module rfc_model_check (clk, out);"
    puts $file "  input clk;"
    puts $file "  output out;"
    puts $file "  rfc u_block (.clk(clk), .$launch\(out));"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design rfc_model_check
    create_clock -name CLK -period 888.888 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_output_delay 0 -clock CLK [get_ports out]
    set path [lindex [find_timing_paths -to [get_ports out] -path_delay max] 0]
    if {$path eq ""} {
      error "handoff: no path from clk to $launch through $model"
    }
    set delay [get_property [lindex [get_property $path points] end] arrival]
    puts [format "handoff: clk to %s through the %s model: %.1f ps" $launch $corner $delay]

    # A faster corner must be faster
    if {[info exists ::env(HANDOFF_SLOWER)] && $::env(HANDOFF_SLOWER) ne ""} {
      set file [open $::env(HANDOFF_SLOWER)]
      lassign [gets $file] slower_port slower_delay
      close $file
      if {$slower_port ne $launch} {
        error "handoff: the slower model was timed on $slower_port, this one on $launch"
      }
      if {$delay >= $slower_delay} {
        error [format "handoff: clk to %s takes %.1f ps, not less than the slower model's %.1f ps" \
          $launch $delay $slower_delay]
      }
    }

    # Link the netlist and compare its ports
    read_corner_libs $corner
    read_verilog $::env(HANDOFF_NETLIST)
    link_design rfc
    set faults {}
    set ports 0
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {![dict exists $model_pins $name]} {
        lappend faults "port $name is not in the model"
      } elseif {[dict get $model_pins $name] ne $direction} {
        lappend faults "port $name is $direction, the model has [dict get $model_pins $name]"
      }
      dict unset model_pins $name
      incr ports
    }
    dict for {name direction} $model_pins {
      if {$direction ni {internal ground power}} {
        lappend faults "model pin $name is not a port of the netlist"
      }
    }

    # Every instance must have a timing view
    set cells {}
    foreach instance [get_cells *] {
      dict set cells [get_property $instance ref_name] 1
    }
    foreach name [dict keys $cells] {
      if {[llength [get_lib_cells -quiet */$name]] == 0} {
        lappend faults "cell $name of the netlist has no Liberty view"
      }
    }

    if {[llength $faults] > 0} {
      puts "handoff: [join [lrange $faults 0 19] "\nhandoff: "]"
      error "handoff: [llength $faults] faults in $model"
    }
    set file [open $record w]
    puts $file [list $launch $delay]
    close $file
    puts "handoff: $model matches the netlist's $ports ports with [dict get $roles setup] setup,\
      [dict get $roles hold] hold and [dict get $roles {Reg Clk to Q}] clock-to-output arcs"
  }

  default {
    error "handoff: unknown step $step"
  }
}
