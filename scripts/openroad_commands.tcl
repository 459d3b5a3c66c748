# Run as `make openroad-commands`, which gives the output file in COMMAND_LIST.
# Commands of the global namespace keep their plain names, those of other namespaces their
# full name without the leading colons. Objects of TclOO are left out, since their names are
# made up at run time. The Tcl library's procs that load on first use count as well.

# The procs below stay out of the list.
namespace eval command_list {
  # every command name of an interpreter
  proc command_names {interpreter} {
    interp eval $interpreter auto_load_index
    set names [lmap name [interp eval $interpreter {array names ::auto_index}] { string trimleft $name : }]
    set namespaces {::}
    while {[llength $namespaces] > 0} {
      set namespaces [lassign $namespaces namespace]
      if {[string match ::oo::Obj* $namespace] || $namespace eq "::command_list"} {
        continue
      }
      foreach command [interp eval $interpreter [list info commands ${namespace}::*]] {
        lappend names [string trimleft $command :]
      }
      lappend namespaces {*}[interp eval $interpreter [list namespace children $namespace]]
    }
    return [lsort -unique $names]
  }

  proc proc_text {interpreter name} {
    if {[interp eval $interpreter [list info procs ::$name]] eq ""} {
      return ""
    }
    return [list [interp eval $interpreter [list info args ::$name]] \
      [interp eval $interpreter [list info body ::$name]]]
  }

  # The sta parser takes a word as an option if it is a dash and a letter, then anything.
  proc option_words {text} {
    lmap {match option} [regexp -all -inline {(?:^|[\s\[|\{])(-[[:alpha:]][^\s\]|\}]*)} $text] {
      set option
    }
  }

  # the whole command that begins at an offset of a body, or nothing if it never ends
  proc command_at {body start} {
    set end $start
    while {$end < [string length $body]} {
      set next [string first "\n" $body [expr {$end + 1}]]
      set end [expr {$next < 0 ? [string length $body] : $next}]
      set text [string range $body $start $end]
      if {[info complete $text] && [string index [string trimright $text "\n"] end] ne "\\"} {
        return [string trimright [string map {"\\\n" " "} $text] " \t\n;\]"]
      }
    }
    return ""
  }

  # parse_key_args calls of a proc body on one variable
  # Each call gives its keys, its flags and whether it stops on an unknown option, or the body
  # gives "unparsed" when a call's lists are not literal.
  proc key_arg_calls {body variable} {
    set calls {}
    set pattern {(?:^|[\s\[;\{])(?:(?:::)?sta::)?parse_key_args\s}
    foreach range [regexp -all -inline -indices $pattern $body] {
      set call [command_at $body [string first parse_key_args $body [lindex $range 0]]]
      if {[catch {llength $call}] || [llength $call] < 5} {
        return unparsed
      }
      lassign $call -> -> parsed -> keys -> flags unknown_is_error
      if {$parsed ne $variable} {
        continue
      }
      foreach list [list $keys $flags] {
        if {[regexp {[$\[\\]} $list] || [catch {llength $list}]} {
          return unparsed
        }
      }
      if {$unknown_is_error eq ""} {
        set unknown_is_error 1
      } elseif {![string is boolean -strict $unknown_is_error]} {
        return unparsed
      }
      lappend calls [list $keys $flags $unknown_is_error]
    }
    return $calls
  }

  # The calls of the body itself, else those of procs that get the variable's value as a plain
  # word, such as worst_slack1 "worst_slack" $args, two levels deep.
  proc option_calls {body variable depth} {
    set calls [key_arg_calls $body $variable]
    if {$calls eq "unparsed" || [llength $calls] > 0 || $depth == 0} {
      return $calls
    }
    set pattern [format {(?:^|[\s\[;\{])((?:::)?[[:alpha:]_][\w:]*)((?:[ \t]+(?:"[^"\n]*"|[^\s\[\]${}"]+))*)[ \t]+\$%s(?=[\s\];]|$)} $variable]
    foreach {match helper words} [regexp -all -inline $pattern $body] {
      set position [llength $words]
      foreach name [list ::sta::[string trimleft $helper :] ::[string trimleft $helper :]] {
        if {[info procs $name] eq ""} {
          continue
        }
        set parameter [lindex [info args $name] $position]
        if {$parameter eq "" || $parameter eq "args"} {
          break
        }
        set found [option_calls [info body $name] $parameter [expr {$depth - 1}]]
        if {$found eq "unparsed"} {
          return unparsed
        }
        lappend calls {*}$found
        break
      }
    }
    return $calls
  }
}

set names [command_list::command_names {}]

# Tcl's own commands, as a plain interpreter has them
set plain [interp create]
set tcl_names [command_list::command_names $plain]

# Each command gets a source. tcl: Tcl's own, whose options are not checked. code: the options
# of the proc's parse_key_args calls, with those that take a value apart, and none for a proc
# without args. usage: the options of the help text (sta::cmd_args), all in the last column,
# since a usage text does not tell reliably which of them take a value. unlisted: none of these.
set lines {}
set counts [dict create tcl 0 code 0 usage 0 unlisted 0]
foreach name [lsort -unique $names] {
  set text [command_list::proc_text {} $name]
  if {$name in $tcl_names && $text eq [command_list::proc_text $plain $name]} {
    lappend lines "$name\ttcl"
    dict incr counts tcl
    continue
  }
  set usage {}
  if {[info exists sta::cmd_args($name)]} {
    set usage [command_list::option_words $sta::cmd_args($name)]
  }
  if {$text eq ""} {
    set calls unparsed
  } elseif {"args" ni [lindex $text 0]} {
    set calls {{{} {} 1}}
  } else {
    set calls [command_list::option_calls [lindex $text 1] args 2]
  }
  if {$calls ne "unparsed" && [llength $calls] > 0} {
    set keys {}
    set flags {}
    set exact 1
    foreach call $calls {
      lassign $call call_keys call_flags unknown_is_error
      lappend keys {*}$call_keys
      lappend flags {*}$call_flags
      if {!$unknown_is_error} {
        set exact 0
      }
    }
    if {!$exact} {
      lappend flags {*}$usage
    }
    set keys [lsort -unique $keys]
    set flags [lsort -unique [lsearch -all -inline -exact -not $flags {}]]
    foreach key $keys {
      set flags [lsearch -all -inline -exact -not $flags $key]
    }
    lappend lines "$name\tcode\t$keys\t$flags"
    dict incr counts code
  } elseif {[llength $usage] > 0} {
    lappend lines "$name\tusage\t\t[lsort -unique $usage]"
    dict incr counts usage
  } else {
    lappend lines "$name\tunlisted"
    dict incr counts unlisted
  }
}
interp delete $plain

set out [open $::env(COMMAND_LIST) w]
puts $out "# generated by `make openroad-commands` (openroad -no_init -no_splash -exit scripts/openroad_commands.tcl), OpenROAD [ord::openroad_version]"
puts $out "# name, source (tcl, code, usage or unlisted), options that take a value, other options"
puts $out [join $lines "\n"]
close $out
puts "openroad-commands: [llength $lines] commands written to $::env(COMMAND_LIST) ([join [lmap {source count} $counts { list $count $source }] {, }])"
