#!/usr/bin/env tclsh
package require json

proc load {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

# files that declare a package come before all others, the main package first
proc packages_first {path files} {
  set errors 0
  set seen_other 0
  foreach file $files {
    if {![file exists $file]} continue
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*package\s} $text]} {
      if {$seen_other} {
        puts "$path: package $file comes after other files"
        incr errors
      }
    } else {
      set seen_other 1
    }
  }
  if {[lindex $files 0] ne "rtl/luteq_pkg.sv"} {
    puts "$path: rtl/luteq_pkg.sv must come first"
    incr errors
  }
  return $errors
}

proc check {} {
  set errors 0
  set top [load design.json]
  set top_files [dict get $top files]

  # every unit under rtl/ is listed once; the register file models stand in for macros and are not
  set units [lsort [concat [glob -nocomplain rtl/*.sv] [glob -nocomplain rtl/*/*.sv]]]
  foreach unit $units {
    set count [llength [lsearch -all -exact $top_files $unit]]
    if {[string match rtl/sram/* $unit]} {
      if {$count != 0} {
        puts "design.json: $unit is a macro model and belongs under the macro's model only"
        incr errors
      }
    } elseif {$count != 1} {
      puts "design.json: $unit is listed $count times"
      incr errors
    }
  }
  foreach file [concat $top_files [dict get $top bench files]] {
    if {![file exists $file]} {
      puts "design.json: $file does not exist"
      incr errors
    }
  }
  incr errors [packages_first design.json $top_files]

  # a partition's files and the RTL of its bench make up the top's list
  foreach path [lsort [glob -nocomplain designs/*.json]] {
    set level [load $path]
    set own [dict get $level files]
    set rest [lsearch -all -inline -glob [dict get $level bench files] rtl/*]
    if {[lsort [concat $own $rest]] ne [lsort $top_files]} {
      puts "$path: files and bench RTL differ from design.json"
      incr errors
    }
    incr errors [packages_first $path $own]
    foreach file [concat $own [dict get $level bench files]] {
      if {![file exists $file]} {
        puts "$path: $file does not exist"
        incr errors
      }
    }
  }

  puts "[llength $units] files under rtl/, $errors errors"
  return $errors
}

lassign $argv command path
switch -- $command {
  files { puts [dict get [load $path] files] }
  bench_files { puts [dict get [load $path] bench files] }
  bench_top { puts [dict get [load $path] bench top] }
  plusargs { puts [join [dict get [load $path] bench plusargs] \n] }
  check { exit [expr {[check] ? 1 : 0}] }
  default {
    puts stderr "usage: design.tcl files|bench_files|bench_top|plusargs DESIGN_JSON, or design.tcl check"
    exit 2
  }
}
