# ============================================================================
# synth.tcl  Yosys synthesis to sky130_fd_sc_hd cells
# ============================================================================

yosys -import

set top       $::env(DESIGN_TOP)
set liberty   $::env(TT_LIB)
set netlist   $::env(STAGE_OUT)
set reports   $::env(REPORT_DIR)
set period_ps [expr {int($::env(CLOCK_PERIOD_NS) * 1000)}]

# Delay cells are kept for hold repair, never for logic
set dont_use {}
foreach cell [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*] {
  lappend dont_use -dont_use $cell
}

# Read
# Macros and hardened blocks are read as Liberty cells and their own RTL is
# left out, so that they stay black boxes without parameters on the instance.
read_liberty -lib $liberty
set macro_libs {}
if {[info exists ::env(MACRO_TT_LIBS)]} {
  set macro_libs [lsort -unique $::env(MACRO_TT_LIBS)]
}
foreach macro_lib $macro_libs {
  read_liberty -lib $macro_lib
}
set rtl_files {}
foreach file $::env(RTL_FILES) {
  if {[info exists ::env(BLACKBOX_MODULES)] && [file rootname [file tail $file]] in $::env(BLACKBOX_MODULES)} {
    continue
  }
  lappend rtl_files $file
}
read_slang --top $top {*}$rtl_files
hierarchy -check -top $top

# Generic synthesis
# The stock adder map gives ripple chains, which are slow at the slow corner,
# so arithmetic is left to ABC with a delay target instead.
synth -top $top -flatten -noabc
chformal -remove
delete {t:$print}

# Stable register names
# Each flop takes the name of the single-bit wire that it drives, so the
# netlist keeps the RTL's register names for equivalence and scan reports.
splitnets
yosys rename -wire {t:$_DFF*} {t:$_SDFF*} {t:$_DFFE*} {t:$_SDFFE*} {t:$_SDFFCE*} {t:$_DFFSR*} {t:$_ALDFF*}
opt -purge

# Flops
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero

# Logic
set abc_constraints $::env(BUILD_DIR)/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -script $::env(FLOW_DIR)/scripts/abc_delay.script -liberty $liberty {*}$dont_use \
  -constr $abc_constraints -D $period_ps

splitnets
opt_clean -purge

# Constants
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Reports
tee -o $reports/synth_check.rpt check
set stat_libs [list -liberty $liberty]
foreach macro_lib $macro_libs {
  lappend stat_libs -liberty $macro_lib
}
tee -o $reports/synth_stat.rpt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist
