# =============================================================================
# synth.tcl
# Yosys synthesis of the slice at SS
# =============================================================================

source flow/common/platform.tcl
source flow/slice/settings.tcl

set build     $::env(BUILD_DIR)
set period_ps 1176

# =============================================================================
# Libraries
# =============================================================================
foreach file [concat $synth_logic_liberty $synth_flop_liberty $synth_blackbox_liberty] {
  yosys read_liberty -lib $file
}

set liberty_args {}
foreach file $synth_logic_liberty {
  lappend liberty_args -liberty $file
}

set dont_use_args {}
foreach pattern [concat $dont_use_cells {SDF* ICG*}] {
  lappend dont_use_args -dont_use $pattern
}

# =============================================================================
# Read and elaborate
# =============================================================================
yosys read_slang -D SYNTHESIS --top wcb_slice {*}$::env(RTL_FILES)
yosys hierarchy -check -top wcb_slice

# =============================================================================
# Generic synthesis, flat
# =============================================================================
# The two one-cycle loops run from the match module through the entry state
# into the order matrices, so ABC sees them whole only in a flat netlist.
yosys synth -top wcb_slice -flatten -nofsm -noabc
yosys tee -q -o $build/synth_generic_stat.txt stat

# =============================================================================
# Clock gating
# =============================================================================
# SE is tied low here and joined to scan_en in the floorplan stage
yosys clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# =============================================================================
# Register names
# =============================================================================
yosys splitnets
yosys rename -wire t:\$_*DFF*

# =============================================================================
# Flops and logic
# =============================================================================
yosys dfflibmap -liberty $synth_flop_liberty {*}$dont_use_args
yosys opt -purge

# No adder map: ABC builds the arithmetic from simple gates. The load is the
# platform's, four buffer inputs.
set abc_constraints $build/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel

yosys abc -D $period_ps -constr $abc_constraints {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge

# =============================================================================
# Ties, buffers and output
# =============================================================================
yosys setundef -zero
yosys hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
yosys insbuf -buf $buffer_cell A Y
yosys opt_clean -purge
yosys check -assert -mapped

set stat_args {}
foreach file [concat $synth_logic_liberty $synth_flop_liberty $synth_blackbox_liberty] {
  lappend stat_args -liberty $file
}
yosys tee -q -o $build/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
