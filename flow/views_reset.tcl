# views with reset bounds free of the clock port's transition, from release 1.3 on
source [file dirname [info script]]/views.tcl

# reset bounds free of the clock's transition
# The raise in views.tcl is measured with an ideal edge at the clock port, but the model's setup tables of a
# bounded port still fall as that port's transition grows, because they credit an insertion delay that the bound
# ignores (8.7 ps for reg_rst_n at SS with reg_clk driven by BUFx4). Each such table therefore takes its values at a
# clock transition of 0 for every clock transition.
# partitions have no bounded ports
if {[dict size $bounded]} {

  set model $view_dir/${design}_$view_corner.lib
  set channel [open $model]
  set lines [split [read $channel] "\n"]
  close $channel

  # table templates
  set templates {}
  set template ""
  foreach line $lines {
    if {[regexp {^\s+lu_table_template\((\S+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {(variable_[12]) : (\S+);} $line -> variable value]} {
      dict set templates $template $variable $value
    } elseif {$template ne "" && [regexp {(index_[12])\("([^"]+)"\)} $line -> index values]} {
      dict set templates $template $index [split $values ,]
    } elseif {[regexp {^\s+\}} $line]} {
      set template ""
    }
  }

  # rows of one table at a clock transition of 0
  # The first two points of the clock's axis give the value at 0, which is the first point itself in the kit's
  # templates.
  proc ideal_clock_rows {rows template} {
    set table {}
    foreach row $rows {
      lappend table [lindex $row 1]
    }
    set axis [lsearch [list [dict get $template variable_1] [dict get $template variable_2]] related_pin_transition]
    if {$axis < 0} {
      error "views: no clock transition in a template of [join [dict values $template]]"
    }
    if {[llength [dict get $template index_[expr {$axis + 1}]]] < 2} {
      return [lmap row $rows {string cat [lindex $row 0] [join [lindex $row 1] ,] [lindex $row 2]}]
    }
    if {$axis == 0} {
      lassign [dict get $template index_1] first second
      set ideal {}
      foreach low [lindex $table 0] high [lindex $table 1] {
        lappend ideal [expr {$low - $first * ($high - $low) / ($second - $first)}]
      }
      set table [lrepeat [llength $table] $ideal]
    } else {
      lassign [dict get $template index_2] first second
      set table [lmap values $table {
        lassign $values low high
        lrepeat [llength $values] [expr {$low - $first * ($high - $low) / ($second - $first)}]
      }]
    }
    lmap row $rows values $table {
      lassign $row head old tail
      string cat $head [join [lmap value $values {format %.2f $value}] ,] $tail
    }
  }

  set out_lines {}
  set pin ""
  set setup 0
  set table ""
  set rows {}
  set spread {}
  foreach line $lines {
    if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
      set setup 0
    } elseif {[regexp {timing_type : ([a-z_]+)} $line -> type]} {
      set setup [expr {$type eq "setup_rising"}]
    } elseif {[regexp {^\s+timing\(\)} $line]} {
      set setup 0
    } elseif {[regexp {^\s+(?:rise|fall)_constraint\((\S+)\)} $line -> table]} {
    }
    if {$setup && $table ne "" && [dict exists $bounded $pin] &&
        [regexp {^(\s+(?:values\()?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
      lappend rows [list $head [split $numbers ,] $tail]
      continue
    }
    if {[llength $rows]} {
      set fixed [ideal_clock_rows $rows [dict get $templates $table]]
      foreach row $rows new $fixed {
        regexp {"([-0-9.,]+)"} $new -> numbers
        foreach old [lindex $row 1] value [split $numbers ,] {
          if {![dict exists $spread $pin] || $value - $old > [dict get $spread $pin]} {
            dict set spread $pin [expr {$value - $old}]
          }
        }
      }
      lappend out_lines {*}$fixed
      set rows {}
      set table ""
    }
    lappend out_lines $line
  }

  set channel [open $model w]
  puts -nonewline $channel [join $out_lines "\n"]
  close $channel
  dict for {name most} $spread {
    puts [format "views: setup of %s taken at an ideal clock edge, up to %.1f ps higher" $name $most]
  }
}
