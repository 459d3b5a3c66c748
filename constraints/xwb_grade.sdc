# The speed grade's core clock period, in ps, as core_period. The grade is the Tcl or environment
# variable XWB_GRADE, else 1200, and its period comes from grades.txt beside this file.
if {[info exists XWB_GRADE]} {
  set grade $XWB_GRADE
} elseif {[info exists ::env(XWB_GRADE)]} {
  set grade $::env(XWB_GRADE)
} else {
  set grade 1200
}
set grade_file [open [file join [file dirname [info script]] grades.txt] r]
set core_period ""
foreach grade_line [split [read $grade_file] "\n"] {
  if {[regexp {^\s*(\d+)\s+([0-9.]+)\s*$} $grade_line -> grade_name grade_ns] && $grade_name eq $grade} {
    set core_period [format %.1f [expr {$grade_ns * 1000.0}]]
  }
}
close $grade_file
if {$core_period eq ""} {
  error "xwb_grade.sdc: grade '$grade' is not in grades.txt"
}
