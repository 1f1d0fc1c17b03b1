# Kit views for the OpenROAD stages
package require json

set design_info [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design_info top]
set macros [dict get $design_info macros]
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

proc read_libraries {corner} {
  global kit macros
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
  set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
}

proc read_layouts {} {
  global kit macros
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}

# The SDC, failing on any name that matches nothing, since an exception whose -from or
# -to matched nothing would otherwise apply to every path
proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error $message }
  foreach line [split $text "\n"] {
    if {[regexp {STA-0363|STA-0471|STA-0349|not found} $line]} { error "$sdc: $line" }
  }
}

# Every endpoint constrained, no combinational loop. Before the chains are stitched,
# the scan inputs of the flops are open and are left out.
proc check_constraints {report {stitched 1}} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set problems {}
  foreach line [split [read [open $report]] "\n"] {
    if {$line eq "" || [regexp {unconstrained endpoints\.$} $line]} continue
    if {!$stitched && [regexp {/(SCD|SCE)$} [string trim $line]]} continue
    lappend problems $line
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 20] "\n"]
    error "check_setup found [llength $problems] problems, listed in $report"
  }
}

# Estimated wire parasitics of the kit's layers, as the placement and routing stages
# use them. The kit's figures are nominal. Sign-off extracts the slow corner at 1.12
# times them and the fast corner at 0.88 times, so each corner gets its own share
# here too: at nominal, run 6's routes read 0.6 ns better in the flow than at sign-off.
# A session that loads one corner (the slow one) passes no corner names.
set rc_scale {slow 1.12 fast 0.88}
set layer_rc {
  Metal1 {8.54576E-03 1e-10}
  Metal2 {2.53519E-03 1.69121E-04}
  Metal3 {1.54329E-03 1.82832E-04}
  Metal4 {6.31424E-04 1.66454E-04}
  Metal5 {6.84051E-04 8.57431E-05}
}
set via_rc {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3}
proc set_wire_parasitics {{corners {}}} {
  global rc_scale layer_rc via_rc
  if {![llength $corners]} {
    set targets [list {} [dict get $rc_scale slow]]
  } else {
    set targets {}
    foreach corner $corners { lappend targets [list -corner $corner] [dict get $rc_scale $corner] }
  }
  foreach {option scale} $targets {
    dict for {layer rc} $layer_rc {
      lassign $rc resistance capacitance
      set_layer_rc {*}$option -layer $layer -resistance [expr {$resistance * $scale}] \
        -capacitance [expr {$capacitance * $scale}]
    }
    dict for {via resistance} $via_rc {
      set_layer_rc {*}$option -via $via -resistance [expr {$resistance * $scale}]
    }
    set_wire_rc {*}$option -signal -layer Metal3
    set_wire_rc {*}$option -clock -layer Metal4
  }
}
