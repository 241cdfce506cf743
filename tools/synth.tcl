# Rainfall-HDP synthesis

# Read the words of the make include
set settings [dict create -top rainfall_hdp -out build/syn -threads 4 -views build/syn/views -sdc constraints/flow.sdc \
  -include {} -define {} -units {}]
set files {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  if {[dict exists $settings $word]} {
    incr i
    if {$word in {-include -define}} {
      dict lappend settings $word [lindex $argv $i]
    } else {
      dict set settings $word [lindex $argv $i]
    }
  } elseif {[string match -* $word]} {
    error "synth.tcl: unknown option $word"
  } else {
    lappend files $word
  }
}
if {![llength $files]} { error "synth.tcl: no RTL files given" }
set top [dict get $settings -top]
set out [dict get $settings -out]
set views [dict get $settings -views]
set units [dict get $settings -units]
file mkdir $out
puts "synth: $top from [llength $files] files into $out"

# Libraries, slow corner first and the SRAM copies last
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set barred {sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}
read_liberty -dont_use $barred $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
read_lef -tech $kit/techlef/sky130_fd_sc_hd__nom.tlef
set_thread_count [dict get $settings -threads]

# RTL
set read_options {}
foreach folder [dict get $settings -include] { lappend read_options -include $folder }
foreach name [dict get $settings -define] { lappend read_options -define $name }
read_rtl -top $top {*}$read_options {*}$files

# Registers keep their names and stay, also constant and equal ones, so the RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates with a test enable only
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1 -min_bits 4

if {$units ne ""} { set_keep_hierarchy -all -across }

# Constraints
read_sdc -read_dir /opt/signoff [dict get $settings -sdc]

# Synthesis gates no enable behind a clear that starts at an input with a path exception, and the reset
# bypass puts both reset pins behind nearly every clear. Here the resets are timed as inputs of their own
# clocks in place of their bound, which leaves the logic unchanged and lets the enables take clock gates.
unset_path_exceptions -from [get_ports {rst_core_n rst_hist_n}]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_hist [get_ports rst_hist_n]
set_false_path -hold -from [get_ports {rst_core_n rst_hist_n}]

# Per-unit count from a run that keeps the hierarchy
if {$units ne ""} {
  synthesize
  report_cell_usage > $units
  puts "synth: cell count by unit in $units"
  exit 0
}

# Synthesise, with the stages and hints for the equivalence check
synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
# Reset nets are left to layout, so their paths are reported apart from the data paths
set clears [all_registers -async_pins]
set data [lmap pin [all_registers -data_pins] { expr {$pin in $clears ? [continue] : $pin} }]
report_checks -path_count 20 -no_wires -to [concat $data [all_outputs]] > $out/paths.txt
report_checks -path_count 5 -no_wires -to $clears > $out/reset_paths.txt
report_check_types -violators > $out/limits.txt
write_register_record $out/registers.tsv
write_netlist $out/unconnected.v
puts "synth: netlist before the test enable edit in $out/unconnected.v"

# Drive the test enable of every inferred clock gate from scan_en
# Synthesis ties the test pin of the gates that it infers low, with no setting to name a port there.
proc pattern_of {net} { string map {\\ \\\\ $ \\$ . \\. [ \\[ ] \\] ( \\( ) \\)} $net }
set channel [open $out/unconnected.v]
set text [read $channel]
close $channel
set gates [regexp -all {sky130_fd_sc_hd__sdlclkp_\d+\s} $text]
set low {}
foreach {all net} [regexp -all -inline {sky130_fd_sc_hd__conb_1\s+\S+\s+\([^;]*\.LO\(([^)]*)\)} $text] { lappend low $net }
set moved 0
foreach net [concat $low {1'b0 1'h0}] {
  set gate "(sky130_fd_sc_hd__sdlclkp_\\d+\\s+\\S+\\s+\\(\[^;\]*\\.SCE\\()[pattern_of $net]\\)"
  incr moved [regsub -all $gate $text {\1scan_en)} text]
}
puts "synth: test enable of $moved inferred clock gates moved to scan_en"

# Remove tie cells left without a load
foreach net $low {
  set pattern [pattern_of $net]
  if {[regexp -all "\\($pattern\\)" $text] > 1} continue
  regsub "  sky130_fd_sc_hd__conb_1\\s+\\S+\\s+\\(\\s*\\.LO\\($pattern\\)\\s*\\);\n" $text "" text
  regsub "  wire $pattern;\n" $text "" text
}

# Check that every gate now takes scan_en, also through the buffers and inverter pairs of its tree
set drivers [dict create]
foreach {all cell input output} [regexp -all -inline \
    {sky130_fd_sc_hd__((?:clk)?(?:inv|buf))_\d+\s+\S+\s+\(\s*\.A\(([^)]*)\),\s*\.[XY]\(([^)]*)\)\s*\);} $text] {
  dict set drivers $output [list $input [string match *inv $cell]]
}
set open 0
foreach {all body} [regexp -all -inline {sky130_fd_sc_hd__sdlclkp_\d+\s+\S+\s+\(([^;]*)\);} $text] {
  regexp {\.SCE\(([^)]*)\)} $body -> net
  set inverted 0
  for {set depth 0} {$net ne "scan_en" && [dict exists $drivers $net] && $depth < 64} {incr depth} {
    lassign [dict get $drivers $net] net flip
    set inverted [expr {$inverted ^ $flip}]
  }
  if {$net ne "scan_en" || $inverted} { incr open }
}
if {$open} { error "synth.tcl: $open of $gates clock gates do not take scan_en" }
set channel [open $out/$top.v.new w]
puts -nonewline $channel $text
close $channel
file rename -force $out/$top.v.new $out/$top.v
puts "synth: $gates clock gates, all with scan_en as test enable; netlist in $out/$top.v"
