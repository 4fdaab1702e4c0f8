foreach word $argv {
  if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    set arg($key) $value
  } else {
    error "synth.tcl: '$word' is not a key=value word"
  }
}
foreach {key variable} {level SYNTH_LEVEL out SYNTH_OUT files SYNTH_FILES sdc SYNTH_SDC shift_sdc SYNTH_SHIFT_SDC synth_sdc SYNTH_EXTRA_SDC port_lib SYNTH_PORT_LIB threads SYNTH_THREADS} {
  if {![info exists arg($key)] && [info exists ::env($variable)]} {
    set arg($key) $::env($variable)
  }
}
foreach key {level out files} {
  if {![info exists arg($key)] || $arg($key) eq ""} {
    error "synth.tcl: $key= is missing"
  }
}
array set top_of {port rtr_port top rtr_top}
if {![info exists top_of($arg(level))]} {
  error "synth.tcl: level must be port or top"
}
set level $arg(level)
set top [expr {[info exists arg(top)] ? $arg(top) : $top_of($level)}]
set out $arg(out)
file mkdir $out

set_thread_count [expr {[info exists arg(threads)] ? $arg(threads) : 4}]

# slow corner, three threshold flavours
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "synth.tcl: expected one $group $vt SS library, found [llength $found]"
    }
    lappend libs [lindex $found 0]
  }
}

# macros last
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib views/netpll_ss.lib]
set boxes {fakeregfile_128x64 netpll}
if {$level eq "top"} {
  lappend boxes rtr_port
  if {[info exists arg(port_lib)] && $arg(port_lib) ne ""} {
    if {![file exists $arg(port_lib)]} {
      error "synth.tcl: port_lib $arg(port_lib) does not exist"
    }
    lappend macro_libs $arg(port_lib)
  } else {
    puts "synth.tcl: no partition view, rtr_port stays a box without timing"
  }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
set handle [open $out/libs.txt w]
puts $handle [join [concat $libs $macro_libs] \n]
close $handle

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef} {
  read_lef $platform/lef/$lef
}
read_lef views/netpll.lef
flow_source $platform/setRC.tcl

# cells barred
# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the Q-output x4 flops go.
# Flops and clock gates stay off SLVT, and scan flops and latches come from later steps only.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* DFF*_SL ICG*_SL}
if {$level eq "port"} {
  # the partition has no asynchronous reset
  lappend barred DFFASRHQN*
}
set_dont_use $barred

# sources
set handle [open $arg(files)]
set sources {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $handle
set box_words {}
foreach box $boxes {
  lappend box_words -blackbox $box
}
read_rtl -top $top {*}$box_words {*}$sources

# registers keep their names and polarity for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# constraints
if {[info exists arg(sdc)] && $arg(sdc) ne "" && [file exists $arg(sdc)]} {
  read_sdc -read_dir /opt/signoff $arg(sdc)
} else {
  puts "synth.tcl: no functional SDC, a clock of 800 ps stands in"
  if {$level eq "port"} {
    create_clock -name clk_core -period 800 [get_ports clk]
  } else {
    create_clock -name clk_core -period 800 [get_pins u_pll/CLKOUT]
    create_clock -name clk_test -period 10000 [get_ports test_clk]
    set_clock_groups -physically_exclusive -group clk_core -group clk_test
  }
}

# tighter limits for synthesis alone, where the layout is known to need them
if {[info exists arg(synth_sdc)] && $arg(synth_sdc) ne ""} {
  if {![file exists $arg(synth_sdc)]} {
    error "synth.tcl: synth_sdc $arg(synth_sdc) does not exist"
  }
  read_sdc $arg(synth_sdc)
}

file delete -force $out/hints
synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/synth.v
write_reference -findings $out/ref.found $out/ref.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt

# clocks for the equivalence job, the ports of every mode
set clock_ports {}
set handle [open $out/sdc_clocks.txt w]
foreach clock [all_clocks] {
  puts $handle [get_full_name $clock]
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
close $handle
if {[info exists arg(shift_sdc)] && [file exists $arg(shift_sdc)]} {
  set handle [open $arg(shift_sdc)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?(\w+(?:\[[0-9]+\])?)} $line -> port]} {
      lappend clock_ports $port
    }
  }
  close $handle
}
set handle [open $out/clocks.txt w]
puts $handle [join [lsort -unique $clock_ports] \n]
close $handle

# cell counts
set counts [dict create cells 0 logic_cells 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    dict incr counts macros
    dict set area macros [expr {[dict get $area macros] + $cell_area}]
    continue
  }
  dict set area cells [expr {[dict get $area cells] + $cell_area}]
  dict incr counts cells
  dict incr counts $vt
  if {[regexp {^(BUF|HB|TIE)} $base]} {
    continue
  }
  dict incr counts logic_cells
  if {[regexp {^(DFF|SDF)} $base]} {
    dict incr counts flops
  } elseif {[regexp {^ICG} $base]} {
    dict incr counts clock_gates
  }
}
set handle [open $out/counts.txt w]
foreach key {cells logic_cells flops clock_gates macros L R SL} {
  puts $handle "$key [dict get $counts $key]"
}
puts $handle [format "area_um2 %.1f" [dict get $area cells]]
puts $handle [format "macro_area_um2 %.1f" [dict get $area macros]]
puts $handle [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
close $handle
