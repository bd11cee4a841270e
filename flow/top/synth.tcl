# =============================================================================
# synth.tcl
# Yosys synthesis of the top with black-box slices
# =============================================================================

source flow/common/platform.tcl

set build     $::env(TOP_BUILD)
set period_ps 1176

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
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

# -----------------------------------------------------------------------------
# Read and elaborate
# -----------------------------------------------------------------------------
# The slice is hardened apart and stays a black box. Its RTL is read with the
# rest for its ports, the SRAM's Liberty standing in for the macro below it.
# The reader keeps every instance as a module of its own, so that the column
# gathers can be kept apart below.
yosys read_slang -D SYNTHESIS --keep-hierarchy --top wcb_top --blackboxed-module wcb_slice {*}$::env(RTL_FILES)
yosys hierarchy -check -top wcb_top

# The black box inherits the slice's genvars as cell parameters, which no
# netlist reader accepts, so they are removed.
set slice_dump $build/slice_cells.il
yosys tee -q -o $slice_dump dump t:wcb_slice
set channel [open $slice_dump]
set slice_parameters {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
        dict set slice_parameters $name 1
    }
}
close $channel
foreach name [dict keys $slice_parameters] {
    yosys setparam -unset $name t:wcb_slice
}

# -----------------------------------------------------------------------------
# Column gathers
# -----------------------------------------------------------------------------
# Each column's partial gather stays a module, so that its first-level gates
# take the slices of one column only and the placer can keep it beside them.
# The reader names each instance's module after its path, which the netlist
# readers would need escaped.
set gather_list $build/gather_modules.txt
yosys tee -q -o $gather_list select -list {wcb_top_gather$*}
set channel [open $gather_list]
set gather_modules {}
foreach line [split [string trim [read $channel]] "\n"] {
    if {[string first / $line] < 0} {
        lappend gather_modules $line
    }
}
close $channel
if {[llength $gather_modules] != 3} {
    error "found [llength $gather_modules] column gathers, not 3"
}
foreach module $gather_modules {
    regexp {u_gather_(\w+)$} $module -> column
    yosys rename $module wcb_top_gather_$column
    yosys chtype -map $module wcb_top_gather_$column
    yosys setattr -mod -set keep_hierarchy 1 wcb_top_gather_$column
}

# -----------------------------------------------------------------------------
# Copies of IN1
# -----------------------------------------------------------------------------
# The copies hold the same write, each beside its own slices. Their
# flops are marked keep to stop a merge of equal registers. Copy A is marked
# too, because a merge keeps a marked flop and moves the loads of an unmarked
# one onto it.
yosys setattr -set keep 1 wcb_top_inbound*/w:in1* %ci1 {wcb_top_inbound*/t:$dff} %i {wcb_top_steer*/t:$dff}

# Copies of the release buffer's read pointer, one for each eighth of the
# release pins, kept apart for the same reason
yosys setattr -set keep 1 wcb_top_release*/w:read_pointers %ci1 {wcb_top_release*/t:$*dff*} %i

# -----------------------------------------------------------------------------
# Generic synthesis, flat but for the gathers
# -----------------------------------------------------------------------------
yosys synth -top wcb_top -flatten -noabc
yosys tee -q -o $build/synth_generic_stat.txt stat

# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------
# The RTL gates IN0, IN1 and the release slots itself. Any other enable of
# at least 16 flops gets a gate here, which leaves the held words of the two
# crossings.
yosys clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size 16

# -----------------------------------------------------------------------------
# Register names
# -----------------------------------------------------------------------------
# Flops take the names of their RTL register bits, which the SDC exceptions
# and the crossing entries of the sign-off configuration use.
yosys splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# -----------------------------------------------------------------------------
# Flops and logic
# -----------------------------------------------------------------------------
yosys dfflibmap -liberty $synth_flop_liberty {*}$dont_use_args
yosys opt -purge

set abc_constraints $build/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel

yosys abc -D $period_ps -constr $abc_constraints {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
# scan_en opens every clock gate, so that all flops shift
set gate_list $build/clock_gates.txt
yosys tee -q -o $gate_list select -list t:$clock_gate_cell
set channel [open $gate_list]
set gates [split [string trim [read $channel]] "\n"]
close $channel
yosys cd wcb_top
foreach gate $gates {
    yosys connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd

# -----------------------------------------------------------------------------
# Ties, buffers and output
# -----------------------------------------------------------------------------
yosys setundef -zero
yosys hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
yosys insbuf -buf {*}$buffer_cell A Y
yosys opt_clean -purge
yosys autoname
yosys check -assert -mapped

set stat_args {}
foreach file [concat $synth_logic_liberty $synth_flop_liberty $synth_blackbox_liberty] {
    lappend stat_args -liberty $file
}
yosys tee -q -o $build/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
